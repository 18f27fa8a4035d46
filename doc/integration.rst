Merbabu-TF integration guide
============================

Merbabu-TF is delivered to the chip as a flat hard macro in IHP SG13G2. Its
signals are routed on Metal1 to Metal5, its supply grid ends in TopMetal1
straps that are its supply pins, and it draws nothing on TopMetal2, which is
yours. It comes in two floorplans with the same function and ports. The base
``merbabu_tf`` is the one to place unless the chip needs the north strip, in
which case you place the revision ``merbabu_tf_strip``. Both sets of views name
the cell ``merbabu_tf``, so a chip reads the views of one level only.

This guide describes release 1.1. Every figure in it comes from run 44, the
release build made with ``make signoff`` from a clean checkout of commit
``a984f6e``, with its final layouts, its sign-off and the hand-off views made
from them, unless the text names another run. Figures of release 1.0 come from
run 16, the release build made from commit ``bedba6d``. In run 44 both levels
passed sign-off.

Hand-off views
--------------

You rebuild the views of a level with ``make handoff LEVEL=merbabu_tf`` (or
``LEVEL=merbabu_tf_strip``). The command reads the level's final database and
the sign-off folder that judged it, and writes into ``build/LEVEL/handoff/``.
``FINAL``, ``SIGNED`` and ``HANDOFF`` name other folders for the database, the
sign-off and the views. The build stops if the sign-off was not made on that
database, if a view is missing, or if the Liberty views do not match flat
timing (see below). The manifest records the verdict of the sign-off that the
views were made from.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``LEVEL.gds``
   * - Abstract
     - ``LEVEL.lef``
   * - Timing, functional mode, one file for each corner
     - ``LEVEL_slow_1p08V_125C.lib``, ``LEVEL_typ_1p20V_25C.lib``,
       ``LEVEL_fast_1p32V_m40C.lib``
   * - Timing, scan shift mode, one file for each corner
     - ``LEVEL_shift_slow_1p08V_125C.lib``, ``LEVEL_shift_typ_1p20V_25C.lib``,
       ``LEVEL_shift_fast_1p32V_m40C.lib``
   * - Netlist
     - ``LEVEL.v``
   * - Parasitics, one file for each corner
     - ``LEVEL_CORNER.spef``
   * - Constraints as signed off, one file for each mode and corner
     - ``LEVEL_func_CORNER.sdc``, ``LEVEL_shift_CORNER.sdc``
   * - Pins
     - ``LEVEL_pins.csv``
   * - Scan chains
     - ``LEVEL_scan_chains.txt``
   * - Timing reports of each mode and corner, drop of each rail, clock
       insertion delay of each mode and corner, Liberty checks, sign-off
       summary
     - ``reports/``
   * - Files, sums, timing views by mode and corner, command and commit
     - ``LEVEL_manifest.txt``

The abstract blocks Metal1 to Metal5 over the whole outline. TopMetal1 holds
the ``VDD`` and ``VSS`` pins and is otherwise open. The block was signed off
with no other metal over it, so keep TopMetal1 between the straps free or time
the block again with your wires' coupling.

Each Liberty view was written in a session with only its own mode and corner
loaded, from that mode's constraints without their port driving cells, so that
the fast view keeps the fast clock-to-output and no assumed driver is counted
into an input arc. The model is written without derates on its output arcs, so
the hand-off scales them by the same 5% that holds for the rest of the block.
The views thus carry the block's own derates, and the block's cell needs none
at the chip.

For scan shift you time the block with its shift views. They were written in
the same way from the shift constraints, with ``scan_en`` and ``test_mode``
held at 1 and both clocks at 40 ns. The views of both modes name the cell
``merbabu_tf``, so you read the views of one mode in each of your timing modes.
The library names (``merbabu_tf_CORNER`` and ``merbabu_tf_shift_CORNER``) and
the manifest tell the modes apart. The functional views keep the file names of
release 1.0, so a script that reads them needs no change. The shift views have
the same arcs as the functional ones, and only the arc of ``rst_n`` differs. In
test mode ``rst_n`` reaches every ``clk`` register through the synchronizer's
bypass, so its shift view gives a setup to ``clk`` of up to 3.67 ns (base) and
3.93 ns (revision) at the slow corner, against -1.17 ns and -1.16 ns in the
functional views. Every other table of the shift views lies within 0.4 ps of
the functional one.

``checks/liberty_vs_flat`` then times the layout flat with the same parasitics
and constraints, one mode and one corner at a time, and compares setup and
hold of every input and the delay of every output of the hit link, the
candidate port, the AHB port and the scan ports with the view. It fails on a
missing view, on an arc of a kind that it does not read, on a view arc without
a flat path or a flat path without a view arc, and on any difference over
20 ps.

.. list-table:: Largest difference between the Liberty views and flat timing, run 44
   :header-rows: 1

   * - Corner
     - ``merbabu_tf``, both modes
     - ``merbabu_tf_strip``, both modes
   * - ``slow_1p08V_125C``
     - +11.9 ps, AHB setup at ``ahb_hsize[0]``
     - +10.8 ps, AHB setup at ``ahb_hsize[0]``
   * - ``typ_1p20V_25C``
     - +9.6 ps, AHB setup at ``ahb_hsize[0]``
     - +8.1 ps, AHB setup at ``ahb_hsize[0]``
   * - ``fast_1p32V_m40C``
     - +6.1 ps, AHB setup at ``ahb_hsize[0]``
     - +5.0 ps, AHB setup at ``ahb_hsize[0]``

A positive difference means a larger check or a later output in the view. The
check passed in both modes at every corner on both levels, and the shift views
gave the same largest difference as the functional ones. The largest difference
in the hit link was 2.8 ps, in the candidate port 5.0 ps and at the scan ports
4.2 ps. On run 5's base, views written without the derating of the output arcs
failed the same check at the slow corner, with outputs up to 192 ps early for
setup and 195 ps late for hold.

Changes from release 1.0
------------------------

The ports, their function, the port budgets, the modes and the number and
length of the scan chains are those of release 1.0. Inside, most registers are
now clocked through clock gates (387 in the RTL, frozen at commit ``3e712fb``),
and each SRAM port has a gate of its own whose clock switches ahead of the
registers that it serves (see Clocks). The gated netlist is smaller, so the
outline was derived again from its routed area, and the placement, the clock
tree and the routing of both levels were made anew. What changes for you:

.. list-table:: Outline and pins, from the final DEFs of runs 16 and 44
   :header-rows: 1

   * - Figure
     - Level
     - Release 1.0
     - Release 1.1
   * - Die (um), area, core rows
     - ``merbabu_tf``
     - 2,687.52 x 1,791.72, 4.815 mm2, 468
     - 2,653.44 x 1,769.04, 4.694 mm2, 462
   * - Die (um), area, core rows
     - ``merbabu_tf_strip``
     - 2,687.52 x 1,682.10, 4.521 mm2, 439
     - 2,653.44 x 1,659.42, 4.403 mm2, 433
   * - West pins, y of ``hit_valid`` to ``hit_ready`` (um)
     - both
     - 903.00 to 779.52
     - 891.66 to 768.18, 11.34 lower
   * - East pins, x, and y of ``cand_valid`` to ``cand_data[63]`` (um)
     - both
     - 2,687.16, 921.90 to 760.62
     - 2,653.08, 910.56 to 749.28, 34.08 west and 11.34 lower
   * - North pins, y (um)
     - ``merbabu_tf``
     - 1,791.36
     - 1,768.68, 22.68 lower, x unchanged
   * - North pins, y (um)
     - ``merbabu_tf_strip``
     - 1,681.74
     - 1,659.06, 22.68 lower, x unchanged
   * - South pins, x of ``clk`` to ``scan_out[15]`` (um)
     - both
     - 12.00 to 83.04
     - unchanged
   * - Full-height TopMetal1 straps
     - ``merbabu_tf``
     - 14 ``VSS``, 13 ``VDD``, pitch 196.08 um
     - unchanged
   * - Full-height TopMetal1 straps
     - ``merbabu_tf_strip``
     - 14 ``VSS``, 13 ``VDD``, pitch 200.64 um
     - 13 ``VSS`` (x = 2,668.56 um lies outside the narrower die), 13 ``VDD``,
       same pitch and positions

.. list-table:: Clocks, power, views and verdicts, runs 16 and 44
   :header-rows: 1

   * - Figure
     - Level
     - Release 1.0
     - Release 1.1
   * - Mean ``clk`` register insertion, slow / typical / fast (ns)
     - ``merbabu_tf``
     - 2.476 / 1.603 / 1.106
     - 2.557 / 1.648 / 1.133
   * - Mean ``clk`` register insertion, slow / typical / fast (ns)
     - ``merbabu_tf_strip``
     - 2.380 / 1.561 / 1.089
     - 2.728 / 1.777 / 1.228
   * - Mean ``hclk`` register insertion, slow / typical / fast (ns)
     - ``merbabu_tf``
     - 0.711 / 0.475 / 0.341
     - 0.790 / 0.538 / 0.388
   * - Mean ``hclk`` register insertion, slow / typical / fast (ns)
     - ``merbabu_tf_strip``
     - 0.694 / 0.459 / 0.328
     - 0.716 / 0.475 / 0.340
   * - ``clk`` register skew, slow (ns)
     - base, revision
     - 0.38, 0.47
     - 0.89, 1.63
   * - Port registers' largest distance from the mean, slow (ns)
     - base, revision
     - 0.16, 0.12
     - 0.40, 0.19
   * - SRAM clock pins ahead of the mean register arrival, slow (ns)
     - base, revision
     - 0.09 to 0.68, 0.17 to 0.68
     - 0.70 to 1.29, 0.68 to 1.52
   * - Worst SRAM clock-pin slew, slow (ps)
     - base, revision
     - 318.5, 255.5
     - 96.2, 96.2
   * - Power, typical corner, workload (mW)
     - base, revision
     - 67.9, 67.8
     - 27.7, 28.3
   * - of which registers, clock network (mW)
     - base, revision
     - 45.6 and 20.3, 45.6 and 20.2
     - 10.7 and 15.1, 10.7 and 15.7
   * - Worst static drop ``VDD`` / ``VSS`` (mV)
     - base, revision
     - 3.14 / 1.85, 2.15 / 2.06
     - 1.55 / 3.00, 1.44 / 4.79
   * - Liberty views
     - both
     - functional mode
     - functional and scan shift modes
   * - Liberty check against flat timing
     - both
     - hit link, candidate port, AHB port
     - the same and the scan ports, in both modes
   * - Sign-off verdict
     - base, revision
     - PASS, PASS
     - PASS, PASS

Every signal pin keeps its name, edge, layer, size and order, and the pins of
each edge keep their spacing. The moves follow from how the pins are placed.
The hit and candidate pins are centred at half the revision's height, which is
22.68 um (six rows) lower than in release 1.0, so the west and east pins move
down by 11.34 um on both levels. The east edge lies 34.08 um further west,
because the die is narrower, and the east pins move with it. The north pins
stay at the same x positions and move down with the north edge, by 22.68 um on
both levels. The south pins start from the core's south-west corner, which has
not moved, so they keep their positions exactly. Between the two levels of
release 1.1, the west, east and south pins are identical, and the north pins
have the same order and x positions.

The port budgets count from the mean clock arrival at the block's registers,
and that arrival is later in release 1.1 at every corner, by 0.08 ns (base)
and 0.35 ns (revision) at the slow corner. Your tree must bring the
neighbours' registers to release 1.1's arrival (see Clocks). A tree still
balanced for release 1.0 would clock them early by those amounts. The
block's outputs would then reach the neighbours that much later than the
output budgets allow, and an input launched by a neighbour could change that
much before the block takes it, where the input budgets allow no change
before the mean arrival.

The insertion delays, the register skew and the memories' lead come from the
hand-offs, the port registers' distance from the mean, the power, the drop
and the verdicts from sign-off, and the memories' clock-pin slews from
``checks/clock_report`` on the final layouts and sign-off parasitics, each of
its own run.

Outline
-------

.. list-table:: Outlines, from the final DEFs of run 44
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Area (mm2)
     - Width to height
     - Core rows
   * - ``merbabu_tf``
     - 2,653.44
     - 1,769.04
     - 4.694
     - 1.50
     - 462
   * - ``merbabu_tf_strip``
     - 2,653.44
     - 1,659.42
     - 4.403
     - 1.60
     - 433

The origin is the south-west corner in both levels. The core rows are 3.78 um
high. The revision cedes a strip of 109.62 um (29 rows) along the north edge,
6% of the base height rounded up to whole rows, to the readout-link formatter.
Its south, west and east edges lie where the base's do, and its north edge lies
109.62 um lower.

What the revision changes for you:

- The north edge, and with it the AHB pins, moves down by 109.62 um. The AHB
  pins keep their x positions.
- The west, east and south pins are identical in name, layer, size and
  position.
- The TopMetal1 supply straps have another pitch and other positions (see
  Power).
- Placement, clock tree and routing inside were made anew, so the timing views,
  the clock insertion delay and the parasitics differ.

Pins
----

The hit link sits at mid-height on the west edge, facing the sorter, and the
candidate port on the east edge at the same height. The AHB-Lite port is at
the west end of the north edge, and the clocks, resets and scan pins at the
west end of the south edge. The table is written by ``doc/pin_table.py`` from
the pin tables of the two levels' hand-off, and the script stops if the west,
east or south pins of the levels differ or the north pins move in x.

.. pin table begins

.. list-table:: Signal pins of both levels, from the pin tables of run 44
   :header-rows: 1

   * - Edge
     - Pins
     - Direction
     - Layer
     - Size (um)
     - Centre along the edge (um)
   * - west
     - ``hit_ready``
     - output
     - Metal3
     - 0.72 x 0.20
     - 768.18
   * - west
     - ``hit_data[47:0]``
     - input
     - Metal3
     - 0.72 x 0.20
     - 889.14 (bit 0) to 770.70 (bit 47), step -2.52
   * - west
     - ``hit_valid``
     - input
     - Metal3
     - 0.72 x 0.20
     - 891.66
   * - east
     - ``cand_data[63:0]``
     - output
     - Metal3
     - 0.72 x 0.20
     - 908.04 (bit 0) to 749.28 (bit 63), step -2.52
   * - east
     - ``cand_valid``
     - output
     - Metal3
     - 0.72 x 0.20
     - 910.56
   * - north
     - ``ahb_hsel``
     - input
     - Metal2
     - 0.20 x 0.72
     - 12.00
   * - north
     - ``ahb_haddr[15:0]``
     - input
     - Metal2
     - 0.20 x 0.72
     - 13.92 (bit 0) to 42.72 (bit 15), step +1.92
   * - north
     - ``ahb_htrans[1:0]``
     - input
     - Metal2
     - 0.20 x 0.72
     - 44.64 (bit 0) to 46.56 (bit 1), step +1.92
   * - north
     - ``ahb_hwrite``
     - input
     - Metal2
     - 0.20 x 0.72
     - 48.48
   * - north
     - ``ahb_hsize[2:0]``
     - input
     - Metal2
     - 0.20 x 0.72
     - 50.40 (bit 0) to 54.24 (bit 2), step +1.92
   * - north
     - ``ahb_hburst[2:0]``
     - input
     - Metal2
     - 0.20 x 0.72
     - 56.16 (bit 0) to 60.00 (bit 2), step +1.92
   * - north
     - ``ahb_hprot[3:0]``
     - input
     - Metal2
     - 0.20 x 0.72
     - 61.92 (bit 0) to 67.68 (bit 3), step +1.92
   * - north
     - ``ahb_hmastlock``
     - input
     - Metal2
     - 0.20 x 0.72
     - 69.60
   * - north
     - ``ahb_hready``
     - input
     - Metal2
     - 0.20 x 0.72
     - 71.52
   * - north
     - ``ahb_hwdata[31:0]``
     - input
     - Metal2
     - 0.20 x 0.72
     - 73.44 (bit 0) to 132.96 (bit 31), step +1.92
   * - north
     - ``ahb_hrdata[31:0]``
     - output
     - Metal2
     - 0.20 x 0.72
     - 134.88 (bit 0) to 194.40 (bit 31), step +1.92
   * - north
     - ``ahb_hreadyout``
     - output
     - Metal2
     - 0.20 x 0.72
     - 196.32
   * - north
     - ``ahb_hresp``
     - output
     - Metal2
     - 0.20 x 0.72
     - 198.24
   * - south
     - ``clk``
     - input
     - Metal2
     - 0.20 x 0.72
     - 12.00
   * - south
     - ``hclk``
     - input
     - Metal2
     - 0.20 x 0.72
     - 13.92
   * - south
     - ``rst_n``
     - input
     - Metal2
     - 0.20 x 0.72
     - 15.84
   * - south
     - ``hresetn``
     - input
     - Metal2
     - 0.20 x 0.72
     - 17.76
   * - south
     - ``test_mode``
     - input
     - Metal2
     - 0.20 x 0.72
     - 19.68
   * - south
     - ``scan_en``
     - input
     - Metal2
     - 0.20 x 0.72
     - 21.60
   * - south
     - ``scan_in[15:0]``
     - input
     - Metal2
     - 0.20 x 0.72
     - 23.52 (bit 0) to 52.32 (bit 15), step +1.92
   * - south
     - ``scan_out[15:0]``
     - output
     - Metal2
     - 0.20 x 0.72
     - 54.24 (bit 0) to 83.04 (bit 15), step +1.92

Positions along the west and east edges are y, along the north and south edges
x. The north pins' centres lie at y = 1768.68 um in the base and 1659.06 um in
the revision. Every other coordinate is the same in both levels.

.. pin table ends

Clocks
------

``clk`` (150 MHz) and ``hclk`` (75 MHz) are asynchronous to each other, and
each enters the block's tree at its own pin on the south edge. The port
budgets below count from the mean clock arrival at the block's flip-flops, so
your tree must bring the sorter's, the formatter's and the AHB fabric's
registers to the same arrival as that mean. The table gives the insertion
delay from the pin without derates.

Most ``clk`` registers are clocked through one of the block's clock gates,
which pass no edge while their registers hold (see the specification, section
Clock gating). The tree builder balances the gated branches against the free
registers. Every gate is open while ``scan_en`` is high, and a gate in front of
registers with an asynchronous reset is also open while ``rst_n`` is low. Each
SRAM port is clocked through a gate of its own that takes its clock from a net
of the free tree ahead of the registers, so that the memory's read data arrive
earlier in the cycle and its inputs hold (see the specification, section Clock
tree). The memories' clock pins therefore switch well before the mean register
arrival, by 0.70 to 1.29 ns in the base and 0.68 to 1.52 ns in the revision at
the slow corner.

The Liberty views carry the least and the largest insertion of each clock pin
as ``min_clock_tree_path`` and ``max_clock_tree_path``. For ``clk`` the least
is that of an SRAM clock pin and the largest that of the latest gated branch,
and neither is near the mean, so balance your tree on the mean in the table
rather than on those attributes.

.. list-table:: Clock insertion delay in ns, from the hand-off of run 44
   :header-rows: 1

   * - Level
     - Corner
     - ``clk`` registers, mean
     - ``clk`` registers, least to largest (skew)
     - ``clk`` SRAM pins, least to largest
     - ``hclk`` registers, mean (skew)
   * - ``merbabu_tf``
     - slow
     - 2.557
     - 2.336 to 3.228 (0.892)
     - 1.265 to 1.858
     - 0.790 (0.005)
   * - ``merbabu_tf``
     - typical
     - 1.648
     - 1.497 to 2.088 (0.591)
     - 0.823 to 1.213
     - 0.538 (0.006)
   * - ``merbabu_tf``
     - fast
     - 1.133
     - 1.029 to 1.445 (0.416)
     - 0.573 to 0.847
     - 0.388 (0.006)
   * - ``merbabu_tf_strip``
     - slow
     - 2.728
     - 2.455 to 4.082 (1.626)
     - 1.209 to 2.051
     - 0.716 (0.007)
   * - ``merbabu_tf_strip``
     - typical
     - 1.777
     - 1.595 to 2.711 (1.116)
     - 0.810 to 1.369
     - 0.475 (0.006)
   * - ``merbabu_tf_strip``
     - fast
     - 1.228
     - 1.097 to 1.919 (0.821)
     - 0.575 to 0.969
     - 0.340 (0.005)

The hand-off times the clock pins from an ideal edge. Sign-off, whose mean
arrival is the reference of the port budgets, drives them through the
``sg13g2_buf_4`` that the constraints assume and finds the ``clk`` mean
0.02 to 0.09 ns later (2.634 ns in the base and 2.819 ns in the revision at
the slow corner). The shift mode's clock reports of the hand-off are
identical to the functional ones.

The registers on the functional ports lie closer to the mean than the whole
tree does, within 0.15 ns in the base and 0.19 ns in the revision at the slow
corner. Sign-off also counts the registers at the ends of the scan chains as
port registers and holds all of them within 0.5 ns of the mean. Both levels
passed: the revision with 0.19 ns, the base with 0.40 ns, at
``g_pair[0].g_lane[0].u_lane.weight[5]``, a register of lane 0's gated branch
(352 registers, 2.74 to 3.12 ns in the project's clock report) that ends a
scan chain. In the first build of release 1.1 (run 34) that branch sat behind
13 buffers of the slew mending and the base failed this check with 1.32 ns;
the mending now splits a net that crosses a band once (see the
specification, section Clock tree).

For scan shift you drive both clocks at 25 MHz (40 ns) through the same pins
and the same trees. Chains 0 to 14 shift on ``clk`` and chain 15 on ``hclk``.

Resets
------

``rst_n`` resets the engine on ``clk`` and ``hresetn`` the AHB slave on
``hclk``, both active low on the south edge. Their minimum lengths, what each
clears, how each is released and which AHB transfer is served first after each
are given in the section Resets of the Merbabu-TF interface document.
Release them in either order. The engine does nothing until you set
``CTRL.run``, so load the intercepts, the weight table and the thresholds over
AHB once both resets have ended and the wait that the interface document gives
after ``rst_n`` has passed.

The chip must drive the two resets as the constraints assume:

.. list-table::
   :header-rows: 1

   * - Port
     - How the block was timed
   * - ``rst_n``
     - Asynchronous. The path from the pin to the reset synchronizer, and to
       its bypass in test mode, is bounded at half a ``clk`` period
       (3.333 ns), with no hold check.
   * - ``hresetn``
     - Released in step with ``hclk`` by the fabric, and timed as an AHB
       input with a budget of 7.3 ns.

The Liberty views turn the bound on ``rst_n`` into a setup arc to ``clk``, so
your own constraint on ``rst_n`` decides what is checked at the chip. In the
shift views that arc covers the bypass to every ``clk`` register (see Hand-off
views).

Port budgets
------------

The block was closed against these budgets in both modes, at every corner,
with 5% derates early and late and the clock uncertainties of the
specification. A budget is the part of the period that the neighbour's side of
the path may take, counted from the mean clock arrival at the block's
flip-flops. Every minimum is 0 ns, so an input must not change before the mean
clock arrival, and a neighbour that takes an output must need no hold time
beyond it. The budgets are those of release 1.0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input budget
     - Output budget
     - Load assumed
     - Driver assumed
   * - ``hit_valid``, ``hit_data``
     - west
     - ``clk``
     - 3.0 ns
     -
     -
     - ``sg13g2_buf_2``
   * - ``hit_ready``
     - west
     - ``clk``
     -
     - 3.0 ns
     - 20 fF
     -
   * - ``cand_valid``, ``cand_data``
     - east
     - ``clk``
     -
     - 3.3 ns
     - 50 fF
     -
   * - ``ahb_*`` inputs, ``hresetn``
     - north, south
     - ``hclk``
     - 7.3 ns
     -
     -
     - ``sg13g2_buf_2`` (``sg13g2_buf_4`` on ``hresetn``)
   * - ``ahb_*`` outputs
     - north
     - ``hclk``
     -
     - 6.7 ns
     - 30 fF
     -
   * - ``scan_in``, ``scan_out``
     - south
     - ``clk``, ``hclk`` for chain 15
     - a quarter period
     - a quarter period
     - 20 fF
     - ``sg13g2_buf_4``

What the neighbours must meet:

- The sorter's ``hit_valid`` and ``hit_data`` reach the west pins at most
  3.0 ns after the mean ``clk`` arrival, and ``hit_ready`` reaches the
  sorter's registers with at most 3.0 ns of wire and setup on its side.
- The formatter takes ``cand_valid`` and ``cand_data`` across the channel with
  at most 3.3 ns of wire and setup. The candidate port has no back-pressure.
- The AHB fabric's inputs, ``hresetn`` among them, arrive at most 7.3 ns after
  the mean ``hclk`` arrival, and the fabric takes the outputs with at most
  6.7 ns.
- The tester's scan paths take at most a quarter of the shift period on each
  side (10 ns at 40 ns).

The Liberty views hold the outputs' delay up to 300 fF of load. The unread
inputs ``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock``, ``ahb_htrans[0]`` and
``hit_data[47]`` have no timing arc. ``test_mode`` and ``scan_en`` are static
in every mode and have none either.

Power
-----

The supply pins are the block's TopMetal1 straps, 5.0 um wide, which run from
the south edge to the north edge. ``VDD`` and ``VSS`` alternate, each at the
pitch below, so a strap of the other net lies half a pitch away. Some shorter
pieces of the same pins are joined to the grid inside the block and need no
TopMetal2 of yours. Near the east edge, each level has two pieces of each net,
2.5 um wide and 148.27 um long, at the north and south ends (``VDD`` at x =
2,635.04 um, ``VSS`` at x = 2,639.60 um). The base also has two ``VSS`` pieces
5.0 um wide and 137.34 um long at x = 1,716.20 um.

.. list-table:: Full-height TopMetal1 supply straps, from the pin tables of run 44
   :header-rows: 1

   * - Level
     - Net
     - Straps
     - Centre of the first and last (x, um)
     - Pitch of each net (um)
   * - ``merbabu_tf``
     - ``VSS``
     - 14
     - 59.10 to 2,608.14
     - 196.08
   * - ``merbabu_tf``
     - ``VDD``
     - 13
     - 157.14 to 2,510.10
     - 196.08
   * - ``merbabu_tf_strip``
     - ``VSS``
     - 13
     - 60.24 to 2,467.92
     - 200.64
   * - ``merbabu_tf_strip``
     - ``VDD``
     - 13
     - 160.56 to 2,568.24
     - 200.64

Land your TopMetal2 across the straps, running east to west, with TopVia2 at
each crossing of a strap of the same net. A 5 um strap takes two TopVia2 across
its width within the kit's enclosure (SG13G2 Layout Rules, Rev. 0.4, section
5.24 TopVia2). The strap pitch was derived for the worst feed, with TopMetal2
reaching every strap only at the block's north and south edges, so cross every
full-height strap at least there (see the specification, section Power). A
TopMetal2 line wider than 5.0 um must keep 5.00 um from the next TopMetal2
line where the two run side by side for more than 50 um (rule TM2.bR, SG13G2
Layout Rules, section 5.25 TopMetal2), so plan the TopMetal2 grid over the
block with that spacing between wide straps.

.. list-table:: Supply current and static drop at the workload, sign-off of run 44
   :header-rows: 1

   * - Level
     - Power, typical corner
     - Current at 1.2 V
     - Worst drop ``VDD``
     - Worst drop ``VSS``
   * - ``merbabu_tf``
     - 27.7 mW
     - 23.1 mA
     - 1.55 mV (0.13%)
     - 3.00 mV (0.25%)
   * - ``merbabu_tf_strip``
     - 28.3 mW
     - 23.5 mA
     - 1.44 mV (0.12%)
     - 4.79 mV (0.40%)

The power is that of the workload test of the testbench, in functional mode at
the typical corner, with activity from a run without cell delays. The registers
take 10.7 mW and the clock network 15.1 mW (base) and 15.7 mW (revision),
against 45.6 mW and 20.3 mW in release 1.0, because a gated register takes no
clock edge while it holds. The drop takes ideal supplies over the whole length
of every TopMetal1 pin, which stands for a dense TopMetal2 grid. With the feed
at the north and south edges only, the derivation gives about 35 mV (3%) at an
assumed 300 mW, more than ten times the measured power. The chip's own drop
comes on top of the block's.

Test
----

Every flip-flop of the block is in one of 16 scan chains, which run from
``scan_in[i]`` to ``scan_out[i]`` on the south edge. Both levels have the same
chains by clock and length, but each level orders its flip-flops by its own
placement, so test patterns must be made from the level that you place. Its
``LEVEL_scan_chains.txt`` lists every chain with its first and last flip-flop.
The flip-flops of each clock gate lie together in the chains.

.. list-table:: Scan chains of both levels, from the hand-off of run 44
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops in each
     - Pins
   * - 0 to 14
     - ``clk``
     - 1,128
     - ``scan_in[0]`` to ``scan_in[14]``, ``scan_out[0]`` to ``scan_out[14]``
   * - 15
     - ``hclk``
     - 90
     - ``scan_in[15]``, ``scan_out[15]``

.. list-table:: ``test_mode`` and ``scan_en``
   :header-rows: 1

   * - Use
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - Functional
     - 0
     - 0
     - ``clk`` 150 MHz, ``hclk`` 75 MHz
   * - Scan shift
     - 1
     - 1
     - both 25 MHz
   * - Scan capture
     - 1
     - 0
     - not timed, see below

Hold ``test_mode`` at 1 through the whole test, so that ``rst_n`` acts
directly. While ``scan_en`` is high the SRAMs are disabled and every clock gate
is open. In capture each gate passes a clock edge only where its functional
enable is high. The SRAMs have no BIST connection and are not in any chain.
What the pins do in each mode is given in the section Test of the Merbabu-TF
interface document.

Estimates and open checks
-------------------------

Both levels went through sign-off in run 44 and were signed off: each verdict
is PASS, with 29 checks passed and none failed, the lock of limits compared
among them. The other five checks (frozen, rebuilt, levels, faults and
record) do not apply to this block; ``signoff run --release`` on each level
of that build gave PASS with 30 checks passed. The project's own checks passed on both
final layouts but one: utilization 59.55% (base) and 65.79% (revision), the
accumulate path within one cycle, the SRAM delay pins tied high, nothing on
TopMetal2, 16 of 16 chains shift, the reset simulation of each final
netlist, and each final netlist was proved equal to the RTL. The pins of the
two levels compared equal (251 pins, no difference). The layout's last
slacks agreed with sign-off's on both levels, and the read paths of the
memories kept at least 1.19 ns of setup slack at the slow corner. The check
of every pin of the clock network passed on the base and failed on the
revision at one pin (see below).

These figures rest on an estimate or on a single corner:

- The strap pitch and its 35 mV for a feed at the block's edges come from the
  estimate of the grid script at an assumed 300 mW, not from an analysis.
- The drop figures assume ideal supplies over the whole TopMetal1 pins.
- Power is judged at the typical corner only, and it leaves out glitches.
- The SRAMs are timed by the kit's Liberty views of the macros.
- The Liberty views are abstracts. They were checked against flat timing only
  at the ports of the hit link, the candidate port, the AHB port and the scan
  chains, at zero input slew and at the loads above, and they leave out path
  exceptions that name a ``-through`` or ``-to`` point.

Note these limits of the views and of sign-off:

- The ``clk`` tree is less even than in release 1.0. The register skew is
  0.89 ns (base) and 1.63 ns (revision) at the slow corner, against 0.38 and
  0.47 ns. The budgets count from the mean, and sign-off timed every port
  path from the real arrival of its register, so the ports meet their
  budgets.
- The constraints limit the slew at every pin of the clock network to 150 ps.
  Sign-off's slew check found no pin over its limit. The project's check of
  every pin of the clock network found none over it in the base, whose worst
  is 147.5 ps at the slow corner, and one in the revision: the input of the
  tree buffer ``clkslew_45`` at 153.9 ps at the slow corner, in both modes;
  the typical and fast corners pass. The SRAM clock pins reach 96.2 ps on
  both levels, against 319 ps and 256 ps in release 1.0.

These were not checked:

- Scan capture (``test_mode`` 1, ``scan_en`` 0) has no timing mode in
  sign-off.
- The arcs of the resets (``rst_n``, ``hresetn``) are not in the Liberty
  check in either mode.
- The drop and electromigration with your TopMetal2 grid and bumps, and
  crosstalk from wires over the block, were not analysed.
- The block carries no metal fill. Its TopMetal1 covers about 5% of its
  area, against the kit's global minimum of 25%, and density is left to the
  chip.
