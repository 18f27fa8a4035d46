Hand-off of ``merbabu_tf_strip`` from run 16
--------------------------------------------

Made by ``make handoff LEVEL=merbabu_tf_strip`` at commit ``bedba6d`` with uncommitted changes, from the sign-off in ``build/signoff/merbabu_tf_strip`` (verdict PASS). These excerpts were collected by ``python3 flow/handoff_excerpts.py merbabu_tf_strip /work/release/build/merbabu_tf_strip/handoff --run 'run 16' --out runs/handoff_merbabu_tf_strip.rst``.

.. list-table:: Worst slack in ns, with its path group
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow_1p08V_125C
     - +0.122 (clk)
     - +0.126 (clk)
   * - func
     - typ_1p20V_25C
     - +1.757 (clk)
     - +0.080 (clk)
   * - func
     - fast_1p32V_m40C
     - +2.265 (clk)
     - +0.046 (clk)
   * - shift
     - slow_1p08V_125C
     - +14.677 (path delay)
     - +0.278 (clk)
   * - shift
     - typ_1p20V_25C
     - +16.737 (path delay)
     - +0.169 (clk)
   * - shift
     - fast_1p32V_m40C
     - +17.911 (path delay)
     - +0.103 (clk)

.. list-table:: Liberty views against flat timing, largest difference in ps (verdict PASS)
   :header-rows: 1

   * - Corner
     - Difference
     - Where
   * - slow_1p08V_125C
     - +9.7
     - AHB setup at ahb_haddr[0] rise
   * - typ_1p20V_25C
     - +8.0
     - AHB setup at ahb_haddr[0] rise
   * - fast_1p32V_m40C
     - +4.9
     - AHB setup at ahb_haddr[0] fall

.. list-table:: Static drop at the workload
   :header-rows: 1

   * - Rail
     - Worst (mV)
     - Worst (%)
     - Average (mV)
     - Where
   * - VDD
     - 2.15
     - 0.18
     - 0.29
     - u_intake.fifo_entry[1004]$_DFFE_PP_ (20.212, 649.668)
   * - VSS
     - 2.06
     - 0.17
     - 0.26
     - _111650_ (193.55, 373.972)

Sign-off notes the feed as static, with ideal supplies: VDD over its 41 pin shapes on TopMetal1; VSS over its 42 pin shapes on TopMetal1.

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
     - 2.2313
     - 2.3800
     - 2.7013
     - 0.4700
   * - slow_1p08V_125C
     - clk
     - macros
     - 32
     - 1.6991
     - 1.9272
     - 2.2094
     - 0.5103
   * - slow_1p08V_125C
     - hclk
     - flops
     - 90
     - 0.6900
     - 0.6943
     - 0.6989
     - 0.0088
   * - typ_1p20V_25C
     - clk
     - flops
     - 16920
     - 1.4624
     - 1.5611
     - 1.8349
     - 0.3724
   * - typ_1p20V_25C
     - clk
     - macros
     - 32
     - 1.1312
     - 1.2776
     - 1.4444
     - 0.3132
   * - typ_1p20V_25C
     - hclk
     - flops
     - 90
     - 0.4553
     - 0.4589
     - 0.4625
     - 0.0072
   * - fast_1p32V_m40C
     - clk
     - flops
     - 16920
     - 1.0192
     - 1.0893
     - 1.3151
     - 0.2960
   * - fast_1p32V_m40C
     - clk
     - macros
     - 32
     - 0.7984
     - 0.8988
     - 1.0057
     - 0.2073
   * - fast_1p32V_m40C
     - hclk
     - flops
     - 90
     - 0.3249
     - 0.3280
     - 0.3309
     - 0.0060

.. list-table:: Pins by edge, with the supply pins over the block as area
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span along the edge (um)
   * - area
     - TopMetal1
     - 2 (83 shapes)
     - 60.24 to 2668.56
   * - east
     - Metal3
     - 65
     - 760.62 to 921.90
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
     - 779.52 to 903.00

The one uncommitted change in the release checkout was ``runs/signoff.csv``,
which sign-off rewrote with its figures (``--record``) earlier in the same
build, so the views are those of commit ``bedba6d`` as committed. Sign-off
of this level closed with:

.. code-block:: text

   SIGNOFF PASS merbabu_tf_strip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
