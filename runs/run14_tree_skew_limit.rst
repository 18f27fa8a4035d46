Run 14: a tighter skew limit for the tree, not adopted
======================================================

Run 12 still spread the register clock arrivals of ``clk`` over 0.84 ns at
the slow corner. The late registers are not one leaf. They are groups of 5 to
10 in several units (trunk stages of pairs 4 and 5, bank 7's vote registers,
the hit intake's delay line, the centroid's stage counter), each about 0.45 ns
after the mean of 2.56 ns. Paths between gated branches held 836 hold buffers
on the base. The trial lowered the tree builder's skew limit from 0.25 ns to
0.10 ns (``tools/tools.mk``), with everything else as in run 12.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 12
     - Base, run 14
     - Revision, run 12
     - Revision, run 14
   * - Tree's own estimate of skew
     - 267 ps
     - 183 ps
     - not read
     - not read
   * - Register arrival, slow, min / mean / max (ns)
     - 2.22 / 2.56 / 3.05
     - 1.94 / 2.30 / 2.76
     - 2.33 / 2.58 / 3.12
     - not read
   * - Skew, slow / typical / fast (ns)
     - 0.84 / 0.57 / 0.42
     - 0.82 / 0.60 / 0.44
     - 0.80 / 0.59 / 0.45
     - not read
   * - Hold buffers
     - 2,529
     - 2,336
     - 2,175
     - 1,981
   * - Utilization (own check)
     - 59.45%
     - 59.62%
     - 65.47%
     - 65.52%
   * - Sign-off setup / hold (ns)
     - +0.051 / +0.040
     - +0.065 / +0.053
     - +0.105 / +0.045
     - +0.076 / +0.044
   * - Sign-off (slack, electrical, clocks)
     - PASS
     - PASS
     - PASS
     - clocks fail

.. code-block:: text

   run 14, revision
   FAIL  clocks       15 of 16 items passed
     fail port_skew/func/slow_1p08V_125C/clk: 0.77047 ns (at most 0.5),
          g_pair[1].g_lane[0].u_lane.product_high[11]$_DFF_P_/CLK at 3.442, mean 2.672

The tighter limit cut the insertion delay by 0.26 ns and the hold buffers by
about 190 on each level, but not the spread at the registers, which routing
sets. On the revision a scan chain's first flip-flop came 0.77 ns after the
mean, and sign-off's port skew failed. Its branch passes through a buf_4
driving 0.38 pF (0.60 ns of slew). That net is one that the step moving tree
buffers off the bands had lengthened, since the nearest net with room lay far
away. The limit went back to 0.25 ns. The next run bounds how far a tree
buffer may move and buffers the long tree nets after the moves.
