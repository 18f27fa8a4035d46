Runs 45 to 48: the clk tree by region below a planned trunk
===========================================================

Release 1.1's tree was the layout tool's, built over the whole die from the
south-west pin and then mended. In run 44 its registers arrived at 2.41 to
3.30 ns at the slow corner (skew 0.89 ns in the base, 1.63 ns in the
revision), through 4,342 and 4,454 tree buffers. Each gate's registers lay in
two or three channels, so the subtree under it crossed bands, and the router
took those nets round through the spine or the corridor. These runs replace
that structure: a trunk placed by script through the free ways, one tap for
each region of about 700 registers, and the tool's tree below each tap
(specification, Clock tree).

Run 45: structures on the placement
-----------------------------------

Each structure was built from a placed database in a session of its own and
measured on the placement estimate at the slow corner. Runs e1 to e3 started
from release 1.1's base placement, x1 to x8 from run 46's first placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Structure
     - Result
   * - e1
     - taps, trunk buffers every 250 um, one tree call for the taps' and the
       gates' nets
     - region means 2.94 to 3.08 ns; inside a region the free registers
       arrive up to 0.74 ns before the gated ones, because the tool does not
       balance listed nets against each other; 211 clock nets below the taps
       read as crossing, most of them falsely (below)
   * - e2
     - the gates' trees first, then the taps', trunk buffers every 500 um
     - registers of a region within 0.06 ns of each other, region means 2.51
       to 2.67 ns; no net below a tap crosses a band
   * - e3
     - bounds instead of copies: the 2,826 registers outside their gate's
       slab moved beside their nearest sibling inside it
     - placement regions over the slabs stop the placer (GPL-0303: the slabs
       cover the core); after the moves the worst slack read -4.33 ns before
       repair, and the same bounds in the flow left 22% of the die over its
       routing capacity (GRT-0116), because the moved registers' logic stays
       in the other channel
   * - x1 to x3
     - copies; trunk lines without a buffer at their start; buffer list and
       root buffer ``sg13g2_buf_8`` only
     - the tool sizes about 4,200 of its buffers ``sg13g2_buf_16`` whatever
       the list, latest region 2.47 to 2.51 ns
   * - x5
     - each of the tool's ``sg13g2_buf_16`` tried as ``sg13g2_buf_8``, kept
       where no pin of its net passes 130 ps
     - 4,094 of 4,133 sized down, latest region 0.02 ns later
   * - x6
     - leaf clusters of 200 um in place of 100 um
     - 3,195 buffers from the tool against 4,652, latest region 2.44 ns
   * - x7
     - as x6 with the clk pin at the spine's foot
     - latest region 2.85 ns
   * - x8
     - leaf clusters of 350 um
     - 3,085 buffers, latest region 2.51 ns

The false crossings of e1 came from the band test that the mending has used
since run 14: with no macro between two points at the same x it returned
true. It now returns false there.

Gate copies against equivalence. A netlist made from run 44's final base
netlist with one lane gate and one finder gate copied, half of each gate's
subtree moved to its copy, was proved by sign-off's equivalence (6 of 6
items, every register's next state and clock) and by its RTL check (7 of 7).
The project's prover left it undecided:

::

    diagnosis: registers without partner (clock gates): candidate g_pair[0].g_lane[0].u_lane.u_clock_gate.u_cell_c2_1, candidate u_finder.g_entry[0].u_even_clock_gate.u_cell_c3_5
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The same job with copied gates allowed (``cloned_gates: allow``) gave the
same verdict, and the unchanged netlist proved equal in 30 s. With bounds
out (e3), the flow keeps the copies, and the project's proof checks each
copy against its original (cell, enable, test enable and clock source) and
merges it back before the prover runs (``checks/gate_copies``).

Run 46: the first full layout
-----------------------------

Commit ``1c0a559``, 462 rows, both levels side by side on eight threads
each. The tree stage found no clock net below a tap that crosses a band on
either level. The routing stage read setup +0.61 / +0.62 ns and hold +0.08 /
+0.07 ns, and the ECO met both in one round (base +0.666 / +0.058 ns). The
routed cell area, 1.790 mm2 in the base and 1.782 mm2 in the revision, put
them at 58.96% and 64.85%, so the outline was derived again at 459 rows
(60.1% and 66.0%). Sign-off was started on this layout and stopped: a
change of the settings had made its make rebuild the layout under it.

Run 46's tree stage was read against the requirements in an independent
review of the plan (design review, cases 31 to 37). Its main findings:
memory feeds of up to 1,105 um reached 166 ps at the gate, their lead fell
to 0.285 ns at the fast corner and lane 10 needed 32 delay cells at its
macro, the corridor's lower stretch ended in three loads at 0.138 ns, 28 of
the 32 hit FIFO entries were cut by height, and the region trees were 6 to
11 cells deep. Commit ``984fc55`` mends all but the depth.

Run 47, at 459 rows before those fixes, was stopped in its ECO.

Run 48: after the review
------------------------

Commit ``984fc55``, 459 rows. It was stopped after its routing stage, since
the release build (run 49) builds the same inputs on the same threads.

.. list-table::
   :header-rows: 1

   * - Tree stage, placement estimate, slow corner
     - Base
     - Revision
   * - Gate copies
     - 76
     - 74
   * - Regions (channels 1, 2, 3, spine)
     - 24 (5, 11, 5, 3)
     - 25 (5, 11, 5, 4)
   * - Trunk buffers, pads, memory feeds
     - 13, 102, 18
     - 13, 87, 16
   * - Tool's buffers, sized down
     - 3,228, 3,177
     - 3,329, 3,283
   * - Trunk buffers and wire from the pin to a tap
     - 1 to 5, 395 to 2,938 um
     - 1 to 5, 386 to 2,782 um
   * - Latest region before pads
     - 2.46 ns (c1_2)
     - 2.33 ns
   * - Registers, least to largest
     - 2.32 to 2.59 ns
     - 2.18 to 2.49 ns
   * - Memory clock pins
     - 1.34 to 1.51 ns
     - 1.20 to 1.48 ns
   * - Clock nets below a tap that cross a band
     - 0
     - 0
   * - Routing stage, setup / hold
     - +0.66 / +0.08 ns
     - +0.59 / +0.07 ns

What these runs did not settle: the insertion delay stays about 0.45 ns over
its target of 2.0 ns, because the farthest taps of channel 1 lie five trunk
stages (about 1.2 ns) from the pin and a region's tree adds 0.9 to 1.3 ns
below its tap; and the tree buffers, about 3,400 with the trunk and pads,
stay over 3,000, because each of the 431 gates and copies needs a buffer of
its own below it and the leaves are not all full. Run 49's sign-off gives
the final figures.
