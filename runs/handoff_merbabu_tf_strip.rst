Hand-off of ``merbabu_tf_strip`` from run 44
--------------------------------------------

Made by ``make handoff LEVEL=merbabu_tf_strip`` at commit ``a984f6e`` with uncommitted changes, from the sign-off in ``build/signoff/merbabu_tf_strip`` (verdict PASS). These excerpts were collected by ``python3 flow/handoff_excerpts.py merbabu_tf_strip /var/cache/merbabu_tf/release13_build/merbabu_tf_strip/handoff --run 'run 44' --out runs/handoff_merbabu_tf_strip.rst``.

.. list-table:: Worst slack in ns, with its path group
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow_1p08V_125C
     - +0.336 (clk)
     - +0.217 (clk)
   * - func
     - typ_1p20V_25C
     - +2.159 (clk)
     - +0.141 (clk)
   * - func
     - fast_1p32V_m40C
     - +2.569 (clk)
     - +0.077 (clk)
   * - shift
     - slow_1p08V_125C
     - +14.058 (path delay)
     - +0.237 (clk)
   * - shift
     - typ_1p20V_25C
     - +16.373 (path delay)
     - +0.145 (clk)
   * - shift
     - fast_1p32V_m40C
     - +17.692 (path delay)
     - +0.077 (clk)

.. list-table:: Liberty views against flat timing, largest difference in ps (verdict PASS)
   :header-rows: 1

   * - Corner
     - Difference
     - Where
   * - slow_1p08V_125C
     - +10.8
     - AHB setup at ahb_hsize[0] rise
   * - typ_1p20V_25C
     - +8.1
     - AHB setup at ahb_hsize[0] rise
   * - fast_1p32V_m40C
     - +5.0
     - AHB setup at ahb_hsize[0] rise

.. list-table:: Static drop at the workload
   :header-rows: 1

   * - Rail
     - Worst (mV)
     - Worst (%)
     - Average (mV)
     - Where
   * - VDD
     - 1.44
     - 0.12
     - 0.12
     - u_bridge.req_addr[0]$_DFFE_PP_ (18.292, 1595.65)
   * - VSS
     - 4.79
     - 0.40
     - 0.12
     - clkbuf_leaf_0_clk (201.84, 464.55)

Sign-off notes the feed as static, with ideal supplies: VDD over its 41 pin shapes on TopMetal1; VSS over its 41 pin shapes on TopMetal1.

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
     - 2.4553
     - 2.7280
     - 4.0815
     - 1.6262
   * - slow_1p08V_125C
     - clk
     - macros
     - 32
     - 1.2090
     - 1.7596
     - 2.0514
     - 0.8424
   * - slow_1p08V_125C
     - hclk
     - flops
     - 90
     - 0.7133
     - 0.7164
     - 0.7203
     - 0.0071
   * - typ_1p20V_25C
     - clk
     - flops
     - 16920
     - 1.5945
     - 1.7765
     - 2.7107
     - 1.1162
   * - typ_1p20V_25C
     - clk
     - macros
     - 32
     - 0.8098
     - 1.1681
     - 1.3691
     - 0.5593
   * - typ_1p20V_25C
     - hclk
     - flops
     - 90
     - 0.4724
     - 0.4748
     - 0.4781
     - 0.0056
   * - fast_1p32V_m40C
     - clk
     - flops
     - 16920
     - 1.0974
     - 1.2284
     - 1.9187
     - 0.8213
   * - fast_1p32V_m40C
     - clk
     - macros
     - 32
     - 0.5752
     - 0.8231
     - 0.9690
     - 0.3938
   * - fast_1p32V_m40C
     - hclk
     - flops
     - 90
     - 0.3378
     - 0.3398
     - 0.3426
     - 0.0048

.. list-table:: Pins by edge, with the supply pins over the block as area
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span along the edge (um)
   * - area
     - TopMetal1
     - 2 (82 shapes)
     - 60.24 to 2639.60
   * - east
     - Metal3
     - 65
     - 749.28 to 910.56
   * - north
     - Metal2
     - 98
     - 12.00 to 198.24
   * - south
     - Metal2
     - 38
     - 12.00 to 83.04
   * - west
     - Metal3
     - 50
     - 768.18 to 891.66
