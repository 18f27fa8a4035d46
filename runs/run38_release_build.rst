Run 38: a build of release 1.1 from a clean checkout
====================================================

Run 44 rebuilt release 1.1 with the hold-buffer trim of runs 41 to 43 and
is the build that the release names (``run44_release_build.rst``). This
record stands as it was written for run 38.

``make signoff`` was run once, as one command, from a clean checkout of
commit ``0b4ee93`` beside the shared lock of limits, with an empty build
folder. It ran the model check, the bridge sweep, the own checks' bad inputs
and the four-state reset simulation of the RTL, synthesized, built both levels
side by side to GDS with the own checks and the equivalence of each final
netlist, compared the pins, and judged both levels side by side with
sign-off, the timing correlation and the clock reports. It took 2,661 s and
ended with exit 0. The flow differs from run 34's only in the slew mending
of clock nets that cross a band of macros (runs 35 to 37).

.. code-block:: text

   utilization: PASS (59.60%)                 utilization: PASS (66.14%)      (base, revision)
   accumulate_path: PASS (256 of 256 write-data pins within one cycle)
   dly_ties: PASS (32 of 32 delay pins tied high)
   topmetal2: PASS (0 TopMetal2 shapes, 0 spacing violations)
   scan_shift: PASS (16 of 16 chains shift correctly)
   reset_sim: PASS (netlist, 276 checks)
   equivalence: PROVED equal in 23 s          equivalence: PROVED equal in 25 s
   pin_compare: PASS (251 pins compared, 0 differences)
   SIGNOFF PASS merbabu_tf_strip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS merbabu_tf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: power_mw=27.724 setup_slack_ns=0.18028 hold_slack_ns=0.078653 port_skew_ns=0.409   (base)
   figures: power_mw=28.231 setup_slack_ns=0.16458 hold_slack_ns=0.078046 port_skew_ns=0.196   (revision)
   timing_correlation: PASS (both levels)
   clock_report: PASS (3 corners, 1179 rows) (both levels)
   hold_buffers: PASS (1741 hold buffers, 16896 um2)
   hold_buffers: PASS (2256 hold buffers, 19940 um2)                                (revision)
   read_paths: worst slack 1.243 ns, g_pair[2].u_bank.u_memory.u_macro/B_DOUT[7] to g_pair[2].u_bank.read_data[7]$_DFF_P_/D
   read_paths: worst slack 1.209 ns, g_pair[2].u_bank.u_memory.u_macro/B_DOUT[31] to g_pair[2].u_bank.read_data[31]$_DFF_P_/D   (revision)
   clock_slew: PASS (3 corners, 2 modes) (both levels)

The lock of limits was compared this time (``lock``, 3 of 3 items), since the
checkout lay beside it. ``signoff run --release`` on each level of that build,
each into a folder of its own, then gave:

.. code-block:: text

   SIGNOFF PASS merbabu_tf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS merbabu_tf_strip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The sign-off figures equal those of run 37's trial to the last digit, as the
flow repeats exactly at a fixed thread count. ``make handoff`` on each level
of the build then wrote the views of both modes at every corner, and the
Liberty views matched flat timing within 11.9 ps (base) and 10.9 ps
(revision); ``handoff_merbabu_tf.rst`` and ``handoff_merbabu_tf_strip.rst``
hold the excerpts.

Clock-network slew at the slow corner, functional mode (``checks/clock_slew``;
every corner and both modes passed):

.. code-block:: text

     class                  pins   over   worst  worst pin                                  (base)
     tree buffer input      4369      0   145.8  clkslew_26/A (rise)
     tree buffer output     4369      0   136.8  clkbuf_0__001156_/X (rise)
     gate CLK                387      0   144.7  g_pair[5].g_lane[1].u_lane.u_clock_gate.u_cell/CLK (rise)
     gate GCLK               387      0   129.9  u_intake.g_fifo[14].u_clock_gate.u_cell/GCLK (rise)
     register clock pin    17010      0    59.3  g_pair[6].g_lane[1].u_lane.distance_squared[14]$_DFF_P_/CLK (rise)
     memory clock pin         32      0    94.8  g_pair[0].u_bank.u_memory.u_macro/B_CLK (rise)
     tree buffer input      4472      0   149.6  clkbuf_2_0_0__001167_/A (rise)                  (revision)
     memory clock pin         32      0    98.4  g_pair[0].g_lane[1].u_lane.u_memory.u_macro/A_CLK (rise)

Hold buffers by class (``checks/hold_buffers``, fast corner):

.. code-block:: text

   class               tree   route     eco     all      area   slack    skew  across      (base)
   memory inputs         87      90      53     230      2047   0.196  -0.286     230
   across branches       12     400     508     920      8892   0.257   0.252     920
   within a branch        0       8     201     209      2417   0.578   0.273       0
   ports                  4      43     118     165      1232   0.237   0.036       0
   scan shift             2      45     159     206      2161   0.352   0.263      38
   other                  0       0      11      11       147   0.769   0.178      11
   total                105     586    1050    1741     16896   0.300   0.168    1199
   memory inputs         80     172     247     499      3964   0.126  -0.207     499      (revision)
   across branches       28     699     708    1435     13084   0.245   0.258    1435
   total                114    1052    1090    2256     19940   0.230   0.148    1978

.. list-table:: Before (release 1.0, run 16), run 34 and after (run 38)
   :header-rows: 1

   * - Figure
     - Base, 1.0
     - Base, run 34
     - Base, run 38
     - Revision, 1.0
     - Revision, run 34
     - Revision, run 38
   * - Sign-off verdict
     - PASS
     - FAIL (port skew)
     - PASS
     - PASS
     - PASS
     - PASS
   * - Power, typical corner, workload (mW)
     - 67.9
     - 28.4
     - 27.7
     - 67.8
     - 28.8
     - 28.2
   * - Register / clock-network power (mW)
     - 45.6 / 20.3
     - 10.7 / 15.9
     - 10.7 / 15.2
     - 45.6 / 20.2
     - 10.7 / 16.3
     - 10.7 / 15.7
   * - Setup / hold at sign-off (ns)
     - +0.055 / +0.055
     - +0.120 / +0.077
     - +0.180 / +0.079
     - +0.122 / +0.046
     - +0.273 / +0.079
     - +0.165 / +0.078
   * - Port-register skew, sign-off, limit 0.5 (ns)
     - 0.16
     - 1.32
     - 0.41
     - 0.12
     - 0.27
     - 0.20
   * - Mean register arrival, slow (ns)
     - 2.53
     - 2.66
     - 2.67
     - 2.47
     - 2.93
     - 2.82
   * - Register skew, slow / typical / fast (ns)
     - 0.38 / 0.31 / 0.25
     - 1.57 / 1.05 / 0.77
     - 0.80 / 0.55 / 0.40
     - 0.47 / 0.37 / 0.30
     - 1.77 / 1.21 / 0.89
     - 1.44 / 1.01 / 0.75
   * - Tree buffers
     - 3,849
     - 4,393
     - 4,350
     - 3,908
     - 4,512
     - 4,452
   * - Hold buffers (memory inputs)
     - 2,491 (1,143)
     - 1,938 (461)
     - 1,741 (230)
     - 1,735 (947)
     - 2,635 (540)
     - 2,256 (499)
   * - Worst clock-network slew, slow (ps)
     - 403.6, SRAM pins 318.5
     - 262.3, SRAM pins 94.1
     - 145.8, SRAM pins 94.8
     - SRAM pins 256
     - 327.2, SRAM pins 90.1
     - 149.6, SRAM pins 98.4
   * - Read paths: worst slack, under 1 ns, worst slew at a register
     - +0.055 ns, 261, 1,143 ps
     - +1.205 ns, 0, 72 ps
     - +1.243 ns, 0, 68 ps
     - -
     - +1.192 ns, 0, 63 ps
     - +1.209 ns, 0, 64 ps
   * - Utilization (own check), die
     - 59.53%, 4.815 mm2
     - 59.83%, 4.694 mm2
     - 59.60%, 4.694 mm2
     - 65.19%, 4.521 mm2
     - 66.44%, 4.403 mm2
     - 66.14%, 4.403 mm2
   * - Cells, synthesized / placed (sign-off)
     - 81,307 / 103,484
     - 63,964 / 88,019
     - 63,964 / 87,015
     - 81,307 / 102,463
     - 63,964 / 88,492
     - 63,964 / 88,071

The 1.0 columns come from run 16's records and its sign-off folders, as in
run 34's record. Every port-register skew is sign-off's figure.

Power of each group at the typical corner and the workload, summed from
sign-off's power of each instance (``checks/power_groups``, base; the
revision's groups lie within 0.5 mW of these). Release 1.0 is run 16's
sign-off of the base. The flip-flop part is the power of the registers
themselves, clock pins included:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0, mW (flip-flops)
     - Run 38, mW (flip-flops)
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
     - 14.28 (4,369 buffers, ``hclk`` tree included)
   * - Clock gates
     - 0.07 (25 gates)
     - 0.90 (387 gates)
   * - SRAM macros
     - 0.91
     - 0.86
   * - Hold and repair buffers, unnamed logic, the rest
     - 1.06
     - 0.96
   * - Total (sign-off's figure)
     - 67.86 (45.60)
     - 27.72 (10.75)

The weight tables, the FIFO entries and the centroid, which hold their value
almost always, lost nearly all their power; the lanes, the trunk stages and
the banks, which take new data every cycle while an event runs, kept theirs.

The release is signed off on both levels. The split of each band-crossing
clock net once, in the spine or the corridor, cured the base's port skew
(1.32 to 0.41 ns) and the clock-network slew of both levels (every pin under
150 ps at every corner and mode), took 0.5 to 0.8 mW off the clock network
and removed 200 to 380 hold buffers. Four of the tree's targets stay missed
on both levels (mean insertion, register skew, tree buffers, hold buffers);
``signoff/pending`` lists each with its figure and cause. The layout pictures
are ``images/run38_merbabu_tf.png`` and ``images/run38_merbabu_tf_strip.png``;
the clock tree is drawn in dark blue and its cells in black.
