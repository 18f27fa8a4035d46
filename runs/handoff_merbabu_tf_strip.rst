Hand-off of ``merbabu_tf_strip`` from run 59
--------------------------------------------

Made by ``make handoff LEVEL=merbabu_tf_strip`` at commit ``2aee9da``, from the sign-off in ``build/signoff/merbabu_tf_strip`` (verdict PASS). These excerpts were collected by ``python3 flow/handoff_excerpts.py merbabu_tf_strip /work/rel14/build/merbabu_tf_strip/handoff --run 'run 59' --out runs/handoff_merbabu_tf_strip.rst``.

.. list-table:: Worst slack in ns, with its path group
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow_1p08V_125C
     - +0.266 (clk)
     - +0.146 (clk)
   * - func
     - typ_1p20V_25C
     - +2.048 (clk)
     - +0.076 (clk)
   * - func
     - fast_1p32V_m40C
     - +2.480 (clk)
     - +0.031 (clk)
   * - shift
     - slow_1p08V_125C
     - +13.312 (path delay)
     - +0.146 (clk)
   * - shift
     - typ_1p20V_25C
     - +15.911 (path delay)
     - +0.076 (clk)
   * - shift
     - fast_1p32V_m40C
     - +17.342 (path delay)
     - +0.031 (clk)

.. list-table:: Liberty views against flat timing, largest difference in ps (verdict PASS)
   :header-rows: 1

   * - Corner
     - Difference
     - Where
   * - slow_1p08V_125C
     - +11.2
     - AHB setup at ahb_hsize[0] rise
   * - typ_1p20V_25C
     - +8.4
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
     - 1.78
     - 0.15
     - 0.13
     - _084854_ (27.47, 1595.49)
   * - VSS
     - 1.46
     - 0.12
     - 0.13
     - _079531_ (208.32, 1606.21)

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
     - 16936
     - 1.9126
     - 2.0928
     - 2.3053
     - 0.3927
   * - slow_1p08V_125C
     - clk
     - macros
     - 32
     - 0.9217
     - 1.0573
     - 1.1505
     - 0.2288
   * - slow_1p08V_125C
     - hclk
     - flops
     - 90
     - 0.7262
     - 0.7305
     - 0.7368
     - 0.0107
   * - typ_1p20V_25C
     - clk
     - flops
     - 16936
     - 1.2470
     - 1.3363
     - 1.4769
     - 0.2298
   * - typ_1p20V_25C
     - clk
     - macros
     - 32
     - 0.6009
     - 0.6874
     - 0.7582
     - 0.1573
   * - typ_1p20V_25C
     - hclk
     - flops
     - 90
     - 0.4776
     - 0.4802
     - 0.4838
     - 0.0062
   * - fast_1p32V_m40C
     - clk
     - flops
     - 16936
     - 0.8566
     - 0.9165
     - 1.0134
     - 0.1568
   * - fast_1p32V_m40C
     - clk
     - macros
     - 32
     - 0.4213
     - 0.4814
     - 0.5397
     - 0.1183
   * - fast_1p32V_m40C
     - hclk
     - flops
     - 90
     - 0.3371
     - 0.3390
     - 0.3411
     - 0.0040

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
