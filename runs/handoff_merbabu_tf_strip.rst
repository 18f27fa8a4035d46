Hand-off of ``merbabu_tf_strip`` from run 38
--------------------------------------------

Made by ``make handoff LEVEL=merbabu_tf_strip`` at commit ``0b4ee93`` with uncommitted changes, from the sign-off in ``build/signoff/merbabu_tf_strip`` (verdict PASS). These excerpts were collected by ``python3 flow/handoff_excerpts.py merbabu_tf_strip /var/cache/merbabu_tf/release12_build/merbabu_tf_strip/handoff --run 'run 38' --out runs/handoff_merbabu_tf_strip.rst``.

.. list-table:: Worst slack in ns, with its path group
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow_1p08V_125C
     - +0.165 (clk)
     - +0.234 (clk)
   * - func
     - typ_1p20V_25C
     - +2.268 (clk)
     - +0.140 (clk)
   * - func
     - fast_1p32V_m40C
     - +2.627 (clk)
     - +0.078 (clk)
   * - shift
     - slow_1p08V_125C
     - +12.751 (path delay)
     - +0.273 (clk)
   * - shift
     - typ_1p20V_25C
     - +15.516 (path delay)
     - +0.151 (clk)
   * - shift
     - fast_1p32V_m40C
     - +17.092 (path delay)
     - +0.078 (clk)

.. list-table:: Liberty views against flat timing, largest difference in ps (verdict PASS)
   :header-rows: 1

   * - Corner
     - Difference
     - Where
   * - slow_1p08V_125C
     - +10.9
     - AHB setup at ahb_hsize[0] rise
   * - typ_1p20V_25C
     - +8.2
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
     - 3.23
     - 0.27
     - 0.12
     - _085192_ (938.173, 1129.91)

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
     - 2.4722
     - 2.7266
     - 3.9154
     - 1.4432
   * - slow_1p08V_125C
     - clk
     - macros
     - 32
     - 1.1939
     - 1.7399
     - 2.0385
     - 0.8446
   * - slow_1p08V_125C
     - hclk
     - flops
     - 90
     - 0.7083
     - 0.7113
     - 0.7146
     - 0.0062
   * - typ_1p20V_25C
     - clk
     - flops
     - 16920
     - 1.5933
     - 1.7703
     - 2.6071
     - 1.0138
   * - typ_1p20V_25C
     - clk
     - macros
     - 32
     - 0.7954
     - 1.1499
     - 1.3550
     - 0.5596
   * - typ_1p20V_25C
     - hclk
     - flops
     - 90
     - 0.4662
     - 0.4685
     - 0.4708
     - 0.0047
   * - fast_1p32V_m40C
     - clk
     - flops
     - 16920
     - 1.0965
     - 1.2225
     - 1.8461
     - 0.7496
   * - fast_1p32V_m40C
     - clk
     - macros
     - 32
     - 0.5638
     - 0.8088
     - 0.9579
     - 0.3941
   * - fast_1p32V_m40C
     - hclk
     - flops
     - 90
     - 0.3317
     - 0.3338
     - 0.3357
     - 0.0040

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
