Runs 53 to 56: the builds of release 1.3
========================================

Each build ran ``make signoff`` as one command from a clean checkout beside
the lock of limits, with an empty build folder. It builds release 1.2's two
levels, makes the lane-mask ECO on each of their final databases, and judges
all four levels: sign-off in full and the project's own checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - 53
     - ``b045224``
     - exit 2 after 4,780 s. Release 1.2's levels were rebuilt with final DEFs
       byte for byte as in run 51 and passed; all four levels got SIGNOFF PASS. The
       project's hold-buffer check failed on both ECO levels (``hold buffer
       hold37135 is already in build/merbabu_tf/final/merbabu_tf.def, which
       must come before hold repair``): the ECO levels named the start's
       final layout as their first stage, which must come before any hold
       repair. Counted by the start's own stages (``2729e82``), the check then
       ran on run 53's layouts, and the clock-slew check that follows it
       failed on both: ``8 register clock pins over the limit, worst 161.1 ps
       at u_csr.lane_mask[9]$_DFF_PP0_/CLK`` (base; 155.3 ps on the
       revision). The word's second leaf buffer, beside the gate, drove
       8 flip-flops spread over 190 um (65 fF at the slow corner); its output
       read 160.3 ps, and the gate's own output 137.6 ps with two leaves as
       its load
   * - 54
     - ``2729e82``
     - stopped by hand during its layouts, once the clock-slew failure above
       was known; the word's clock then got a root buffer beside the gate and
       four leaf buffers, each at the middle of four flip-flops grouped by
       place (``244905f``), and on the ECO's own extraction its clock pins
       read at most 122 ps
   * - 55
     - ``244905f``
     - stopped by hand during its layouts, once sign-off's electrical check
       of the same commit, run beside it on the main build, had failed on the
       revision: ``slew/func/slow_1p08V_125C: 2 pins over; worst
       rebuffer38868/A 1.157 ns (at most 1)``. Moved to the middle of its
       pins, a repair inverter (``sg13g2_inv_1``) drove 410 um to the next
       one. The ECO now repairs slew and capacitance on its new nets again
       after the moves, and stops when the slow corner of its own extraction
       shows a miss (``f399a1d``); that stop read the two misses on run 55's
       revision, and 0 on both levels after the fix
   * - 56
     - ``f399a1d``
     - exit 0 after 7,755 s; SIGNOFF PASS on all four levels, every own
       check passed

Run 56 is the build of release 1.3 (tag ``release-1.3``). A judgement of
commit ``f399a1d`` on the main build, started beside it, ran the machine out
of memory with four sign-off runs at once: the revision's sign-off was killed
and the base's was stopped by hand, so that run 56 could finish. Run 56 alone
judges the commit. Its time includes an hour in which those runs shared the
machine.

Sign-off's lines, and its frozen figures on the ECO levels:

::

    SIGNOFF PASS merbabu_tf_strip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS merbabu_tf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS merbabu_tf_strip_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS merbabu_tf_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    merbabu_tf_eco1 frozen: ports, pins, pin_order, outline, placement, clock_tree: 0 changes each
      cells_added 349 (at most 445), cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 808 (at most 1000)
    merbabu_tf_strip_eco1 frozen: ports, pins, pin_order, outline, placement, clock_tree: 0 changes each
      cells_added 358 (at most 475), cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 993 (at most 1205)
    note: clock_tree: frozen.except allows 19 changes

``signoff run --release`` on each level of run 56's build, two at a time,
each into its own folder:

::

    SIGNOFF PASS merbabu_tf_strip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS merbabu_tf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS merbabu_tf_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS merbabu_tf_strip_eco1: 31 passed; not applicable: rebuilt, levels, faults

``make handoff`` on both ECO levels of that build exited with 0; its Liberty
views of both modes passed the check against flat timing at every corner.

CI (``.ci/run``, empty home folder) on a fresh clone of ``a1597d7``, the
release commit with this run's first records, exited with 0 after 2,286 s,
while two of the ``--release`` runs shared the machine; its time alone was
not measured.

Release 1.2's levels came out with final DEFs byte for byte as in runs 51
and 53 (the GDS files differ only in the date in their headers), and their
figures are run 51's. The project's checks on the ECO levels (base, then revision):

::

    utilization: utilization   59.91% against 60.00% +/- 1.00
    utilization: utilization   66.14% against 66.00% +/- 1.00
    equivalence: PROVED equal in 24 s / 26 s (ECO netlists against the patched RTL)
    pin_compare: PASS (251 pins compared, 0 differences)
    scan_shift: PASS (16 of 16 chains shift correctly); chain 4 length 1144
    clock_report: PASS (3 corners, 1410 rows, 42 region taps, no clock net below a tap crosses a band)
    clock_report: PASS (3 corners, 1404 rows, 41 region taps, no clock net below a tap crosses a band)
    hold_buffers: PASS (183 hold buffers, 1328 um2)
    hold_buffers: PASS (473 hold buffers, 3509 um2)
    clock_slew: PASS (3 corners, 2 modes)
    eco_delta: register skew, clk, slow (ns)      0.425  0.424  limit 0.445 / 0.458  0.469  limit 0.478
    eco_delta: mean register insertion, slow (ns) 2.267  2.268  limit 2.287 / 2.184  2.186  limit 2.204
    eco_delta: power, workload, typical (mW)     29.202 29.231 limit 29.502 / 29.432 29.462 limit 29.732
    eco_delta: nets routed anew: 810 (224 changed pins, 349 new, 237 routes only)
    eco_delta: nets routed anew: 1010 (224 changed pins, 358 new, 428 routes only)
    frozen_except: PASS (both configurations hold the exceptions of their patch reports)

``checks/eco_delta`` counts a net as routed anew when its wires differ from
the start's; sign-off's ``nets_rerouted`` counts 808 and 993. Among them are
18 clock nets on each level: the word's gate and its five buffers' nets, and
13 start clock nets whose routes the routers took up again near the new
cells (``build/checks/LEVEL/eco_delta`` lists them). No start clock cell
changed, as sign-off's frozen clock tree shows.

.. image:: images/run56_merbabu_tf_eco1.png
   :width: 640

The base's ECO layout, coloured as the README's picture, with every cell
that the ECO added drawn as a filled red square: the word and its clock
beside the threshold register's gate in the register file (left of the
middle band), the read and error terms at the response registers, the lane
gates at the factor registers of both channels and the peak terms in the
peak finder (right). The revision's picture is
``images/run56_merbabu_tf_strip_eco1.png``.

Targets, release 1.2 (run 51) against release 1.3 (run 56)
----------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Base, 1.2 to 1.3
     - Revision, 1.2 to 1.3
     - Met
   * - Sign-off, ``make signoff`` with four levels
     - SIGNOFF PASS, exit 0
     - PASS, PASS (frozen passed)
     - PASS, PASS (frozen passed)
     - yes (exit 0)
   * - Start cells moved, removed
     - 0; at most 120
     - 0, 0
     - 0, 0
     - yes
   * - Cells added
     - at most 600 and the estimate plus a quarter (445, 475)
     - 349
     - 358
     - yes
   * - Nets rerouted (sign-off)
     - the estimate plus a quarter (1,000, 1,205)
     - 808
     - 993
     - yes
   * - Setup, slow corner
     - at least 0
     - +0.584 to +0.489 ns
     - +0.246 to +0.226 ns
     - yes
   * - Hold, every corner and mode
     - at least 0
     - +0.052 to +0.051 ns
     - +0.077 to +0.076 ns
     - yes
   * - Register skew on ``clk``, slow
     - at most 0.02 ns above 1.2
     - 0.425 to 0.424 ns
     - 0.458 to 0.469 ns
     - yes
   * - Mean register insertion, slow
     - at most 0.02 ns above 1.2
     - 2.267 to 2.268 ns
     - 2.184 to 2.186 ns
     - yes
   * - Slew at every clock-network pin
     - at most 150 ps
     - 147.4 to 149.4 ps
     - 148.9 to 148.9 ps
     - yes
   * - Hold buffers
     - at most 1,200
     - 183 to 183
     - 473 to 473
     - yes
   * - Power, sign-off, typical, workload, mask 0
     - at most 0.3 mW above 1.2
     - 29.20 to 29.23 mW
     - 29.43 to 29.46 mW
     - yes
   * - Pins, outline
     - no change; west, east, south identical
     - 0 changes
     - 0 changes; 251 pins, 0 differences
     - yes
   * - Scan
     - 16 chains, every flip-flop
     - 16 of 16 shift, chain 4 1,144 long
     - as the base
     - yes
   * - Equivalence with the patched RTL
     - proved
     - proved
     - proved
     - yes
   * - Latency, 160-hit event, with and without a lane masked
     - at most 128 and 1,500 cycles
     - 82 and 82; 1,422 and 1,418
     - as the base
     - yes

The worst setup path of each ECO level ends at a read-data register behind
the new AND-OR gate: ``u_csr.resp_rdata[2]`` at +0.489 ns on the base, and on
the revision ``u_csr.resp_rdata[17]`` at +0.226 ns, a bit that the patch does
not gate, whose path lost 20 ps against release 1.2 (+0.246 ns) near the new
cells. The base's worst clock-network slew rose by 2.0 ps at
``clkbuf_2_0__f__001171_/A``, a start buffer whose net's neighbours were
routed again; the word's own clock pins read at most 95.9 ps (base) and
98.4 ps (revision). The revision's register skew rose by 11 ps, with its
latest register 15 ps later than in release 1.2; the word arrives at 2.27 to
2.31 ns, inside the spread of the other registers on both levels.

Still missed from the release's targets, as in release 1.2 and listed in
``signoff/pending`` for the ECO levels too: register skew 0.42 and 0.47 ns
(0.25), mean insertion 2.27 and 2.19 ns (2.0), tree buffers 3,793 and 3,892
(3,000; the word adds five), clock-network power 16.7 and 16.9 mW (11).
