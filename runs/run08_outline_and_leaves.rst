Runs 8 and 9: the outline in rows, bounded leaf clusters, chains by clock gate
=============================================================================

Run 5 left the revision with two misses: a clock-pin slew of 259 ps at the
typical corner (limit 150 ps) at 6 pins, and 69.07% utilization against 66%.
The outline now joins the specification's limits (4.75 to 4.86 mm2 for the
base, 4.455 to 4.565 mm2 for the revision), so both levels were rebuilt on a
new outline.

Outline. The outline is now given as 468 core rows, derived in the
specification from run 5's routed cell area (1.888 mm2). The base die is
2,687.52 x 1,791.72 um (4.815 mm2) and the revision 2,687.52 x 1,682.10 um
(4.521 mm2). The utilization check now holds each level within one point of
its target.

Clock slew. The slow pins sat on a leaf whose buffer stood above a band of
macros while its eight registers lay 190 um below it. The leaf wire went round
the band. The tree stage now bounds a leaf cluster to 60 um across, so no leaf
can span a band. This adds about 700 leaf buffers.

Scan chains. The placement's stitch ordered all flip-flops of a clock along
one curve, so the chains stepped between gated branches about 5,000 times.
Each step meets the two branches' difference in clock arrival and often
needs hold buffers. The stitch now keeps each clock gate's flip-flops
together, and the groups follow the curve by their mean position.

Run 8 had the outline and the leaf bound on both levels. The revision's
placement also took the chain change, because the stitch script changed while
that run was at its placement step. Run 9 added the chain change to the base.
Sign-off was run with ``--only slack,electrical,clocks``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 5
     - Base, run 8
     - Base, run 9
     - Revision, run 5
     - Revision, run 8
   * - Die (um)
     - 2,664.48 x 1,776.60
     - 2,687.52 x 1,791.72
     - 2,687.52 x 1,791.72
     - 2,664.48 x 1,666.98
     - 2,687.52 x 1,682.10
   * - Utilization (own check)
     - 61.39%
     - 60.66%
     - 60.87%
     - 69.07%
     - 65.45%
   * - Worst clock-pin slew, typical
     - 69 ps
     - 58 ps
     - 60 ps
     - 259 ps
     - 54 ps
   * - Setup / hold, sign-off (ns)
     - +0.053 / +0.107
     - +0.206 / +0.100
     - +0.283 / +0.113
     - +0.080 / +0.107
     - +0.173 / +0.096
   * - Module changes along the chains
     - not counted
     - 4,935
     - 2,261
     - not counted
     - 2,302
   * - Hold buffers
     - 4,443
     - 5,011
     - 4,118
     - 6,829
     - 2,359
   * - Sign-off (partial)
     - PASS
     - PASS
     - clocks fail
     - clocks fail
     - PASS

.. code-block:: text

   run 8, revision
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   slew/func/typ_1p20V_25C  54.182 ps (at most 150); 0 of 17010 pins over
   run 9, base
   FAIL  clocks       14 of 16 items passed
     fail port_skew/func/slow_1p08V_125C/clk: 0.81273 ns (at most 0.5),
          g_pair[0].g_lane[0].u_lane.factor[6]$_DFF_P_/CLK at 3.373, mean 2.561

Run 9's base failed a port register's skew. The register heads a scan chain,
and its clock came 0.81 ns after the mean. Its branch of the tree reaches it
through two nets, 2.7 mm and 2.0 mm long, whose loads lie on both sides of
band B. Run 12 records the fix. Hold buffers changed by up to 20% between runs
that differ only in the tree, because hold repair follows skew. The
specification's outline and the one-point tolerance held in every run.

.. image:: images/run09_merbabu_tf.png
   :width: 49%

.. image:: images/run09_merbabu_tf_strip.png
   :width: 49%

The pictures show run 9 (the revision's run 9 matches its run 8). Registers
are coloured by unit (lanes blue, banks orange, trunks green, hit intake pink,
peak finder yellow, centroid teal, bus interface purple). Logic, tree and
repair cells are grey.
