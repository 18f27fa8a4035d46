Run 61: the build of release 1.5
=================================

``make signoff`` was run once, as one command, from a clean checkout of
commit ``1f70430`` beside the lock of limits, with an empty build folder and
nothing else running on the machine. It rebuilt release 1.4's two levels,
made the edge-veto ECO on each of their final databases, and judged all
four levels. It exited with 0 after 5,065 s::

   SIGNOFF PASS merbabu_tf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS merbabu_tf_strip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS merbabu_tf_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS merbabu_tf_strip_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   exit 0 after 5065 s

``signoff run --release`` on each level of that build then gave SIGNOFF
PASS on all four (30 passed on ``merbabu_tf`` and ``merbabu_tf_strip``, 31 on
the ECO levels), and ``make handoff`` of both ECO levels exited with 0: the
Liberty views of both modes were within 13.7 ps (base) and 11.2 ps
(revision) of flat timing at the slow corner, as in release 1.4. The
checkout's only uncommitted change was sign-off's own record of the figures
in ``runs/signoff.csv``, which the hand-offs' manifests name.

CI (``.ci/run``, an empty home folder, the lock compared) then ran on a
fresh clone of commit ``0a7cce5``, which adds this run's records to the
release commit, alone on the machine: exit 0 after 1,233 s, with both ECO
levels through their routing, spare check and proof::

   route_result: PASS
   equivalence: PROVED equal in 17 s
   pin_compare: PASS (251 pins compared, 0 differences)
   exit 0 after 1233 s

Release 1.4's final DEFs came out byte for byte as in run 59. The ECO's
mapping, plan and changed nets came out as in the last trial of run 60
after its move to OpenROAD's timing, and each ECO level routed at the
first attempt.

Every project check passed on all four levels: utilization, the spare
check (by connection on the ECO levels), the accumulate path, the delay
ties, TopMetal2, the scan shift (17,028 functional flip-flops on the 16
chains of each ECO level, the word's two among them), the reset simulation
of the RTL, the patched RTL and every netlist, the project's prover
(``PROVED equal`` on all four netlists, the ECO netlists against the patched
RTL in 17 and 18 s), the pin comparisons, the correlation of the flow's
last timing with sign-off's, the clock report, the hold buffers, the read
paths, the power groups and the clock slews, and on the ECO levels the mask
comparison, the frozen exceptions against the ECO's lists and the ECO's
figures against the start's::

   pin_compare: PASS (251 pins compared, 0 differences; every pin identical)
   mask_compare: PASS (34 layers compared, 9 differ: Metal1.drawing, Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing, Via3.drawing, Metal4.drawing, Via4.drawing, Metal5.drawing; 194466 cell and macro instances in place; 15 s)
   frozen_except: PASS (signoff/merbabu_tf_eco2.toml excepts the 43 cells of spares_used.tsv and clock_arrivals.tsv)
   eco_delta: PASS (30 figures, 18 bounds met)

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``merbabu_tf_eco2``
     - ``merbabu_tf_strip_eco2``
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted (bound 106), clock nets among them
     - 83, 0
     - 88, 0
   * - Spares used (estimate 40, bound 50), register group
     - 38 in 9 groups; whole
     - 42 in 10 groups; whole
   * - Exceptions: spares, design cells with a moved input
     - 38, 5
     - 42, 5
   * - Kept kinds
     - ports, netlist, pins, pin order, outline, placement, base layers,
       clock tree, TopMetal1, TopVia1, TopMetal2, TopVia2: 13 of 13 items passed
     - as the base

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Worst setup, slow, func
     - Worst hold, fast, func
   * - ``merbabu_tf_eco2``
     - +0.467 ns, ``u_bridge.req_addr[2]`` to ``u_csr.resp_rdata[1]``
       (through the ECO's read term)
     - +0.082 ns, ``u_finder.right_rows[434]`` to ``u_finder.right_column[0]``
       (as release 1.4)
   * - ``merbabu_tf_strip_eco2``
     - +0.236 ns, ``u_intake.g_slots[2].marks[22]`` to ``u_csr.resp_error``
       (through not mask_free)
     - +0.031 ns, ``g_pair[3].g_lane[0].u_lane.vote[9]`` to
       ``g_pair[3].u_bank.low_vote[9]`` (as release 1.4)

Touched endpoints, the ECO's timing (OpenROAD, one corner a session),
before and after; its "before" column reads as run 59's sign-off within
1 ps:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Base setup slow / hold fast (ns)
     - Revision setup slow / hold fast (ns)
   * - ``resp_rdata[0]`` data
     - 0.942 to 0.636 / 0.407 to 0.403
     - 0.828 to 0.484 / 0.419 to 0.390
   * - ``resp_rdata[1]`` data
     - 0.859 to 0.467 / 0.467 to 0.565
     - 1.030 to 0.424 / 0.434 to 0.531
   * - ``resp_error`` data
     - 1.889 to 0.940 / 0.478 to 0.581
     - 1.239 to 0.236 / 0.572 to 0.571
   * - ``select_valid`` data
     - 3.027 to 2.291 / 0.247 to 0.418
     - 2.790 to 1.974 / 0.280 to 0.410
   * - the chain successor's scan data
     - 5.616 to 4.856 / 0.217 to 0.379
     - 5.549 to 4.870 / 0.241 to 0.336
   * - the word's data (from ``req_wdata``)
     - 3.991, 3.467 / 0.555, 0.700
     - 3.466, 3.266 / 0.755, 0.813
   * - the word's scan data
     - 4.103, 5.513 / 0.632, 0.242
     - 4.617, 5.569 / 0.456, 0.230
   * - the word's reset (recovery, removal)
     - 4.489 / 0.479
     - 4.086 / 0.664
   * - the word's gate enable
     - 1.867 / 0.449
     - 1.334 / 0.468

The revision's ``resp_error`` loses 1.0 ns: the copy of not mask_free hangs
a 244 um branch on the drive-1 net at the end of the slots' OR tree, which
is on the register's critical path. It keeps +0.236 ns, over the target of
+0.15.

Against release 1.4 (run 59)
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 59 to run 61
     - Revision, run 59 to run 61
   * - Setup, slow, func
     - +0.546 to +0.467 ns
     - +0.266 to +0.236 ns
   * - Hold, fast (every corner and mode)
     - +0.082 to +0.082 ns
     - +0.031 to +0.031 ns
   * - Register skew, mean insertion on ``clk``, slow
     - 0.447 to 0.447, 2.246 to 2.247 ns
     - 0.393 to 0.393, 2.202 to 2.203 ns
   * - The word's clock arrival, slow / typ / fast
     - 2.454 / 1.579 / 1.088 ns
     - 2.346 / 1.499 / 1.025 ns
   * - Clock-network slew, worst pin
     - 144.9 to 144.9 ps
     - 143.9 to 143.9 ps
   * - Tree buffers, hold buffers
     - 3,862 to 3,862, 576 to 576
     - 3,784 to 3,784, 128 to 128
   * - Spare delay cells used
     - 3
     - 3
   * - Clock-network power, typical
     - 18.277 to 18.285 mW
     - 16.832 to 16.844 mW
   * - Power, workload, typical, mask 0, veto 0
     - 30.933 to 30.941 mW
     - 29.477 to 29.489 mW
   * - Utilization with spares; without, used ones as design cells
     - 60.76% to 60.76%; 60.16% to 60.18%
     - 66.78% to 66.78%; 66.19% to 66.21%
   * - Wire length, vias
     - +9,561 um, +467
     - +12,336 um, +587
   * - Latency, event cycles (veto 0; veto 3; a lane masked)
     - 82, 1,403; 75, 1,417; 82, 1,418
     - as the base
   * - Coverage, mutants (patched RTL)
     - lines and branches passed; 100% and 95% (the known survivor)
     - as the base

Figures from sign-off's ``report.json``, ``checks/eco_delta``,
``checks/clock_report``, ``checks/clock_slew``, ``checks/utilization`` and
the ECO's ``endpoints.tsv`` of this run. The latency with the veto (75
cycles) comes from the testbench's case ``latency_veto``, whose tracks lie in
columns 0, 1, 30 and 31 with their windows at the grid's edges, not from
the ``latency`` case's tracks; the bench checks that its events that keep a
candidate take the same cycles under ``EDGE_VETO`` 3 as under 0.

Pictures with the used spares and the ECO's nets marked:
``images/run61_merbabu_tf_eco2.png`` and
``images/run61_merbabu_tf_strip_eco2.png``.
