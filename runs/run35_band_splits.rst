Runs 35 to 40: clock nets round the bands, and the tree's skew
==============================================================

Run 34, the build of release 1.1, failed sign-off on the base: the skew of
its port registers was 1.317 ns against 0.5 at the slow corner. Lane 0's
registers sat behind 13 buffers that the slew mending had added, one in each
ECO round, on the nets into and out of lane 0's gate, which the router takes
round bands B and C. Each split put its buffer halfway to the loads; the
halfway point lay in the band and was legalized beside one end, so the
detour was never shortened and the next round split it again.

Counted on run 34's final databases (a query of every ``clkslew`` buffer,
its driver and its loads, with the tree stage's band test): the base held
117 split buffers, 68 of them of fanout one, and 49 of them either reached
across a band or were reached across one; the revision held 142, 88 and 55.

Each run below changed the mending (``flow/clock_slews.tcl``, the band
geometry in ``flow/bands.tcl``) and nothing else. They started from run 34's
synthesis and placement (the same content, so the stages up to placement
were not run again) and ran the tree, routing, ECO and finishing stages of
both levels side by side, eight threads each, then sign-off's ``slack``,
``electrical``, ``clocks`` and ``power`` checks on each level with their
own output folders, and the project's clock reports on those parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 35
     - loads across a band move, two or more on one side at once, to a new
       buffer among them; a single load across a band is left; no halfway
       split of a net that crosses
     - port skew passes on both levels (base 0.187 ns); the base's clock
       network then has 44 pins over 150 ps at the slow corner, worst
       402.8 ps at ``clkbuf_leaf_17__001179_/A``: the single loads left
       across a band are fed over the whole detour
   * - 36
     - the loads across a band on one side move to one buffer in the free
       way that the route takes (the west spine or the corridor), level
       with them; a net whose driver or crossing load came from a split is
       left, so each crossing is split once
     - port skew 0.472 ns (base) and 0.190 ns; 4 pins over at the slow
       corner on the base (worst 210.6 ps) and 8 on the revision (worst
       307.8 ps); each sat behind a halfway split of a net that did not
       cross, whose halfway point then did: ``clkslew_47`` at
       (395, 1,040) um in channel 2 fed bank 0's write gate at
       (576, 1,395) um in channel 1
   * - 37
     - as 36, and a halfway point from which either part would cross a
       band moves sideways into the free way between the ends
     - the mending ends with no net over the limit on both levels; every
       clock-network pin under 150 ps at every corner and mode; port skew
       0.409 ns (base) and 0.196 ns

Figures at the slow corner (sign-off's setup and hold, and its port-register
skew; mean arrival, register skew and tree buffers from ``checks/clock_report``
and ``checks/clock_slew`` on sign-off's parasitics of the same run; run 35's
revision was judged by sign-off only):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 34
     - Run 35
     - Run 36
     - Run 37
   * - Setup, base / revision (ns)
     - +0.120 / +0.273
     - +0.070 / +0.466
     - +0.110 / +0.167
     - +0.180 / +0.165
   * - Hold (ns)
     - +0.077 / +0.079
     - +0.078 / +0.079
     - +0.078 / +0.078
     - +0.079 / +0.078
   * - Port-register skew, sign-off, limit 0.5 ns
     - **1.317** / 0.273
     - 0.187 / 0.186
     - 0.472 / 0.190
     - 0.409 / 0.196
   * - Clock pins over 150 ps, worst
     - 3, 262.3 ps / 3, 327.2 ps
     - 44, 402.8 ps / not run
     - 4, 210.6 ps / 8, 307.8 ps
     - 0, 145.8 ps / 0, 149.6 ps
   * - Mean register arrival (ns)
     - 2.66 / 2.93
     - 2.53 / not run
     - 2.65 / 2.81
     - 2.67 / 2.82
   * - Register skew (ns)
     - 1.57 / 1.77
     - 0.62 / not run
     - 0.75 / 1.29
     - 0.80 / 1.44
   * - Tree buffers
     - 4,393 / 4,512
     - 4,306 / not run
     - 4,346 / 4,452
     - 4,350 / 4,452
   * - Power, typical corner, workload (mW)
     - 28.4 / 28.8
     - 27.4 / 27.8
     - 27.7 / 28.1
     - 27.7 / 28.2

Run 37's mending is the one committed (``6176bde``). Its ECO converged in
four rounds on the base and three on the revision, the last with no slew
miss left.

The register skew is still far over its target of 0.25 ns. On the revision
the latest registers (4.01 ns) are lane 2's (``g_pair[1].g_lane[0]``), 17 to
23 buffers from the pin: the tree that the tool built under lane 2's gate
puts buffers of one subtree on both sides of bands B and C, and the path to
``product_high[3]`` passes the corridor four times (``clkslew_80``,
``clkslew_44``, ``clkslew_98``, ``clkslew_83``), each crossing now a buffer
of its own. A split of each crossing once cures the slew and the repeated
splits, but not a subtree that crosses several times; that needs each gate's
subtree kept to one side of a band, or a gate for each side, and it is open.

Run 39: a buffer under each gate for each side of the bands
-----------------------------------------------------------

To keep a gated subtree from crossing a band more than once, a trial gave
each clock gate whose sinks lie on both sides of a band one ``sg13g2_buf_8``
for each side, at the middle of that side's sinks, before the tree was built
(the sinks grouped by the tree stage's band test), so that the tool builds a
subtree under each buffer on one side. 141 buffers went under 59 gates,
among them 11 of the 16 lane gates, four bank gates, 16 weight-table
entries and eleven gates of the peak finder. The tree and routing stages of the base were run on run 34's
placement, with run 37's mending, beside the same stages without the buffers,
and the register arrivals on ``clk`` were read at the slow corner with the
flow's estimate after the tree and with the routing stage's extraction (the
ECO was not run):

.. list-table::
   :header-rows: 1

   * - Base, slow corner
     - Run 37's flow
     - With side buffers
   * - After the tree: mean, least to largest (ns)
     - 2.62, 2.45 to 2.77 (0.33)
     - 2.60, 2.39 to 2.74 (0.36)
   * - After routing: mean, least to largest (ns)
     - 2.59, 2.38 to 2.97 (0.59)
     - 2.50, 2.26 to 2.99 (0.73)
   * - Clock buffers after routing
     - 4,335
     - 3,883

The side buffers took 452 buffers and 0.09 ns of mean arrival off the tree,
but the latest registers (bank 1's, 2.99 ns; bank 0's, 2.97 ns, without the
buffers) came no earlier and the earliest came 0.12 ns earlier, so the
register skew grew by 0.13 ns. Both banks' registers lie in channel 1, the
channel farthest from the south pin. The trial was not adopted; its figures
stay with the tree-buffer and skew targets in ``signoff/pending``.

Run 40: the router's own evening of the routed tree
---------------------------------------------------

The router has a command that evens out a standing clock tree and, on a
routed design, reroutes and extracts it in rounds, keeping a round only where
the clock gains. It was run on run 38's routed base (the ECO stage's
database), with the skew limit of 0.25 ns and three rounds, once judged by
the worst slack and once by skew alone with the data paths left out. In both,
the first round changed 216 and 227 clock cells and connections, raised the
clock's skew by the command's own measure (1,736 ps, which counts the gates'
clock pins, to 1,811 and 1,741 ps) and was undone; no later round changed
``clk``. The routed tree was left as it was, and nothing was adopted.

The tree builder's option to copy clock gates was tried on the same
placement as well: the tree and the routed arrivals came out identical to
run 38's (mean 2.59 ns, skew 0.59 ns after routing): no gate was copied.
Each gate drives one or two buffers, which is the likely reason; the tool
gave none.
