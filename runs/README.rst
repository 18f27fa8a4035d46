Runs
====

Each row is a run that decided something. Figures are from sign-off (slow
corner setup, fast corner hold) unless the stage column says otherwise; area is
the standard-cell area without fill. The record of each run gives the failing
paths or report lines, the diagnosis and the fix that followed.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - GR overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - 1
     - ``merbabu_tf``
     - GDS, full sign-off
     - -0.205
     - -0.48
     - +0.020
     - 0
     - 0
     - 1.891
     - ``run01_first_pass.rst``
   * - 2
     - ``merbabu_tf``
     - GDS, slack and electrical
     - -0.477
     - -1.78
     - +0.056
     - 0
     - 0
     - 1.84
     - ``run02_channel_heights.rst``
   * - 2
     - ``merbabu_tf_strip``
     - GDS, slack and electrical
     - -0.224
     - -1.79
     - +0.004
     - 0
     - 0
     - 1.84
     - ``run02_channel_heights.rst``
   * - 3
     - ``merbabu_tf``
     - GDS, slack and electrical
     - -0.162
     - -0.42
     - +0.049
     - 0
     - 0
     - 1.846
     - ``run03_eco.rst``
   * - 3
     - ``merbabu_tf_strip``
     - GDS, slack and electrical
     - -2.010
     - -4.41
     - +0.059
     - 0
     - 0
     - 1.870
     - ``run03_eco.rst``
   * - 3e
     - ``merbabu_tf``
     - ECO on run 3, slack and electrical
     - -0.147
     - -0.29
     - +0.100
     - 0
     - 0
     - 1.864
     - ``run03_eco.rst``
   * - 3e
     - ``merbabu_tf_strip``
     - ECO on run 3, slack and electrical
     - -0.191
     - -0.51
     - +0.098
     - 0
     - 0
     - 1.888
     - ``run03_eco.rst``
   * - 4
     - ``merbabu_tf``
     - GDS with ECO, slack and electrical
     - +0.053
     - 0
     - +0.107
     - 0
     - 0
     - 1.855
     - ``run03_eco.rst``
   * - 4
     - ``merbabu_tf_strip``
     - GDS with ECO, slack and electrical
     - +0.080
     - 0
     - +0.107
     - 0
     - 0
     - 1.891
     - ``run03_eco.rst``
   * - 5
     - ``merbabu_tf``
     - GDS, full sign-off: PASS
     - +0.053
     - 0
     - +0.107
     - 0
     - 0
     - 1.888
     - ``run05_signoff.rst``
   * - 5
     - ``merbabu_tf_strip``
     - GDS, full sign-off: clocks fail
     - +0.080
     - 0
     - +0.107
     - 0
     - 0
     - 1.924
     - ``run05_signoff.rst``
   * - 6
     - ``merbabu_tf``
     - trunk to a root in channel 2; slack, electrical, clocks
     - +0.173
     - 0
     - +0.107
     - 0
     - 0
     - 1.969
     - ``run06_clock_trunk.rst``
   * - 7
     - ``merbabu_tf_strip``
     - ECO with clock-leaf split; clocks, slack, electrical, routing
     - -0.066
     - -0.07
     - +0.104
     - 0
     - 0
     - not measured
     - ``run07_clock_split.rst``
   * - 8
     - ``merbabu_tf``
     - outline in rows, leaf clusters of 60 um; slack, electrical, clocks
     - +0.206
     - 0
     - +0.100
     - 0
     - 0
     - 1.915
     - ``run08_outline_and_leaves.rst``
   * - 8
     - ``merbabu_tf_strip``
     - as base, with chains by clock gate; slack, electrical, clocks
     - +0.173
     - 0
     - +0.096
     - 0
     - 0
     - 1.875
     - ``run08_outline_and_leaves.rst``
   * - 9
     - ``merbabu_tf``
     - chains by clock gate; slack, electrical, clocks: port skew fails
     - +0.283
     - 0
     - +0.113
     - 0
     - 0
     - 1.921
     - ``run08_outline_and_leaves.rst``
   * - 10
     - ``merbabu_tf``
     - sign-off's extraction, hold margin 0.03 ns; slack, electrical, clocks
     - +0.155
     - 0
     - +0.037
     - 0
     - 0
     - 1.878
     - ``run10_signoff_timing.rst``
   * - 10
     - ``merbabu_tf_strip``
     - as base; slack fails at the candidate outputs
     - -0.185
     - -4.37
     - +0.012
     - 0
     - 0
     - 1.876
     - ``run10_signoff_timing.rst``
   * - 12
     - ``merbabu_tf``
     - each corner timed alone, tree nets off the bands; slack, electrical, clocks
     - +0.051
     - 0
     - +0.040
     - 0
     - 0
     - 1.877
     - ``run10_signoff_timing.rst``
   * - 12
     - ``merbabu_tf_strip``
     - as base; slack, electrical, clocks
     - +0.105
     - 0
     - +0.045
     - 0
     - 0
     - 1.875
     - ``run10_signoff_timing.rst``
   * - 13
     - both
     - chains stitched again by clock arrival; flow only, not adopted
     - +0.103, +0.090 (flow)
     - 0
     - +0.035, +0.058 (flow)
     - 0
     - 0
     - 1.890, 1.871
     - ``run13_chains_by_arrival.rst``
   * - 14
     - both
     - tree skew limit 0.10 ns; slack, electrical, clocks: revision's port skew fails; not adopted
     - +0.065, +0.076
     - 0
     - +0.053, +0.044
     - 0
     - 0
     - 1.882, 1.877
     - ``run14_tree_skew_limit.rst``
   * - 15
     - ``merbabu_tf``
     - tree moves bounded to 400 um, long tree nets buffered; slack, electrical, clocks
     - +0.055
     - 0
     - +0.055
     - 0
     - 0
     - 1.879
     - ``run15_tree_moves_bounded.rst``
   * - 15
     - ``merbabu_tf_strip``
     - as base; slack, electrical, clocks
     - +0.122
     - 0
     - +0.046
     - 0
     - 0
     - 1.867
     - ``run15_tree_moves_bounded.rst``
   * - 16
     - ``merbabu_tf``
     - ``make signoff`` from a clean checkout of ``bedba6d``: SIGNOFF PASS
     - +0.055
     - 0
     - +0.055
     - 0
     - 0
     - 1.879
     - ``run16_release_signoff.rst``
   * - 16
     - ``merbabu_tf_strip``
     - as base: SIGNOFF PASS
     - +0.122
     - 0
     - +0.046
     - 0
     - 0
     - 1.867
     - ``run16_release_signoff.rst``
   * - 17
     - ``merbabu_tf``
     - release build: ``make signoff`` from a clean checkout of ``65c21ec``, then ``--release``: SIGNOFF PASS
     - +0.055
     - 0
     - +0.055
     - 0
     - 0
     - 1.879
     - ``run16_release_signoff.rst``
   * - 17
     - ``merbabu_tf_strip``
     - as base: SIGNOFF PASS
     - +0.122
     - 0
     - +0.046
     - 0
     - 0
     - 1.867
     - ``run16_release_signoff.rst``

   * - 18
     - ``merbabu_tf``
     - clock tree only, ten structures on run 17's placement
     - -
     - -
     - -
     - -
     - -
     - -
     - ``run18_tree_structures.rst``
   * - 20
     - both
     - ECO, stopped (clock-gated netlist, first layout)
     - -1.12
     - -
     - -
     - 0
     - 0
     - -
     - ``run20_gated_layouts.rst``
   * - 24
     - ``merbabu_tf``
     - GDS, slack, electrical, clocks, power
     - +0.231
     - 0
     - +0.072
     - 0
     - 0
     - 1.826
     - ``run20_gated_layouts.rst``
   * - 24
     - ``merbabu_tf_strip``
     - GDS, slack, electrical, clocks, power
     - +0.353
     - 0
     - +0.077
     - 0
     - 0
     - -
     - ``run20_gated_layouts.rst``
   * - 33
     - ``merbabu_tf``
     - ECO, stopped on one routing violation in round 8
     - -
     - -
     - -
     - 0
     - 1
     - 1.819
     - ``run20_gated_layouts.rst``
   * - 33
     - ``merbabu_tf_strip``
     - GDS, full sign-off: crossings and equivalence failed (memory taps)
     - -
     - -
     - -
     - 0
     - 0
     - 1.830
     - ``run20_gated_layouts.rst``
   * - 34
     - ``merbabu_tf``
     - build of 1.1: ``make signoff`` from a clean checkout of ``91e99ed``: SIGNOFF FAIL (clocks, port skew)
     - +0.120
     - 0
     - +0.077
     - 0
     - 0
     - 1.817
     - ``run34_release_build.rst``
   * - 34
     - ``merbabu_tf_strip``
     - as base: SIGNOFF PASS
     - +0.273
     - 0
     - +0.079
     - 0
     - 0
     - 1.826
     - ``run34_release_build.rst``
   * - 35
     - ``merbabu_tf``
     - GDS; sign-off's slack, electrical, clocks, power: passed but for the stale port-skew row
     - +0.070
     - 0
     - +0.078
     - 0
     - 0
     - -
     - ``run35_band_splits.rst``
   * - 35
     - ``merbabu_tf_strip``
     - as base: passed
     - +0.466
     - 0
     - +0.079
     - 0
     - 0
     - -
     - ``run35_band_splits.rst``
   * - 36
     - ``merbabu_tf``
     - as 35
     - +0.110
     - 0
     - +0.078
     - 0
     - 0
     - -
     - ``run35_band_splits.rst``
   * - 36
     - ``merbabu_tf_strip``
     - as 35
     - +0.167
     - 0
     - +0.078
     - 0
     - 0
     - -
     - ``run35_band_splits.rst``
   * - 37
     - ``merbabu_tf``
     - as 35; clock-network slew under 150 ps
     - +0.180
     - 0
     - +0.079
     - 0
     - 0
     - -
     - ``run35_band_splits.rst``
   * - 37
     - ``merbabu_tf_strip``
     - as 35; clock-network slew under 150 ps
     - +0.165
     - 0
     - +0.078
     - 0
     - 0
     - -
     - ``run35_band_splits.rst``
   * - 38
     - ``merbabu_tf``
     - build of 1.1: ``make signoff`` from a clean checkout of ``0b4ee93``: SIGNOFF PASS
     - +0.180
     - 0
     - +0.079
     - 0
     - 0
     - 1.810
     - ``run38_release_build.rst``
   * - 38
     - ``merbabu_tf_strip``
     - as base: SIGNOFF PASS
     - +0.165
     - 0
     - +0.078
     - 0
     - 0
     - 1.818
     - ``run38_release_build.rst``
   * - 39
     - ``merbabu_tf``
     - detailed route with a buffer under each gate for each side of the bands, flow's extraction; not adopted
     - +0.53
     - 0
     - +0.04
     - 0
     - 0
     - -
     - ``run35_band_splits.rst``
   * - 40
     - ``merbabu_tf``
     - the router's evening of run 38's routed tree, both judgements; every round undone, not adopted
     - -
     - -
     - -
     - -
     - -
     - -
     - ``run35_band_splits.rst``
   * - 41
     - both
     - ECO with a hold-buffer trim in the first round; stopped in round 3
     - -
     - -
     - -
     - -
     - -
     - -
     - ``run41_hold_trim.rst``
   * - 42
     - both
     - ECO trimming every round, hold repair deferred after clock changes; stopped in round 3 (base hold -0.105 ns)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``run41_hold_trim.rst``
   * - 43
     - ``merbabu_tf``
     - GDS; sign-off's slack, electrical, clocks, power: passed; 1,087 hold buffers
     - +0.152
     - 0
     - +0.080
     - 0
     - 0
     - -
     - ``run41_hold_trim.rst``
   * - 43
     - ``merbabu_tf_strip``
     - as base; 1,032 hold buffers; one clock pin at 153.9 ps
     - +0.336
     - 0
     - +0.077
     - 0
     - 0
     - -
     - ``run41_hold_trim.rst``
   * - 44
     - ``merbabu_tf``
     - build of 1.1: ``make signoff`` from a clean checkout of ``a984f6e``: SIGNOFF PASS
     - +0.152
     - 0
     - +0.080
     - 0
     - 0
     - 1.808
     - ``run44_release_build.rst``
   * - 44
     - ``merbabu_tf_strip``
     - as base: SIGNOFF PASS
     - +0.336
     - 0
     - +0.077
     - 0
     - 0
     - 1.808
     - ``run44_release_build.rst``
   * - 45
     - both
     - tree structures on the placement estimate: regions, trunk, copies, bounds, leaf spans, root
     - -
     - -
     - -
     - -
     - -
     - -
     - ``run45_tree_by_region.rst``
   * - 46
     - both
     - first full layout of the tree by region at 462 rows; ECO: setup +0.666, hold +0.058 (base)
     - -
     - -
     - -
     - 0
     - -
     - 1.790
     - ``run45_tree_by_region.rst``
   * - 48
     - both
     - 459 rows after the plan's review; tree and routing stages only
     - -
     - -
     - -
     - 0
     - -
     - -
     - ``run45_tree_by_region.rst``
   * - 49
     - both
     - build of 1.2, ``989a4bf``: stopped at the equivalence (a copy's buffered enable)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``run51_release_build.rst``
   * - 50
     - ``merbabu_tf``
     - build of 1.2, ``35cce94``: SIGNOFF FAIL, port skew 0.522 ns
     - +0.401
     - 0
     - +0.082
     - 0
     - 0
     - 1.790
     - ``run51_release_build.rst``
   * - 50
     - ``merbabu_tf_strip``
     - as base: SIGNOFF PASS
     - +0.176
     - 0
     - +0.076
     - 0
     - 0
     - 1.787
     - ``run51_release_build.rst``
   * - 51
     - ``merbabu_tf``
     - build of 1.2: ``make signoff`` from a clean checkout of ``efd5a93``, exit 0: SIGNOFF PASS
     - +0.584
     - 0
     - +0.052
     - 0
     - 0
     - 1.780
     - ``run51_release_build.rst``
   * - 51
     - ``merbabu_tf_strip``
     - as base: SIGNOFF PASS
     - +0.246
     - 0
     - +0.077
     - 0
     - 0
     - 1.782
     - ``run51_release_build.rst``
   * - 52
     - both ECO levels
     - trials of the lane-mask ECO on run 51's layouts; trial 8 passed frozen, electrical, slack and clocks
     - +0.511 / +0.222
     - 0
     - +0.051 / +0.076
     - n/a
     - 0
     - n/a
     - ``run52_lane_mask_trials.rst``
   * - 53
     - all four
     - build of 1.3 from ``b045224``, exit 2: SIGNOFF PASS on all four; own hold-buffer check failed on the ECO levels, then clock slew at 161.1 ps
     - +0.511 / +0.222
     - 0
     - +0.051 / +0.076
     - n/a
     - 0
     - 1.784 / 1.787
     - ``run56_release13_build.rst``
   * - 54
     - all four
     - build of 1.3 from ``2729e82``, stopped during its layouts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``run56_release13_build.rst``
   * - 55
     - all four
     - build of 1.3 from ``244905f``, stopped during its layouts after an electrical failure on the revision
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``run56_release13_build.rst``
   * - 56
     - ``merbabu_tf_eco1``
     - build of 1.3: ``make signoff`` from a clean checkout of ``f399a1d``, exit 0: SIGNOFF PASS on all four levels
     - +0.489
     - 0
     - +0.051
     - n/a
     - 0
     - 1.784
     - ``run56_release13_build.rst``
   * - 56
     - ``merbabu_tf_strip_eco1``
     - as base: SIGNOFF PASS
     - +0.226
     - 0
     - +0.076
     - n/a
     - 0
     - 1.786
     - ``run56_release13_build.rst``
   * - 57
     - both
     - merge of the lane mask into the RTL; CI on its commit, exit 0 (CI's route result, not sign-off)
     - +0.364 / +0.326
     - n/a
     - +0.080 / +0.047
     - n/a
     - 0
     - n/a
     - ``run57_lane_mask_merge.rst``
   * - 58
     - both
     - trials A to G of the spare groups and the clock tree; G: sign-off passed but the figure record
     - +0.546 / +0.264
     - 0
     - +0.094 / +0.071
     - n/a
     - 0
     - 1.809 / 1.803
     - ``run58_spare_trials.rst``
   * - 59
     - ``merbabu_tf``
     - build of 1.4: ``make signoff`` from a clean checkout of ``c280d7b``, exit 0: SIGNOFF PASS on both levels
     - +0.546
     - 0
     - +0.082
     - n/a
     - 0
     - 1.809
     - ``run59_release14_build.rst``
   * - 59
     - ``merbabu_tf_strip``
     - as base: SIGNOFF PASS
     - +0.266
     - 0
     - +0.031
     - n/a
     - 0
     - 1.804
     - ``run59_release14_build.rst``
   * - 60
     - ``merbabu_tf_eco2``
     - edge-veto ECO trials A to C; C judged by sign-off: layout, timing and equivalence passed, bench (release 1.4's testbench) and frozen (exceptions) failed
     - +0.411 (ECO timing)
     - 0
     - +0.082 (ECO timing)
     - n/a
     - 0
     - 1.809
     - ``run60_veto_eco_trials.rst``
   * - 60
     - ``merbabu_tf_strip_eco2``
     - as base
     - +0.197 (ECO timing)
     - 0
     - +0.033 (ECO timing)
     - n/a
     - 0
     - 1.804
     - ``run60_veto_eco_trials.rst``
   * - 61
     - ``merbabu_tf_eco2``
     - build of 1.5: ``make signoff`` from a clean checkout of ``1f70430``, exit 0: SIGNOFF PASS on all four levels, frozen passed
     - +0.467
     - 0
     - +0.082
     - n/a
     - 0
     - 1.809
     - ``run61_release15_build.rst``
   * - 61
     - ``merbabu_tf_strip_eco2``
     - as base: SIGNOFF PASS, frozen passed
     - +0.236
     - 0
     - +0.031
     - n/a
     - 0
     - 1.804
     - ``run61_release15_build.rst``

The testbench's mutant runs are recorded in ``bench_mutants.rst``.
