Run 13: scan chains stitched again by clock arrival, not adopted
================================================================

In run 12 scan shift paths still held 279 (base) and 150 (revision) hold
buffers. The trial stitched the chains a second time in the tree stage, once
the clock arrivals were known. Each gate's flip-flops stayed together, and the
groups went from the latest mean arrival to the earliest, so every step
between branches would be safe for hold. The chains kept their lengths and
clocks. The placement's buffers on the old links were removed (68 and 62).
Everything else was as in run 12.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 12
     - Base, run 13
     - Revision, run 12
     - Revision, run 13
   * - Hold buffers
     - 2,529
     - 2,531
     - 2,175
     - 1,987
   * - Utilization (own check)
     - 59.45%
     - 59.87%
     - 65.47%
     - 65.31%
   * - Flow's setup / hold, each corner alone (ns)
     - +0.051 / +0.040
     - +0.103 / +0.035
     - +0.105 / +0.045
     - +0.090 / +0.058

The base gained 0.4 points of cell area and no fewer hold buffers. The chains'
steps between groups then crossed the die, which cost repair buffers, and the
classes that remained were memory inputs and paths between branches, not scan.
The revision saved 188 hold buffers (0.16 points). The step was not adopted,
and the chains stay as the placement stitches them. Sign-off was not run on
this trial, and the hold classes were not counted.
