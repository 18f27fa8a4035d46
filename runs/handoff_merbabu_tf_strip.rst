Hand-off of ``merbabu_tf_strip`` from run 51
--------------------------------------------

Made by ``make handoff LEVEL=merbabu_tf_strip`` at commit ``efd5a93`` with uncommitted changes, from the sign-off in ``build/signoff/merbabu_tf_strip`` (verdict PASS). These excerpts were collected by ``python3 flow/handoff_excerpts.py merbabu_tf_strip /var/cache/merbabu_tf/release16_build/merbabu_tf_strip/handoff --run 'run 51' --out runs/handoff_merbabu_tf_strip.rst``.

.. list-table:: Worst slack in ns, with its path group
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow_1p08V_125C
     - +0.246 (clk)
     - +0.235 (clk)
   * - func
     - typ_1p20V_25C
     - +2.316 (path delay)
     - +0.145 (clk)
   * - func
     - fast_1p32V_m40C
     - +2.623 (clk)
     - +0.077 (clk)
   * - shift
     - slow_1p08V_125C
     - +13.398 (path delay)
     - +0.260 (clk)
   * - shift
     - typ_1p20V_25C
     - +15.925 (path delay)
     - +0.145 (clk)
   * - shift
     - fast_1p32V_m40C
     - +17.366 (path delay)
     - +0.077 (clk)

.. list-table:: Liberty views against flat timing, largest difference in ps (verdict PASS)
   :header-rows: 1

   * - Corner
     - Difference
     - Where
   * - slow_1p08V_125C
     - +9.5
     - AHB setup at ahb_hsize[0] rise
   * - typ_1p20V_25C
     - +7.7
     - AHB setup at ahb_hsize[0] rise
   * - fast_1p32V_m40C
     - +4.8
     - AHB setup at ahb_hsize[0] rise

.. list-table:: Static drop at the workload
   :header-rows: 1

   * - Rail
     - Worst (mV)
     - Worst (%)
     - Average (mV)
     - Where
   * - VDD
     - 1.62
     - 0.13
     - 0.13
     - u_bridge.u_clk_reset_sync.stage2$_DFF_P__8175 (18.852, 1617.72)
   * - VSS
     - 1.75
     - 0.15
     - 0.12
     - clkbuf_leaf_11_clknet_tap_s_4 (191.957, 1266.6)

Sign-off notes the feed as static, with ideal supplies: VDD over its 39 pin shapes on TopMetal1; VSS over its 39 pin shapes on TopMetal1.

.. list-table:: Clock insertion delay without derates in ns
   :header-rows: 1

   * - Corner
     - Clock
     - Sinks
     - Count
     - Least
     - Mean
     - Largest
     - Spread
   * - slow_1p08V_125C
     - clk
     - flops
     - 16920
     - 1.8960
     - 2.0746
     - 2.3541
     - 0.4581
   * - slow_1p08V_125C
     - clk
     - macros
     - 32
     - 0.9110
     - 1.0542
     - 1.2275
     - 0.3165
   * - slow_1p08V_125C
     - hclk
     - flops
     - 90
     - 0.8136
     - 0.8196
     - 0.8291
     - 0.0156
   * - typ_1p20V_25C
     - clk
     - flops
     - 16920
     - 1.2051
     - 1.3311
     - 1.5264
     - 0.3214
   * - typ_1p20V_25C
     - clk
     - macros
     - 32
     - 0.5953
     - 0.6894
     - 0.8124
     - 0.2171
   * - typ_1p20V_25C
     - hclk
     - flops
     - 90
     - 0.5431
     - 0.5462
     - 0.5503
     - 0.0072
   * - fast_1p32V_m40C
     - clk
     - flops
     - 16920
     - 0.8171
     - 0.9168
     - 1.0704
     - 0.2534
   * - fast_1p32V_m40C
     - clk
     - macros
     - 32
     - 0.4214
     - 0.4847
     - 0.5726
     - 0.1512
   * - fast_1p32V_m40C
     - hclk
     - flops
     - 90
     - 0.3840
     - 0.3857
     - 0.3873
     - 0.0032

.. list-table:: Pins by edge, with the supply pins over the block as area
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span along the edge (um)
   * - area
     - TopMetal1
     - 2 (78 shapes)
     - 60.24 to 2568.24
   * - east
     - Metal3
     - 65
     - 745.50 to 906.78
   * - north
     - Metal2
     - 98
     - 12.00 to 198.24
   * - south
     - Metal2
     - 38
     - 13.92 to 1489.92
   * - west
     - Metal3
     - 50
     - 764.40 to 887.88
