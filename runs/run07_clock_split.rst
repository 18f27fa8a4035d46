Run 7: splitting the revision's slow clock leaves in the ECO, not adopted yet
=============================================================================

The revision's open clock-slew item (run 5) comes from leaf nets of the tree
whose wires detour round a band of macros. A step was tried in the ECO
stage, in a scratch copy of the flow: at the start of each round, every
scan flip-flop whose clock pin is slower than 200 ps at the slow corner
(about 150 ps at the typical one) is taken off its leaf by
``insert_buffer -load_pins`` with an ``sg13g2_buf_8`` placed at the centroid
of those flip-flops, and the round then repairs, legalizes and reroutes as
before. The round also counts such pins among the misses that call for a
second round.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5 ECO
     - With the split
   * - Revision: slow clock pins at the ECO's start
     - 6
     - 6, split into 3 new leaves
   * - Revision: flow's setup / hold after the ECO
     - +0.040 / +0.120 ns
     - +0.105 / +0.094 ns
   * - Revision, sign-off clocks
     - fail, 259.1 ps at 6 pins
     - pass, worst 107 ps
   * - Revision, sign-off hold
     - +0.107 ns
     - +0.104 ns
   * - Revision, sign-off setup
     - +0.080 ns
     - -0.066 ns at 1 endpoint
   * - Base: ECO result
     - as signed off
     - bit-identical DEF (no pin over the limit)

.. code-block:: text

   eco: round 1 starts at setup -1.112 ns, hold -0.004 ns, 2 slew, 1 load
        and 0 fanout misses, 6 slow clock pins
   eco: clknet_leaf_40__001045_ splits off 4 clock pins at (944.4, 1151.0) um
   FAIL  slack  setup/func/slow_1p08V_125C: -0.065989 ns,
         u_csr.intercept_lane[1] to g_pair[6].g_lane[1].u_lane.u_clock_gate.u_cell/GATE

The split closes the clock slew, but the round's repairs then differ, and a
lane's clock-gate enable from the register interface lands 66 ps short at
sign-off while the flow, with its scaled extraction, reads +0.17 ns on the
same path (required 7.29 ns, arrival 7.12 ns). A gap of 0.24 ns on one path
is far beyond the 0.05 to 0.08 ns seen elsewhere, so the next step is to
compare the two extractions of this net before adding margin. Antennas, routing and the
electrical limits passed. The step was not adopted in this session, since
the revision would have traded one open item for another and both levels
would have needed a new sign-off; it is the starting point for closing the
revision. The enable path is the register interface's intercept-lane select,
which crosses the die to every lane's clock gate.
