Hand-off of ``merbabu_tf_strip`` from run 34
--------------------------------------------

Made by ``make handoff LEVEL=merbabu_tf_strip`` at commit ``91e99ed`` with uncommitted changes, from the sign-off in ``build/signoff/merbabu_tf_strip`` (verdict PASS). These excerpts were collected by ``python3 flow/handoff_excerpts.py merbabu_tf_strip /var/cache/merbabu_tf/release11_build/merbabu_tf_strip/handoff --run 'run 34' --out runs/handoff_merbabu_tf_strip.rst``.

.. list-table:: Worst slack in ns, with its path group
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow_1p08V_125C
     - +0.273 (clk)
     - +0.239 (clk)
   * - func
     - typ_1p20V_25C
     - +2.271 (clk)
     - +0.138 (clk)
   * - func
     - fast_1p32V_m40C
     - +2.635 (clk)
     - +0.079 (clk)
   * - shift
     - slow_1p08V_125C
     - +13.291 (path delay)
     - +0.276 (clk)
   * - shift
     - typ_1p20V_25C
     - +15.879 (path delay)
     - +0.153 (clk)
   * - shift
     - fast_1p32V_m40C
     - +17.376 (path delay)
     - +0.080 (clk)

.. list-table:: Liberty views against flat timing, largest difference in ps (verdict PASS)
   :header-rows: 1

   * - Corner
     - Difference
     - Where
   * - slow_1p08V_125C
     - +10.8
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
     - _084914_ (32.641, 1595.58)
   * - VSS
     - 3.13
     - 0.26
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
     - 2.5535
     - 2.8373
     - 4.3258
     - 1.7724
   * - slow_1p08V_125C
     - clk
     - macros
     - 32
     - 1.2947
     - 1.8602
     - 2.2273
     - 0.9326
   * - slow_1p08V_125C
     - hclk
     - flops
     - 90
     - 0.7115
     - 0.7146
     - 0.7184
     - 0.0068
   * - typ_1p20V_25C
     - clk
     - flops
     - 16920
     - 1.6612
     - 1.8528
     - 2.8690
     - 1.2077
   * - typ_1p20V_25C
     - clk
     - macros
     - 32
     - 0.8699
     - 1.2356
     - 1.4825
     - 0.6126
   * - typ_1p20V_25C
     - hclk
     - flops
     - 90
     - 0.4710
     - 0.4735
     - 0.4760
     - 0.0050
   * - fast_1p32V_m40C
     - clk
     - flops
     - 16920
     - 1.1502
     - 1.2884
     - 2.0394
     - 0.8892
   * - fast_1p32V_m40C
     - clk
     - macros
     - 32
     - 0.6222
     - 0.8753
     - 1.0560
     - 0.4338
   * - fast_1p32V_m40C
     - hclk
     - flops
     - 90
     - 0.3367
     - 0.3388
     - 0.3409
     - 0.0042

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
