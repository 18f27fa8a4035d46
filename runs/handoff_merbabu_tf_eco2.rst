Hand-off of ``merbabu_tf_eco2`` from run 61
-------------------------------------------

Made by ``make handoff LEVEL=merbabu_tf_eco2`` at commit ``1f70430`` with uncommitted changes, from the sign-off in ``build/signoff/merbabu_tf_eco2`` (verdict PASS). These excerpts were collected by ``python3 flow/handoff_excerpts.py merbabu_tf_eco2 /work/rel15/build/merbabu_tf_eco2/handoff --run 'run 61' --out runs/handoff_merbabu_tf_eco2.rst``.

.. list-table:: Worst slack in ns, with its path group
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow_1p08V_125C
     - +0.467 (clk)
     - +0.268 (clk)
   * - func
     - typ_1p20V_25C
     - +2.120 (path delay)
     - +0.154 (clk)
   * - func
     - fast_1p32V_m40C
     - +2.545 (path delay)
     - +0.082 (clk)
   * - shift
     - slow_1p08V_125C
     - +13.529 (path delay)
     - +0.268 (clk)
   * - shift
     - typ_1p20V_25C
     - +16.006 (path delay)
     - +0.154 (clk)
   * - shift
     - fast_1p32V_m40C
     - +17.375 (path delay)
     - +0.082 (clk)

.. list-table:: Liberty views against flat timing, largest difference in ps (verdict PASS)
   :header-rows: 1

   * - Corner
     - Difference
     - Where
   * - slow_1p08V_125C
     - +13.7
     - AHB setup at ahb_hsize[0] rise
   * - typ_1p20V_25C
     - +10.8
     - AHB setup at ahb_hsize[0] rise
   * - fast_1p32V_m40C
     - +6.8
     - AHB setup at ahb_hsize[0] rise

.. list-table:: Static drop at the workload
   :header-rows: 1

   * - Rail
     - Worst (mV)
     - Worst (%)
     - Average (mV)
     - Where
   * - VDD
     - 1.02
     - 0.09
     - 0.12
     - _073799_ (45.121, 355.74)
   * - VSS
     - 1.39
     - 0.12
     - 0.12
     - clkbuf_leaf_29_clknet_tap_s_3 (186.197, 1258.44)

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
     - 16938
     - 1.9113
     - 2.1304
     - 2.3584
     - 0.4471
   * - slow_1p08V_125C
     - clk
     - macros
     - 32
     - 1.0207
     - 1.1042
     - 1.1981
     - 0.1774
   * - slow_1p08V_125C
     - hclk
     - flops
     - 90
     - 0.7211
     - 0.7253
     - 0.7308
     - 0.0097
   * - typ_1p20V_25C
     - clk
     - flops
     - 16938
     - 1.2139
     - 1.3644
     - 1.5170
     - 0.3031
   * - typ_1p20V_25C
     - clk
     - macros
     - 32
     - 0.6598
     - 0.7220
     - 0.7979
     - 0.1381
   * - typ_1p20V_25C
     - hclk
     - flops
     - 90
     - 0.4668
     - 0.4693
     - 0.4733
     - 0.0065
   * - fast_1p32V_m40C
     - clk
     - flops
     - 16938
     - 0.8314
     - 0.9378
     - 1.0524
     - 0.2210
   * - fast_1p32V_m40C
     - clk
     - macros
     - 32
     - 0.4604
     - 0.5079
     - 0.5689
     - 0.1084
   * - fast_1p32V_m40C
     - hclk
     - flops
     - 90
     - 0.3245
     - 0.3270
     - 0.3300
     - 0.0056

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
