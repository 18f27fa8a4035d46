Hand-off of ``merbabu_tf_strip_eco2`` from run 61
-------------------------------------------------

Made by ``make handoff LEVEL=merbabu_tf_strip_eco2`` at commit ``1f70430`` with uncommitted changes, from the sign-off in ``build/signoff/merbabu_tf_strip_eco2`` (verdict PASS). These excerpts were collected by ``python3 flow/handoff_excerpts.py merbabu_tf_strip_eco2 /work/rel15/build/merbabu_tf_strip_eco2/handoff --run 'run 61' --out runs/handoff_merbabu_tf_strip_eco2.rst``.

.. list-table:: Worst slack in ns, with its path group
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow_1p08V_125C
     - +0.236 (clk)
     - +0.146 (clk)
   * - func
     - typ_1p20V_25C
     - +2.046 (clk)
     - +0.076 (clk)
   * - func
     - fast_1p32V_m40C
     - +2.479 (clk)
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
     - 16938
     - 1.9126
     - 2.0934
     - 2.3055
     - 0.3928
   * - slow_1p08V_125C
     - clk
     - macros
     - 32
     - 0.9244
     - 1.0577
     - 1.1506
     - 0.2262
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
     - 16938
     - 1.2471
     - 1.3366
     - 1.4770
     - 0.2299
   * - typ_1p20V_25C
     - clk
     - macros
     - 32
     - 0.6026
     - 0.6877
     - 0.7583
     - 0.1556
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
     - 16938
     - 0.8566
     - 0.9167
     - 1.0135
     - 0.1569
   * - fast_1p32V_m40C
     - clk
     - macros
     - 32
     - 0.4225
     - 0.4817
     - 0.5397
     - 0.1172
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
