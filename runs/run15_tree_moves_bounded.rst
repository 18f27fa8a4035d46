Run 15: tree buffers moved off the bands only nearby, long tree nets buffered
=============================================================================

Run 14 showed the step that moves tree buffers off the bands hanging a buffer
on a weak driver far away. A move now reaches at most 400 um
(``clock_move_reach``), and OpenROAD's ``repair_clock_nets`` buffers tree nets
that grew long. The skew limit stayed at 0.25 ns. More tree nets are left
crossing a band (24 and 5, against 10 and 7), but none lost its balance.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 12
     - Base, run 15
     - Revision, run 12
     - Revision, run 15
   * - Sign-off clock skew, ``clk`` (ns)
     - 0.84
     - 0.38
     - 0.80
     - 0.47
   * - Port-register skew, sign-off (ns)
     - 0.30
     - 0.16
     - 0.23
     - 0.12
   * - Register arrival, slow, min / mean / max (ns)
     - 2.22 / 2.56 / 3.05
     - 2.38 / 2.53 / 2.76
     - 2.33 / 2.58 / 3.12
     - 2.32 / 2.47 / 2.79
   * - Skew, slow / typical / fast (ns, own report)
     - 0.84 / 0.57 / 0.42
     - 0.38 / 0.31 / 0.25
     - 0.80 / 0.59 / 0.45
     - 0.47 / 0.37 / 0.30
   * - Hold buffers
     - 2,529
     - 2,491
     - 2,175
     - 1,735
   * - Utilization (own check)
     - 59.45%
     - 59.53%
     - 65.47%
     - 65.19%
   * - Sign-off setup / hold (ns)
     - +0.051 / +0.040
     - +0.055 / +0.055
     - +0.105 / +0.045
     - +0.122 / +0.046
   * - Tree nets over 3 times their half-perimeter and 400 um
     - 1
     - 0
     - 2
     - 3

.. code-block:: text

   run 15, merbabu_tf
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=6.666 setup_slack_ns=0.055299 hold_slack_ns=0.0553
   run 15, merbabu_tf_strip
   PASS  clocks       16 of 16 items passed
   figures: period_ns=6.666 setup_slack_ns=0.12219 hold_slack_ns=0.046431

Run 15's flow became the release build's. Sign-off read the same setup and
hold as the ECO's last reading on both levels.

.. image:: images/run15_merbabu_tf.png
   :width: 49%

.. image:: images/run15_merbabu_tf_strip.png
   :width: 49%
