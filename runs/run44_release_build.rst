Run 44: the build of release 1.1 from a clean checkout
======================================================

``make signoff`` was run once, as one command, from a clean checkout of
commit ``a984f6e`` beside the shared lock of limits, with an empty build
folder. It ran the model check, the bridge sweep, the own checks' bad inputs
and the four-state reset simulation of the RTL, synthesized, built both levels
side by side to GDS with the own checks and the equivalence of each final
netlist, compared the pins, and judged both levels side by side with
sign-off, the timing correlation and the clock reports. It took 3,917 s, with
a CI run, the ``--release`` checks and both levels' hand-off sharing the
machine in its last part, and ended with exit 2: the clock-network slew check failed on
the revision at one pin, and every other step passed. The flow differs from
run 38's only in the hold-buffer trim of runs 41 to 43.

.. code-block:: text

   utilization: PASS (59.55%)                 utilization: PASS (65.79%)      (base, revision)
   accumulate_path: PASS (256 of 256 write-data pins within one cycle)
   scan_shift: PASS (16 of 16 chains shift correctly)
   reset_sim: PASS (netlist, 276 checks)
   equivalence: PROVED equal in 24 s          equivalence: PROVED equal in 23 s
   pin_compare: PASS (251 pins compared, 0 differences)
   SIGNOFF PASS merbabu_tf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS merbabu_tf_strip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: power_mw=27.666 setup_slack_ns=0.15227 hold_slack_ns=0.079681 port_skew_ns=0.403   (base)
   figures: power_mw=28.253 setup_slack_ns=0.33584 hold_slack_ns=0.077303 port_skew_ns=0.190   (revision)
   timing_correlation: PASS (both levels)
   clock_report: PASS (3 corners, 1179 rows) (both levels)
   hold_buffers: PASS (1087 hold buffers, 9357 um2)
   hold_buffers: PASS (1032 hold buffers, 9546 um2)                                (revision)
   read_paths: worst slack 1.244 ns, g_pair[2].u_bank.u_memory.u_macro/B_DOUT[7] to g_pair[2].u_bank.read_data[7]$_DFF_P_/D
   read_paths: worst slack 1.195 ns, g_pair[2].u_bank.u_memory.u_macro/B_DOUT[31] to g_pair[2].u_bank.read_data[31]$_DFF_P_/D   (revision)
   clock_slew: PASS (3 corners, 2 modes)                                            (base)
   clock_slew: FAIL: slow func and shift: 1 tree buffer inputs over the limit, worst 153.9 ps at clkslew_45/A   (revision)

``signoff run --release`` on each level of that build, each into a folder of
its own, then gave:

.. code-block:: text

   SIGNOFF PASS merbabu_tf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS merbabu_tf_strip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The revision's first ``--release`` run was killed by the machine's memory
limit after 24 checks, while CI, the base's ``--release`` run and both
hand-offs ran beside it; it was run again alone into the same folder and gave
the verdict above. The sign-off figures equal those of run 43's trial to the
last digit.
``make handoff`` on each level wrote the views of both modes at every corner;
the Liberty views matched flat timing within 11.9 ps (base) and 10.8 ps
(revision) in both modes; ``handoff_merbabu_tf.rst`` and ``handoff_merbabu_tf_strip.rst``
hold the excerpts.

Clock-network slew at the slow corner, functional mode (``checks/clock_slew``;
the base passed at every corner and mode, the revision failed at the slow
corner in both modes on the one pin below):

.. code-block:: text

     class                  pins   over   worst  worst pin                                  (base)
     tree buffer input      4361      0   147.4  clkbuf_leaf_49_clk/A (rise)
     gate CLK                387      0   147.5  g_pair[1].u_bank.u_memory.u_read_clock_gate.u_cell/CLK (rise)
     memory clock pin         32      0    96.2  g_pair[0].u_bank.u_memory.u_macro/B_CLK (rise)
     tree buffer input      4474      1   153.9  clkslew_45/A (rise)                              (revision)
     tree buffer output     4474      0   142.6  clkbuf_0__001167_/X (rise)
     memory clock pin         32      0    96.2  g_pair[4].g_lane[0].u_lane.u_memory.u_macro/A_CLK (rise)

``clkslew_45`` is the buffer that the mending put in the west spine for the
net ``clknet_2_2__f__001179_``, whose driver stands at (757.9, 1,323.0) um,
across a band from the buffer at (217.0, 967.7) um; legalizing moved the
buffer from x = 205.0 to 217.0 um, past the macros' west edge at 215 um, so
the net into it still reads as crossing, and it is not split again, since
each crossing is split once.

Hold buffers by class (``checks/hold_buffers``, fast corner):

.. code-block:: text

   class               tree   route     eco     all      area   slack    skew  across      (base)
   memory inputs         29      23      93     145      1168   0.114  -0.184     145
   across branches        9     183     442     634      5616   0.165   0.247     634
   within a branch        0       1      20      21       232   0.154   0.304       0
   ports                  4      10     145     159      1181   0.297  -0.001       0
   scan shift             1      18     109     128      1159   0.148   0.247      23
   total                 43     235     809    1087      9357   0.175   0.157     802
   memory inputs         77     196     229     502      4028   0.126  -0.200     502      (revision)
   across branches       21     238     159     418      4569   0.164   0.268     418
   total                103     501     428    1032      9546   0.143   0.034     927

.. list-table:: Before (release 1.0, run 16), run 38 and after (run 44)
   :header-rows: 1

   * - Figure
     - Base, 1.0
     - Base, run 38
     - Base, run 44
     - Revision, 1.0
     - Revision, run 38
     - Revision, run 44
   * - Sign-off verdict
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - Power, typical corner, workload (mW)
     - 67.9
     - 27.7
     - 27.7
     - 67.8
     - 28.2
     - 28.3
   * - Register / clock-network power (mW)
     - 45.6 / 20.3
     - 10.7 / 15.2
     - 10.7 / 15.1
     - 45.6 / 20.2
     - 10.7 / 15.7
     - 10.7 / 15.7
   * - Setup / hold at sign-off (ns)
     - +0.055 / +0.055
     - +0.180 / +0.079
     - +0.152 / +0.080
     - +0.122 / +0.046
     - +0.165 / +0.078
     - +0.336 / +0.077
   * - Port-register skew, sign-off, limit 0.5 (ns)
     - 0.16
     - 0.41
     - 0.40
     - 0.12
     - 0.20
     - 0.19
   * - Mean register arrival, slow (ns)
     - 2.53
     - 2.67
     - 2.63
     - 2.47
     - 2.82
     - 2.82
   * - Register skew, slow / typical / fast (ns)
     - 0.38 / 0.31 / 0.25
     - 0.80 / 0.55 / 0.40
     - 0.89 / 0.59 / 0.42
     - 0.47 / 0.37 / 0.30
     - 1.44 / 1.01 / 0.75
     - 1.63 / 1.12 / 0.82
   * - Tree buffers
     - 3,849
     - 4,350
     - 4,342
     - 3,908
     - 4,452
     - 4,454
   * - Hold buffers (memory inputs)
     - 2,491 (1,143)
     - 1,741 (230)
     - 1,087 (145)
     - 1,735 (947)
     - 2,256 (499)
     - 1,032 (502)
   * - Worst clock-network slew, slow (ps)
     - 403.6, SRAM pins 318.5
     - 145.8, SRAM pins 94.8
     - 147.5, SRAM pins 96.2
     - SRAM pins 256
     - 149.6, SRAM pins 98.4
     - **153.9** (one pin), SRAM pins 96.2
   * - Read paths: worst slack, under 1 ns, worst slew at a register
     - +0.055 ns, 261, 1,143 ps
     - +1.243 ns, 0, 68 ps
     - +1.244 ns, 0, 68 ps
     - -
     - +1.209 ns, 0, 64 ps
     - +1.195 ns, 0, 64 ps
   * - Static drop, worst of ``VDD`` and ``VSS`` (sign-off)
     - 0.26%
     - 0.25%
     - 0.25%
     - 0.18%
     - 0.27%
     - 0.40%
   * - Utilization (own check), die
     - 59.53%, 4.815 mm2
     - 59.60%, 4.694 mm2
     - 59.55%, 4.694 mm2
     - 65.19%, 4.521 mm2
     - 66.14%, 4.403 mm2
     - 65.79%, 4.403 mm2
   * - Cells, synthesized / placed (sign-off)
     - 81,307 / 103,484
     - 63,964 / 87,015
     - 63,964 / 87,146
     - 81,307 / 102,463
     - 63,964 / 88,071
     - 63,964 / 86,688

The 1.0 columns come from run 16's records and its sign-off folders, as in
run 38's record. Every port-register skew is sign-off's figure.

Power of each group at the typical corner and the workload, summed from
sign-off's power of each instance (``checks/power_groups``, base; the
revision's groups lie within 0.6 mW of these). Release 1.0 is run 16's
sign-off of the base. The flip-flop part is the power of the registers
themselves, clock pins included:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0, mW (flip-flops)
     - Run 44, mW (flip-flops)
   * - Weight tables (2,048 bits)
     - 13.24 (13.24)
     - 0.005 (0.005)
   * - Hit intake, FIFO entries
     - 10.31 (10.31)
     - 0.044 (0.044)
   * - Hit intake, the rest
     - 4.34 (4.34)
     - 1.38 (1.38)
   * - Register interface and bridge
     - 3.36 (3.36)
     - 0.90 (0.90)
   * - Centroid and output
     - 5.97 (5.97)
     - 0.12 (0.12)
   * - Peak finder
     - 0.24 (0.24)
     - 0.16 (0.16)
   * - Lanes
     - 4.52 (4.52)
     - 4.51 (4.51)
   * - Trunk stages
     - 2.57 (2.57)
     - 2.58 (2.58)
   * - Accumulator banks
     - 1.04 (1.04)
     - 1.04 (1.04)
   * - Clock tree buffers
     - 20.24 (3,849 buffers)
     - 14.23 (4,361 buffers, ``hclk`` tree included)
   * - Clock gates
     - 0.07 (25 gates)
     - 0.90 (387 gates)
   * - SRAM macros
     - 0.91
     - 0.86
   * - Hold and repair buffers, unnamed logic, the rest
     - 1.06
     - 0.95
   * - Total (sign-off's figure)
     - 67.86 (45.60)
     - 27.67 (10.75)

The weight tables, the FIFO entries and the centroid, which hold their value
almost always, lost nearly all their power; the lanes, the trunk stages and
the banks, which take new data every cycle while an event runs, kept theirs.

Against run 38, the trim took 654 hold buffers off the base and 1,224 off the
revision, which brought both under the target of 1,200. The base's mean
arrival fell by 0.04 ns, its register skew rose by 0.09 ns and the revision's
by 0.19 ns, and one clock pin of the revision rose from under the limit to
153.9 ps. Three of the tree's targets stay missed on both levels (mean
insertion, register skew, tree buffers), and the clock-network slew on the
revision; ``signoff/pending`` lists each with its figure and cause. The
layout pictures are ``images/run44_merbabu_tf.png`` and
``images/run44_merbabu_tf_strip.png``; the clock tree is drawn in dark blue
and its cells in black.
