Hand-off of ``merbabu_tf`` from run 51
--------------------------------------

Made by ``make handoff LEVEL=merbabu_tf`` at commit ``efd5a93`` with uncommitted changes, from the sign-off in ``build/signoff/merbabu_tf`` (verdict PASS). These excerpts were collected by ``python3 flow/handoff_excerpts.py merbabu_tf /var/cache/merbabu_tf/release16_build/merbabu_tf/handoff --run 'run 51' --out runs/handoff_merbabu_tf.rst``.

.. list-table:: Worst slack in ns, with its path group
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow_1p08V_125C
     - +0.584 (clk)
     - +0.202 (clk)
   * - func
     - typ_1p20V_25C
     - +2.204 (clk)
     - +0.121 (clk)
   * - func
     - fast_1p32V_m40C
     - +2.550 (clk)
     - +0.051 (clk)
   * - shift
     - slow_1p08V_125C
     - +13.932 (path delay)
     - +0.202 (clk)
   * - shift
     - typ_1p20V_25C
     - +16.334 (path delay)
     - +0.121 (clk)
   * - shift
     - fast_1p32V_m40C
     - +17.668 (path delay)
     - +0.051 (clk)

.. list-table:: Liberty views against flat timing, largest difference in ps (verdict PASS)
   :header-rows: 1

   * - Corner
     - Difference
     - Where
   * - slow_1p08V_125C
     - +11.1
     - AHB setup at ahb_hsize[0] rise
   * - typ_1p20V_25C
     - +8.9
     - AHB setup at ahb_hsize[0] rise
   * - fast_1p32V_m40C
     - +5.6
     - AHB setup at ahb_hsize[0] rise

.. list-table:: Static drop at the workload
   :header-rows: 1

   * - Rail
     - Worst (mV)
     - Worst (%)
     - Average (mV)
     - Where
   * - VDD
     - 1.22
     - 0.10
     - 0.11
     - clkbuf_4_0__f_clknet_tap_s_3 (30.197, 831.147)
   * - VSS
     - 1.37
     - 0.11
     - 0.11
     - clkbuf_4_2__f_clknet_tap_s_3 (172.277, 1349.76)

Sign-off notes the feed as static, with ideal supplies: VDD over its 39 pin shapes on TopMetal1; VSS over its 44 pin shapes on TopMetal1.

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
     - 1.9712
     - 2.1565
     - 2.3963
     - 0.4251
   * - slow_1p08V_125C
     - clk
     - macros
     - 32
     - 1.0507
     - 1.1248
     - 1.1932
     - 0.1426
   * - slow_1p08V_125C
     - hclk
     - flops
     - 90
     - 0.8203
     - 0.8288
     - 0.8506
     - 0.0303
   * - typ_1p20V_25C
     - clk
     - flops
     - 16920
     - 1.2724
     - 1.3776
     - 1.5474
     - 0.2750
   * - typ_1p20V_25C
     - clk
     - macros
     - 32
     - 0.6829
     - 0.7316
     - 0.7709
     - 0.0880
   * - typ_1p20V_25C
     - hclk
     - flops
     - 90
     - 0.5480
     - 0.5535
     - 0.5669
     - 0.0190
   * - fast_1p32V_m40C
     - clk
     - flops
     - 16920
     - 0.8781
     - 0.9458
     - 1.0675
     - 0.1894
   * - fast_1p32V_m40C
     - clk
     - macros
     - 32
     - 0.4796
     - 0.5126
     - 0.5397
     - 0.0601
   * - fast_1p32V_m40C
     - hclk
     - flops
     - 90
     - 0.3898
     - 0.3935
     - 0.4022
     - 0.0123

.. list-table:: Pins by edge, with the supply pins over the block as area
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span along the edge (um)
   * - area
     - TopMetal1
     - 2 (83 shapes)
     - 59.10 to 2608.14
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
