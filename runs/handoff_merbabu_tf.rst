Hand-off of ``merbabu_tf`` from run 44
--------------------------------------

Made by ``make handoff LEVEL=merbabu_tf`` at commit ``a984f6e`` with uncommitted changes, from the sign-off in ``build/signoff/merbabu_tf`` (verdict PASS). These excerpts were collected by ``python3 flow/handoff_excerpts.py merbabu_tf /var/cache/merbabu_tf/release13_build/merbabu_tf/handoff --run 'run 44' --out runs/handoff_merbabu_tf.rst``.

.. list-table:: Worst slack in ns, with its path group
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow_1p08V_125C
     - +0.152 (clk)
     - +0.193 (clk)
   * - func
     - typ_1p20V_25C
     - +2.398 (clk)
     - +0.132 (clk)
   * - func
     - fast_1p32V_m40C
     - +2.667 (clk)
     - +0.080 (clk)
   * - shift
     - slow_1p08V_125C
     - +13.346 (path delay)
     - +0.287 (clk)
   * - shift
     - typ_1p20V_25C
     - +15.930 (path delay)
     - +0.160 (clk)
   * - shift
     - fast_1p32V_m40C
     - +17.362 (path delay)
     - +0.081 (clk)

.. list-table:: Liberty views against flat timing, largest difference in ps (verdict PASS)
   :header-rows: 1

   * - Corner
     - Difference
     - Where
   * - slow_1p08V_125C
     - +11.9
     - AHB setup at ahb_hsize[0] rise
   * - typ_1p20V_25C
     - +9.6
     - AHB setup at ahb_hsize[0] rise
   * - fast_1p32V_m40C
     - +6.1
     - AHB setup at ahb_hsize[0] rise

.. list-table:: Static drop at the workload
   :header-rows: 1

   * - Rail
     - Worst (mV)
     - Worst (%)
     - Average (mV)
     - Where
   * - VDD
     - 1.55
     - 0.13
     - 0.10
     - _069877_ (1800.14, 1013.4)
   * - VSS
     - 3.00
     - 0.25
     - 0.10
     - clkbuf_leaf_8_clk (1117.68, 517.47)

Sign-off notes the feed as static, with ideal supplies: VDD over its 41 pin shapes on TopMetal1; VSS over its 46 pin shapes on TopMetal1.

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
     - 2.3361
     - 2.5573
     - 3.2279
     - 0.8919
   * - slow_1p08V_125C
     - clk
     - macros
     - 32
     - 1.2650
     - 1.5316
     - 1.8577
     - 0.5928
   * - slow_1p08V_125C
     - hclk
     - flops
     - 90
     - 0.7877
     - 0.7903
     - 0.7924
     - 0.0047
   * - typ_1p20V_25C
     - clk
     - flops
     - 16920
     - 1.4971
     - 1.6479
     - 2.0882
     - 0.5911
   * - typ_1p20V_25C
     - clk
     - macros
     - 32
     - 0.8229
     - 0.9997
     - 1.2129
     - 0.3900
   * - typ_1p20V_25C
     - hclk
     - flops
     - 90
     - 0.5343
     - 0.5375
     - 0.5402
     - 0.0059
   * - fast_1p32V_m40C
     - clk
     - flops
     - 16920
     - 1.0294
     - 1.1330
     - 1.4449
     - 0.4155
   * - fast_1p32V_m40C
     - clk
     - macros
     - 32
     - 0.5731
     - 0.6986
     - 0.8474
     - 0.2743
   * - fast_1p32V_m40C
     - hclk
     - flops
     - 90
     - 0.3847
     - 0.3876
     - 0.3909
     - 0.0062

.. list-table:: Pins by edge, with the supply pins over the block as area
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span along the edge (um)
   * - area
     - TopMetal1
     - 2 (87 shapes)
     - 59.10 to 2639.60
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
