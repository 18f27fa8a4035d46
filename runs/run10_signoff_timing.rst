Runs 10 to 12: the flow's timing read as sign-off reads it, and tree nets kept off the bands
============================================================================================

Run 7 saw the flow read +0.17 ns on a clock-gate enable where sign-off read
-0.066 ns. The flow's last slack had to lie within about 25 ps of sign-off's
on the 100 worst endpoints of each corner, and it did not.

Cause. The ECO extracted the routes with the router's own extractor. That
extractor takes the cut-layer resistance held in the database, which the
platform's estimate settings had set to 2 ohms for Via1 to Via4 (the LEF
gives 20). It also adds about 0.2 fF to every net. Long nets then carried
about half of sign-off's resistance. On run 5's base the flow read slow setup
up to 0.204 ns better than sign-off (mean 0.046 ns), and fast hold up to
0.049 ns. The number of corners in the session, the constraint file and
sign-off's other timing settings made no difference.

Fix. The ECO now extracts a written DEF with OpenRCX in OpenROAD, with the
platform's rules and the LEF's cut resistance, as sign-off does. Each corner
is then timed in a session of its own, and that reading is the stage's
result. Run 10 showed a second cause. The port budgets count from the
register nearest the mean clock arrival, and a session of two corners picks
one register for both. On the revision that register read the candidate
outputs 0.40 ns better than sign-off's slow corner, where 49 outputs missed
by up to 0.185 ns. The port budgets' late and early delays now have
separate reference variables, and in the routed stages they take the register
that each corner's own session chose. With the timing this close, hold is
repaired with a margin of 0.03 ns in place of 0.1 ns, and the ECO keeps
0.05 ns of setup.

Tree nets across bands. Run 9's late port register (see runs 8 and 9) sat
behind tree nets that joined buffers on both sides of a band. The tree
builder estimates wires as if no band were there, and the router took them
round through the spine or the corridor. After the tree is built, each buffer
that its net reaches across a band now moves to a net of the same level and
branch on its own side, where one has room. Run 12 moved 61 (base) and 82
(revision) buffers. Tree nets over three times their half-perimeter and over
400 um long fell from 5 to 1 on the base.

Run 11 is not counted: the ECO script changed while it ran.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 10
     - Base, run 12
     - Revision, run 10
     - Revision, run 12
   * - Flow's last setup / hold (ns)
     - +0.15 / +0.04 (two corners)
     - +0.051 / +0.040 (each corner alone)
     - +0.09 / +0.04 (two corners)
     - +0.105 / +0.045 (each corner alone)
   * - Sign-off setup / hold (ns)
     - +0.155 / +0.037
     - +0.051 / +0.040
     - -0.185 / +0.012
     - +0.105 / +0.045
   * - 100 worst endpoints, flow against sign-off
     - not compared
     - within 0.001 ns
     - 0.404 ns worst (setup)
     - within 0.001 ns
   * - Hold buffers
     - 2,366
     - 2,529
     - 2,269
     - 2,175
   * - Utilization (own check)
     - 59.48%
     - 59.45%
     - 65.51%
     - 65.47%
   * - Sign-off (slack, electrical, clocks)
     - PASS
     - PASS
     - slack fails
     - PASS

.. code-block:: text

   run 10, revision
   FAIL  slack  41 of 42 items passed
     fail output_setup/func/slow_1p08V_125C: -0.18479 ns (at least 0),
          u_centroid.cand_data[21]$_DFFE_PP0P_/Q to cand_data[21]
   timing_correlation: slow setup: worst difference 0.4045 ns exceeds 0.0250 ns
   run 10's revision timed each corner alone (the fix), before any repair
   timing_correlation: slow setup: 100 endpoints, mean |diff| 0.0000 ns, worst |diff| 0.0000 ns
   run 12
   merbabu_tf        figures: setup_slack_ns=0.051307 hold_slack_ns=0.039795
   merbabu_tf_strip  figures: setup_slack_ns=0.1051 hold_slack_ns=0.045097
   eco: the result is each corner read alone
   worst slack max 0.051     (base; 0.105 on the revision)
   worst slack min 0.040     (base; 0.045 on the revision)

Clocks and hold buffers from ``checks/clock_report`` and
``checks/hold_buffers`` on run 5 and run 12 (``clk``, slow corner, late
arrivals without derates; hold buffers by the endpoint class that they delay
at the fast corner):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 5
     - Base, run 12
     - Revision, run 5
     - Revision, run 12
   * - Register arrival, min / mean / max (ns)
     - 2.23 / - / 3.03
     - 2.22 / 2.56 / 3.05
     - 2.20 / - / 2.85
     - 2.33 / 2.58 / 3.12
   * - Skew, slow / typical / fast (ns)
     - 0.80 / 0.59 / 0.44
     - 0.84 / 0.57 / 0.42
     - 0.65 / 0.49 / 0.40
     - 0.80 / 0.59 / 0.45
   * - Port registers, furthest from the mean (ns)
     - 0.21
     - 0.26
     - 0.11
     - 0.21
   * - Hold buffers at memory inputs
     - 1,189
     - 1,042
     - 1,229
     - 1,007
   * - across gated branches
     - 498
     - 836
     - 887
     - 844
   * - within a branch
     - 282
     - 337
     - 1,308
     - 89
   * - at ports
     - 105
     - 33
     - 32
     - 85
   * - on scan shift paths
     - 2,367
     - 279
     - 3,364
     - 150
   * - total (area)
     - 4,443 (47,365 um2)
     - 2,529 (29,858 um2)
     - 6,829 (77,428 um2)
     - 2,175 (24,041 um2)

The largest class in run 5, scan shift, came from the chains' order and fell
by 88% and 96% once chains kept each gate's flip-flops together (runs 8 and
9). The rest fell with the hold margin. The revision's extra cell area over
the base was mostly hold buffers (+30,063 um2 of +35,991 um2 in run 5). In
run 12 it has 354 fewer hold buffers than the base. Memory inputs are now the
largest class. In run 5 their clock pins led their branch by 0.16 to 0.78 ns
at the slow corner but only 0.07 to 0.31 ns at the fast one, against about
0.4 ns of macro hold. Skew is still set by a few late leaves (the 1st to 99th
percentile of run 5 spanned 0.33 ns).

.. image:: images/run12_merbabu_tf.png
   :width: 49%

.. image:: images/run12_merbabu_tf_strip.png
   :width: 49%

Run 12, base and revision, coloured as in the record of runs 8 and 9.
