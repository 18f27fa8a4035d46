Run 59: the build of release 1.4
================================

``make signoff`` ran once, as one command, from a clean checkout of commit
``c280d7b`` beside the lock of limits, with an empty build folder, and
exited with 0 after 3,774 s. It ran the model check, the bridge sweep, the
own checks' bad inputs (43 of 43) and the reset simulation of the RTL,
synthesized the merged RTL, built both levels side by side, ran the own
checks and the project's proof on each final layout, compared the pins, and
judged both levels. The machine ran nothing else while it did.

.. image:: images/run59_merbabu_tf.png
   :width: 480

.. image:: images/run59_merbabu_tf_strip.png
   :width: 480

The spare groups are the filled red boxes: along the spine's middle, along
each channel's middle line (denser in channel 2, the tall one), two in the
corridor, the register group beside the register file, and groups for the
cells that the lines left farthest out.

Verdicts
--------

::

   SIGNOFF PASS merbabu_tf_strip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS merbabu_tf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   pin_compare: PASS (251 pins compared, 0 differences)
   equivalence: PROVED equal in 25 s
   equivalence: PROVED equal in 26 s
   scan_shift: PASS (16 of 16 chains shift correctly)
   spares: 47 groups and 1132 spares meet every rule
   spares: 42 groups and 1017 spares meet every rule
   clock_slew: PASS (3 corners, 2 modes)
   hold_buffers: PASS (576 hold buffers, 4188 um2)
   hold_buffers: PASS (128 hold buffers, 943 um2)
   exit 0 after 3774 s

``signoff run --release`` on each level of the build, each with its own
output folder, after the build had ended::

   SIGNOFF PASS merbabu_tf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS merbabu_tf_strip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The two ran beside the levels' hand-offs (``make handoff``, exit 0 on both,
every Liberty view within the check's 20 ps of flat timing). The first
hand-offs, from the release commit, reported the ``clk`` flip-flops' minimum
and mean insertion as -inf, because the spare flip-flops behind their
tied-off gates get no clock arrival; the report now leaves them out
(``2aee9da``), and the hand-offs were made again from that commit. The
layouts and views are the same.

Figures
-------

.. list-table:: Run 56 (release 1.3, ECO levels) against run 59 (release 1.4)
   :header-rows: 1

   * - Figure
     - Base, run 56
     - Base, run 59
     - Revision, run 56
     - Revision, run 59
   * - Setup, slow (ns)
     - +0.489
     - +0.546
     - +0.226
     - +0.266
   * - Hold, fast (ns)
     - +0.051
     - +0.082
     - +0.076
     - +0.031
   * - Register skew, slow (ns)
     - 0.424
     - 0.447
     - 0.469
     - 0.393
   * - Mean insertion on ``clk``, slow (ns)
     - 2.268
     - 2.246
     - 2.186
     - 2.202
   * - Worst clock-network slew (ps)
     - 149.4
     - 144.9
     - 148.9
     - 143.9
   * - Tree buffers
     - 3,793
     - 3,862
     - 3,892
     - 3,784
   * - Hold buffers
     - 183
     - 576
     - 473
     - 128
   * - Clock-network power, typical (mW)
     - 16.70
     - 18.28
     - 16.89
     - 16.83
   * - Power, workload, typical (mW)
     - 29.23
     - 30.93
     - 29.46
     - 29.48
   * - Utilization, with spares / without (%)
     - 59.91
     - 60.76 / 60.16
     - 66.14
     - 66.78 / 66.19
   * - Spare groups, area
     - none
     - 47, 17,670 um2 (0.593 point)
     - none
     - 42, 15,947 um2 (0.590 point)
   * - Farthest cell from a group centre (um)
     - 
     - 314.2
     - 
     - 299.9
   * - Spare flip-flops left out of the chains
     - 
     - 108
     - 
     - 98
   * - Gate copies, of them along the spine
     - 
     - 82, 33
     - 
     - 90, 34
   * - Clock regions (channels 1, 2, 3, spine)
     - 5, 11, 5, 3
     - 5, 12, 5, 3
     - 5, 11, 5, 4
     - 5, 11, 5, 3
   * - Standard cells (without fill)
     - 85,658
     - 86,971
     - 85,929
     - 87,389

The power of the groups that differ (``checks/power_groups``, typical
corner, mW)::

   base      clock trunk, pads and taps 2.983   tree buffers 14.195   spare cells 0.106   clock gates 1.099
   revision  clock trunk, pads and taps 2.869   tree buffers 12.849   spare cells 0.095   clock gates 1.115
   run 56    base tree buffers 12.337, revision 12.903

The base misses four targets of the release against release 1.3: register
skew (0.447 ns against at most 0.444), tree buffers (3,862 against at most
3,831), clock-network power (18.28 mW against at most 17.00) and power
(30.93 mW against at most 29.63). Run 58 gives the cause and the three
attempts; the figures are in ``signoff/pending``. The revision meets every
target.

The mask paths (``make mask-paths``, sign-off's extraction, functional
constraints), base and revision, in ns::

   mask_paths: factor max slack 2.578 / 3.038   min slack 0.320 / 0.390
   mask_paths: peak   max slack 2.238 / 2.288   min slack 0.471 / 0.492
   mask_paths: read   max slack 4.007 / 3.984   min slack 0.307 / 0.352
   mask_paths: word   max slack 5.337 / 5.328   min slack 0.172 / 0.178

Run 59's final layouts are those of trial G in run 58 but for the ECO's
clock-net splits from 145 ps: on the revision the worst clock-network slew
fell from 150.1 to 143.9 ps, hold slack from +0.071 to +0.031 ns, and tree
buffers rose from 3,779 to 3,784; on the base hold went from +0.094 to
+0.082 ns.

CI
--

``.ci/run`` on a fresh clone of commit ``ac16cc7`` (the release commit, the
hand-off fix and run 59's records and hand-offs), with an empty home folder,
beside the lock of limits, alone on the machine: exit 0 after 1,219 s::

   PASS  lock         3 of 3 items passed, 0 s
   check: 17026 scan flip-flops, 108 spare flip-flops left out of the chains
   check: 17026 scan flip-flops, 98 spare flip-flops left out of the chains
   spares: PASS    (placed and final layouts of both levels)
   route_result: PASS
   equivalence: PROVED equal in 23 s
   equivalence: PROVED equal in 22 s
   pin_compare: PASS (251 pins compared, 0 differences)
