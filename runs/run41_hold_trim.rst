Runs 41 to 43: hold buffers that the routed layout does not need
================================================================

Run 38 signed off both levels with 1,741 hold buffers in the base and 2,256
in the revision, against a target of 1,200. Its hold-buffer report gave the
worst hold path through each buffer a mean slack of 0.30 ns (base) and
0.23 ns (revision) at the fast corner, so most of them delay paths that
would meet hold without them.

Diagnosis, on run 38's databases:

- On the base's final layout, timed at the fast corner alone with sign-off's
  parasitics, 1,588 of the 1,741 hold buffers keep more than 0.05 ns of hold
  slack after taking off their own delay, and 1,338 more than 0.10 ns (the
  revision: 2,094 and 1,540 of 2,256). Read at both corners in one session
  on the ECO's own extraction, with each corner's slack and delay, 1,336 of
  the base's buffers keep more than 0.10 ns.
- A single buffer's worst path reads the same in one session with both
  corners as with the fast corner alone (``hold37054``: +0.299 ns), so the
  session is not the cause.
- The ECO's first round started at +0.047 ns of hold, which needs no
  repair at a margin of 0.03 ns, yet its hold repair found 203 endpoints
  under the margin and put in 748 buffers. Earlier in the same round the
  slew mending had changed 23 clock nets and 15 clock cells. A changed net
  has no extracted wires until it is routed again, so the branches behind
  it read early, and the repair padded paths that the next extraction
  showed to be met. The routing stage does the same on its global routes.
- The delay cell that the repair uses (``sg13g2_dlygate4sd3_1``) delays by
  about 0.24 ns at the fast corner and 0.64 ns at the slow one, so a repair
  of a few picoseconds leaves a path with about 0.2 ns more than it needs.

Each run changed the ECO stage (``flow/eco.tcl``, ``flow/hold_trim.tcl``) and
ran both levels side by side, eight threads each; runs 42 and 43 also
changed the routing stage (``flow/route.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 41
     - the ECO's first round takes out each hold buffer whose worst hold
       slack, less its delay at the slow corner, passes 0.10 ns
     - stopped in its third round: the first round found 40 (base) and 127
       (revision) such buffers, since the ECO puts most of its buffers in
       after that, and the slow delay against the fast corner's slack hid
       most of the spare
   * - 42
     - each ECO round takes out the buffers whose slack less their delay
       passes 0.10 ns at each corner, read again after each removal; a
       round that changed the clock tree leaves hold repair to the next;
       the routing stage routes the mended clock nets and estimates them
       again before its repairs
     - stopped in its third round: the clock mending kept changing the tree
       (33, 4 and 3 cells or nets in the first three rounds), so hold repair
       kept waiting while the base missed hold by 0.105 ns, and by its rule
       of stopping after two rounds without gain the ECO would have ended on
       a round that missed hold
   * - 43
     - as 42, but a round that starts with hold missed, and the last round,
       repair hold all the same
     - the base's ECO ended after five rounds, the revision's kept its sixth
       of eight; 1,087 and 1,032 hold buffers; sign-off's slack,
       electrical, clocks and power checks passed on both levels; the
       base's clock network stayed under 150 ps, the revision's had one pin
       at 153.9 ps
