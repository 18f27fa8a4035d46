Hand-off of ``merbabu_tf`` from run 38
--------------------------------------

Made by ``make handoff LEVEL=merbabu_tf`` at commit ``0b4ee93`` with uncommitted changes, from the sign-off in ``build/signoff/merbabu_tf`` (verdict PASS). These excerpts were collected by ``python3 flow/handoff_excerpts.py merbabu_tf /var/cache/merbabu_tf/release12_build/merbabu_tf/handoff --run 'run 38' --out runs/handoff_merbabu_tf.rst``.

.. list-table:: Worst slack in ns, with its path group
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow_1p08V_125C
     - +0.180 (clk)
     - +0.214 (clk)
   * - func
     - typ_1p20V_25C
     - +2.333 (clk)
     - +0.137 (clk)
   * - func
     - fast_1p32V_m40C
     - +2.699 (clk)
     - +0.079 (clk)
   * - shift
     - slow_1p08V_125C
     - +14.442 (path delay)
     - +0.274 (clk)
   * - shift
     - typ_1p20V_25C
     - +16.598 (path delay)
     - +0.151 (clk)
   * - shift
     - fast_1p32V_m40C
     - +17.805 (path delay)
     - +0.079 (clk)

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
     - 1.42
     - 0.12
     - 0.10
     - clkfeed_23 (203.76, 522.147)
   * - VSS
     - 2.99
     - 0.25
     - 0.10
     - clkbuf_leaf_8_clk (1120.08, 517.47)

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
     - 2.3598
     - 2.5916
     - 3.1647
     - 0.8049
   * - slow_1p08V_125C
     - clk
     - macros
     - 32
     - 1.2866
     - 1.5627
     - 1.8922
     - 0.6057
   * - slow_1p08V_125C
     - hclk
     - flops
     - 90
     - 0.7904
     - 0.7927
     - 0.7948
     - 0.0043
   * - typ_1p20V_25C
     - clk
     - flops
     - 16920
     - 1.5169
     - 1.6747
     - 2.0714
     - 0.5545
   * - typ_1p20V_25C
     - clk
     - macros
     - 32
     - 0.8411
     - 1.0239
     - 1.2394
     - 0.3982
   * - typ_1p20V_25C
     - hclk
     - flops
     - 90
     - 0.5375
     - 0.5404
     - 0.5433
     - 0.0058
   * - fast_1p32V_m40C
     - clk
     - flops
     - 16920
     - 1.0453
     - 1.1529
     - 1.4497
     - 0.4044
   * - fast_1p32V_m40C
     - clk
     - macros
     - 32
     - 0.5878
     - 0.7163
     - 0.8663
     - 0.2785
   * - fast_1p32V_m40C
     - hclk
     - flops
     - 90
     - 0.3876
     - 0.3903
     - 0.3937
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
