Hand-off of ``merbabu_tf`` from run 16
--------------------------------------

Made by ``make handoff LEVEL=merbabu_tf`` at commit ``bedba6d`` with uncommitted changes, from the sign-off in ``build/signoff/merbabu_tf`` (verdict PASS). These excerpts were collected by ``python3 flow/handoff_excerpts.py merbabu_tf /work/release/build/merbabu_tf/handoff --run 'run 16' --out runs/handoff_merbabu_tf.rst``.

.. list-table:: Worst slack in ns, with its path group
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow_1p08V_125C
     - +0.055 (clk)
     - +0.158 (clk)
   * - func
     - typ_1p20V_25C
     - +1.648 (clk)
     - +0.093 (clk)
   * - func
     - fast_1p32V_m40C
     - +2.320 (clk)
     - +0.055 (clk)
   * - shift
     - slow_1p08V_125C
     - +13.604 (path delay)
     - +0.307 (clk)
   * - shift
     - typ_1p20V_25C
     - +16.113 (path delay)
     - +0.185 (clk)
   * - shift
     - fast_1p32V_m40C
     - +17.523 (path delay)
     - +0.098 (clk)

.. list-table:: Liberty views against flat timing, largest difference in ps (verdict PASS)
   :header-rows: 1

   * - Corner
     - Difference
     - Where
   * - slow_1p08V_125C
     - +12.5
     - AHB setup at ahb_haddr[0] rise
   * - typ_1p20V_25C
     - +9.9
     - AHB setup at ahb_haddr[0] rise
   * - fast_1p32V_m40C
     - +6.1
     - AHB setup at ahb_haddr[0] rise

.. list-table:: Static drop at the workload
   :header-rows: 1

   * - Rail
     - Worst (mV)
     - Worst (%)
     - Average (mV)
     - Where
   * - VDD
     - 3.14
     - 0.26
     - 0.27
     - _113170_ (21.23, 1466.97)
   * - VSS
     - 1.85
     - 0.15
     - 0.24
     - clkbuf_leaf_242_clk (199.084, 457.003)

Sign-off notes the feed as static, with ideal supplies: VDD over its 41 pin shapes on TopMetal1; VSS over its 44 pin shapes on TopMetal1.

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
     - 2.3256
     - 2.4759
     - 2.7018
     - 0.3762
   * - slow_1p08V_125C
     - clk
     - macros
     - 32
     - 1.7947
     - 2.0603
     - 2.3833
     - 0.5886
   * - slow_1p08V_125C
     - hclk
     - flops
     - 90
     - 0.7090
     - 0.7110
     - 0.7137
     - 0.0046
   * - typ_1p20V_25C
     - clk
     - flops
     - 16920
     - 1.4873
     - 1.6033
     - 1.7927
     - 0.3054
   * - typ_1p20V_25C
     - clk
     - macros
     - 32
     - 1.1759
     - 1.3479
     - 1.5655
     - 0.3897
   * - typ_1p20V_25C
     - hclk
     - flops
     - 90
     - 0.4734
     - 0.4749
     - 0.4771
     - 0.0037
   * - fast_1p32V_m40C
     - clk
     - flops
     - 16920
     - 1.0110
     - 1.1057
     - 1.2625
     - 0.2515
   * - fast_1p32V_m40C
     - clk
     - macros
     - 32
     - 0.8192
     - 0.9377
     - 1.0932
     - 0.2740
   * - fast_1p32V_m40C
     - hclk
     - flops
     - 90
     - 0.3395
     - 0.3410
     - 0.3428
     - 0.0034

.. list-table:: Pins by edge, with the supply pins over the block as area
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span along the edge (um)
   * - area
     - TopMetal1
     - 2 (85 shapes)
     - 59.10 to 2657.84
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

   SIGNOFF PASS merbabu_tf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
