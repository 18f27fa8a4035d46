Hand-off of ``merbabu_tf`` from run 34
--------------------------------------

Made by ``make handoff LEVEL=merbabu_tf`` at commit ``91e99ed`` with uncommitted changes, from the sign-off in ``build/signoff/merbabu_tf`` (verdict FAIL). These excerpts were collected by ``python3 flow/handoff_excerpts.py merbabu_tf /var/cache/merbabu_tf/release11_build/merbabu_tf/handoff --run 'run 34' --out runs/handoff_merbabu_tf.rst``.

.. list-table:: Worst slack in ns, with its path group
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow_1p08V_125C
     - +0.120 (clk)
     - +0.215 (clk)
   * - func
     - typ_1p20V_25C
     - +2.300 (clk)
     - +0.135 (clk)
   * - func
     - fast_1p32V_m40C
     - +2.669 (clk)
     - +0.077 (clk)
   * - shift
     - slow_1p08V_125C
     - +14.214 (path delay)
     - +0.268 (clk)
   * - shift
     - typ_1p20V_25C
     - +16.478 (path delay)
     - +0.148 (clk)
   * - shift
     - fast_1p32V_m40C
     - +17.748 (path delay)
     - +0.077 (clk)

.. list-table:: Liberty views against flat timing, largest difference in ps (verdict PASS)
   :header-rows: 1

   * - Corner
     - Difference
     - Where
   * - slow_1p08V_125C
     - +11.9
     - AHB setup at ahb_hsize[0] rise
   * - typ_1p20V_25C
     - +9.7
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
     - 1.48
     - 0.12
     - 0.11
     - _052545_ (1845.23, 687.628)
   * - VSS
     - 2.95
     - 0.25
     - 0.11
     - clkfeed_24 (203.76, 517.47)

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
     - 2.3343
     - 2.5833
     - 3.9020
     - 1.5677
   * - slow_1p08V_125C
     - clk
     - macros
     - 32
     - 1.2704
     - 1.5787
     - 2.2146
     - 0.9442
   * - slow_1p08V_125C
     - hclk
     - flops
     - 90
     - 0.7854
     - 0.7877
     - 0.7893
     - 0.0040
   * - typ_1p20V_25C
     - clk
     - flops
     - 16920
     - 1.5044
     - 1.6718
     - 2.5570
     - 1.0527
   * - typ_1p20V_25C
     - clk
     - macros
     - 32
     - 0.8332
     - 1.0374
     - 1.4549
     - 0.6217
   * - typ_1p20V_25C
     - hclk
     - flops
     - 90
     - 0.5313
     - 0.5342
     - 0.5370
     - 0.0057
   * - fast_1p32V_m40C
     - clk
     - flops
     - 16920
     - 1.0350
     - 1.1514
     - 1.8032
     - 0.7682
   * - fast_1p32V_m40C
     - clk
     - macros
     - 32
     - 0.5816
     - 0.7260
     - 1.0246
     - 0.4430
   * - fast_1p32V_m40C
     - hclk
     - flops
     - 90
     - 0.3818
     - 0.3846
     - 0.3880
     - 0.0061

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
