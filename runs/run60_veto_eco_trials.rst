Run 60: the edge-veto ECO on the spares of release 1.4
=======================================================

Trials of release 1.5's metal-only ECO on both levels of run 59, each a full
ECO stage (``make build/LEVEL_eco2/veto_eco/LEVEL_eco2.odb``): arrivals of the
start level, mapping, routing of the changed nets, and timing of the routed
level at both corners on the ECO's own extraction. The last trial of each
level was then built to GDS, proved and judged by sign-off. Each trial kept
what the one before had shown. Slacks are the ECO's own (one corner a
session, capacitance scaled as the flow does) unless a line names sign-off.

Trial A: terms on the register inputs, groups by distance
---------------------------------------------------------

The first mapping put every new term on the data input of its register
(``resp_error``, ``resp_rdata[1:0]``, ``select_valid``) and took each gate
from the group nearest a single anchor. The gates of one term spread over
groups 250 um apart, and the read-data bit 1 ran from its data driver at
(696, 979) to group ``s5`` at (130, 1125), on to ``g8`` and back to the
register::

   veto_eco: u_csr.resp_rdata[1]$_DFF_PP0_/D  slow  0.801  -0.811
   veto_eco: u_csr.resp_error$_DFF_PP0_/D     slow  1.849  -0.265

On the revision the mapping stopped at once: the column register's bit 0
drives 7 loads and has no two to spare. Its second trial had the column
decode near the column registers, 700 um from ``select_valid``, with the
MUX2 driving that way: 2.23 ns of slew, and the veto bits reached their far
gates after 2,300 um from one ``sg13g2_buf_4`` at 1.22 and 1.27 ns.

Fix: the gates of each term come from one group, chosen by the wire that
they add from their sources and to their load; a column bit without loads
to spare is copied through two inverters; the veto term takes a second
group at the column registers and a buffer to ``select_valid``; the veto
bits are buffered again on their way.

Trial B: not mask_free and the gate enable
------------------------------------------

The base then failed at the word's gate. Not mask_free sits on a drive-1
NAND2B at the end of the slots' OR tree; two new branches of 229 and 314 um
took its slew to 1.15 ns, and the enable's O21AI, in group ``g10`` because
``g8``'s NAND2s served the error term, drove 357 um to the gate::

   spare_g8_slgcp_0/GATE    1.00    1.47   -0.47 (VIOLATED)
   veto_eco: spare_g8_slgcp_0/GATE  slow  unconstrained  -0.204

The design review's reader found the same and more (design review, cases 70
to 77). Fixes: not mask_free is copied by two inverters beside its driver;
the gate enable is taken first, from the word's own group; the error term
enters the intercept_ready input of the NOR that drives ``resp_error``'s
data, so the request error's path keeps its wires; the register group lends
no gate; the veto bits get a buffer every 1,100 um; the scan predecessor is
the register file's latest-clocked chain flip-flop within reach; the mapping
is checked again on a second set of random words; and the ECO stops on the
design's worst slack and on any slew, capacitance or fanout miss.

Trial C: both levels pass the ECO's checks
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Endpoint, ECO timing
     - Base before / after (ns)
     - Revision before / after (ns)
   * - ``resp_rdata[0]`` data, setup slow
     - 0.931 / 0.611
     - 0.778 / 0.438
   * - ``resp_rdata[1]`` data, setup slow
     - 0.801 / 0.411
     - 0.959 / 0.385
   * - ``resp_error`` data, setup slow
     - 1.849 / 0.907
     - 1.192 / 0.197
   * - ``select_valid`` data, setup slow
     - 3.006 / 2.277
     - 2.770 / 1.991
   * - the design's worst setup, slow
     - 0.501 / 0.411
     - 0.203 / 0.197
   * - the design's worst hold, fast
     - 0.082 / 0.082
     - 0.033 / 0.033
   * - slew, capacitance and fanout misses
     - 0 / 0
     - 0 / 0

The base used 38 spares and rerouted 83 nets, the revision 42 and 88. With
every other net held as a fixed special net, the router left one to five
violations at the pins of a few spares on the first attempts (``DRT-9910``,
"Metal Spacing" between a new net's pin access and a fixed neighbour). The
ECO leaves such a spare out and maps again; the base needed three attempts
(the delay cells of ``g9`` and ``g10`` left out), the revision one. The two
cells are now listed in ``flow/veto_eco_avoid.tsv``, so the base routes at
the first attempt. The ECO stage takes about 4 minutes a level.

The project's prover proved both netlists equal to the patched RTL, each in
about 22 s, with the three mapped spares renamed and 1,094 and 975 unused
spares removed::

   gate_copies: kept 38 used spare cells, 3 of them renamed as the RTL cells that they build
   equivalence: PROVED equal in 23 s

Sign-off of trial C
-------------------

Both ECO levels passed every sign-off check on layout, timing and
equivalence (slack 42 of 42, electrical, equiv, rtl, routing, antenna,
placement, grid, power) and failed two:

- bench: release 1.4's testbench, which the patch did not yet change, checks
  that a write to 0x0034 ends with ERROR, and release 1.5 answers OKAY. The
  testbench's patch takes 0x0034 out of its unmapped addresses.
- frozen: every kept kind passed, but sign-off refused the exceptions, since
  no kept kind saw the spares' new connections::

     fail listed: 38 frozen.except names that match no change: spare_g10_a21oi_0, spare_g10_inv_2_0, ...

  The ECO configurations now keep the netlist as well. A frozen-only run
  then listed 43 changed cells on the base, the 38 spares and the five
  design cells whose inputs the ECO moves (the NOR in front of
  ``resp_error``, ``resp_rdata[1:0]``, ``select_valid`` and the chain
  successor), with ``nets_rerouted=83`` and no cell added, removed, moved or
  resized. ``flow/frozen_except.py`` now adds the design cells from the
  ECO's plan.

The layout picture of the base with the used spares and the ECO's nets
marked is ``images/run60_merbabu_tf_eco2.png``.
