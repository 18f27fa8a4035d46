Run 34: the build of release 1.1 from a clean checkout
======================================================

``make signoff`` was run once, as one command, from a clean checkout of
commit ``91e99ed`` with an empty build folder. It ran the model check, the
bridge sweep, the own checks' bad inputs and the four-state reset simulation
of the RTL, synthesized, built both levels side by side to GDS with the own
checks and the equivalence of each final netlist, compared the pins, and then
judged both levels side by side. It took 2,950 s and ended with exit 2.

.. code-block:: text

   utilization: PASS (59.83%)                 utilization: PASS (66.44%)
   accumulate_path: PASS (256 of 256 write-data pins within one cycle)
   dly_ties: PASS (32 of 32 delay pins tied high)
   topmetal2: PASS (0 TopMetal2 shapes, 0 spacing violations)
   scan_shift: PASS (16 of 16 chains shift correctly)
   reset_sim: PASS (netlist, 276 checks)
   equivalence: PROVED equal in 21 s          equivalence: PROVED equal in 23 s
   pin_compare: PASS (251 pins compared, 0 differences)
   FAIL  clocks       12 of 16 items passed, 651 s
           fail port_skew/func/slow_1p08V_125C/clk: 1.3168 ns (at most 0.5),
           g_pair[0].g_lane[0].u_lane.weight[5]$_DFF_P_/CLK at 3.977, mean 2.66;
           2 of 145 port registers over
   SIGNOFF PASS merbabu_tf_strip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL merbabu_tf (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

``signoff run --release`` on the revision of that build then gave SIGNOFF
PASS (29 passed; not applicable: lock, frozen, rebuilt, levels, faults) in
about 1,150 s. The base was not put through it.

The revision is signed off; the base fails the skew of its port registers.
Lane 0's clock gate was placed in channel 1, while its parent tree net and
half of its 352 registers lie in channel 2, so the nets into and out of the
gate cross bands B and C. In each ECO round the slew mending found them over
150 ps and split them again halfway, and the halfway point, inside the band,
was legalized back beside one end, so each split added a buffer's delay
without shortening the detour. The path to ``weight[5]`` holds 13 such
buffers, most of fanout one (seven from ``clkslew_2`` to ``clkslew_72`` above
the gate, six from ``clkslew_63`` to ``clkslew_13`` below it), and arrives at
3.98 ns against a mean of 2.66. The fix is to split a band-crossing net once at most, on the
side of its loads, or to keep a gate with its registers.

The correlation and the clock reports of the same command failed, but not
on the layout: the levels' own makes inherited the ``make -j 2`` that runs the
levels side by side, so they started before sign-off had written the folder
that they read. They were run again on the same build with ``make
correlation clock-reports LEVEL=...``, one level at a time, and the figures
below come from that. Commit ``d4dbf9c`` runs each level's steps in turn.
The clean checkout had no shared lock of limits beside it, so sign-off's
lock check did not apply; the project's copy of the lock passed that check in
the working checkout.

.. code-block:: text

   timing_correlation: PASS (both levels)
   clock_slew: slow func: 2 tree buffer inputs over the limit, worst 262.3 ps at clkbuf_10_10__f_clk/A
   clock_slew: slow func: 1 gate CLKs over the limit, worst 197.0 ps at g_pair[0].u_bank.u_memory.u_write_clock_gate.u_cell/CLK
   clock_slew: slow func: 3 tree buffer inputs over the limit, worst 327.2 ps at clkslew_70/A   (revision)
   hold_buffers: PASS (1938 hold buffers, 17255 um2)
   hold_buffers: PASS (2635 hold buffers, 22137 um2)                                           (revision)

.. list-table:: Before (release 1.0, run 16) and after (run 34)
   :header-rows: 1

   * - Figure
     - Base, 1.0
     - Base, run 34
     - Revision, 1.0
     - Revision, run 34
   * - Power, typical corner, workload (mW)
     - 67.9
     - 28.4
     - 67.8
     - 28.8
   * - Register / clock-network power (mW)
     - 45.6 / 20.3
     - 10.7 / 15.9
     - -
     - 10.7 / 16.3
   * - Setup / hold at sign-off (ns)
     - +0.055 / +0.055
     - +0.120 / +0.077
     - +0.122 / +0.046
     - +0.273 / +0.079
   * - Mean register arrival, slow (ns)
     - 2.53
     - 2.66
     - 2.47
     - 2.93
   * - Register skew, slow / typical / fast (ns)
     - 0.38 / 0.31 / 0.25
     - 1.57 / 1.05 / 0.77
     - 0.47 / 0.37 / 0.30
     - 1.77 / 1.21 / 0.89
   * - Tree buffers
     - 3,849
     - 4,393
     - 3,908
     - 4,512
   * - Hold buffers (memory inputs)
     - 2,491 (1,143)
     - 1,938 (461)
     - 1,735 (947)
     - 2,635 (540)
   * - Worst clock-network slew, slow (ps)
     - 403.6 (tree buffer input), 318.5 (SRAM)
     - 262.3, SRAM pins 94.1
     - 256 (SRAM)
     - 327.2, SRAM pins 90.1
   * - Read paths: worst slack, under 1 ns, worst slew
     - +0.055 ns, 261, 1,143 ps
     - +1.205 ns, 0, 72 ps
     - -
     - +1.192 ns, 0, 63 ps
   * - Utilization, die
     - 59.53%, 4.815 mm2
     - 59.83%, 4.694 mm2
     - 65.19%, 4.521 mm2
     - 66.44%, 4.403 mm2
   * - Cells, synthesized / placed
     - 81,307 / 103,484
     - 63,964 / 88,019
     - 81,307 / 102,463
     - 63,964 / 88,492

The release 1.0 read-path figures come from release 1.0's base rebuilt from
its commit during this work (``make synth`` and ``make final``, sign-off's
parasitics), which reproduced run 16's worst path. The revision's 1.0 clock
figures come from run 16's records; the rest of the 1.0 column from run 16.

The clock gating did what it was for: the power fell by 58%, the read paths
gained a second of slack, the SRAM clock pins are under 100 ps and the
memory-input hold buffers fell by 60% (base) and 43% (revision). The tree did not: its mean insertion,
skew and buffer count are above release 1.0's, and the clock-slew check
fails on three pins a level. ``signoff/pending`` lists each with its cause.
The layout pictures are ``images/run34_merbabu_tf.png`` and
``images/run34_merbabu_tf_strip.png``; the clock tree is drawn in dark blue.
