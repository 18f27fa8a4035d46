Merbabu-TF integration guide
============================

Merbabu-TF is delivered to the chip as a flat hard macro in IHP SG13G2. Its
signals are routed on Metal1 to Metal5, its supply grid ends in TopMetal1
straps that are its supply pins, and it draws nothing on TopMetal2, which is
yours. It comes in two floorplans with the same function and ports. The base
``merbabu_tf`` is the one to place unless the chip needs the north strip, in
which case you place the revision ``merbabu_tf_strip``. Both sets of views name
the cell ``merbabu_tf``, so a chip reads the views of one level only.

Every figure in this guide comes from run 16, the release build made from
commit ``bedba6d``, with its final layouts, its sign-off and the hand-off views
made from them, unless the text names another run.

Hand-off views
--------------

You rebuild the views of a level with ``make handoff LEVEL=merbabu_tf`` (or
``LEVEL=merbabu_tf_strip``). The command reads the level's final database and
the sign-off folder that judged it, and writes into ``build/LEVEL/handoff/``.
``FINAL``, ``SIGNED`` and ``HANDOFF`` name other folders for the database, the
sign-off and the views. The build stops if the sign-off was not made on that
database, if a view is missing, or if the Liberty views do not match flat
timing (see below).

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
       insertion delay, Liberty check, sign-off summary
     - ``reports/``
   * - Files, sums, command and commit
     - ``LEVEL_manifest.txt``

The abstract blocks Metal1 to Metal5 over the whole outline. TopMetal1 holds
the ``VDD`` and ``VSS`` pins and is otherwise open. The block was signed off
with no other metal over it, so keep TopMetal1 between the straps free or time
the block again with your wires' coupling.

Each Liberty view was written in a session with only its own corner loaded,
from the functional constraints without their port driving cells, so that the
fast view keeps the fast clock-to-output and no assumed driver is counted into
an input arc. The model is written without derates on its output arcs, so the
hand-off scales them by the same 5% that holds for the rest of the block. The
views thus carry the block's own derates, and the block's cell needs none at
the chip. ``checks/liberty_vs_flat`` then times the layout flat with the same
parasitics and constraints, one corner at a time, and compares setup and hold
of every input and the delay of every output of the hit link, the candidate
port and the AHB port with the view. It fails on any difference over 20 ps.

.. list-table:: Largest difference between the Liberty views and flat timing, run 16
   :header-rows: 1

   * - Corner
     - ``merbabu_tf``
     - ``merbabu_tf_strip``
   * - ``slow_1p08V_125C``
     - +12.5 ps, AHB setup at ``ahb_haddr[0]``
     - +9.7 ps, AHB setup at ``ahb_haddr[0]``
   * - ``typ_1p20V_25C``
     - +9.9 ps, AHB setup at ``ahb_haddr[0]``
     - +8.0 ps, AHB setup at ``ahb_haddr[0]``
   * - ``fast_1p32V_m40C``
     - +6.1 ps, AHB setup at ``ahb_haddr[0]``
     - +4.9 ps, AHB setup at ``ahb_haddr[0]``

A positive difference means a larger check or a later output in the view. The
check passed at every corner on both levels. The largest difference in the hit
link was 1.6 ps and in the candidate port 6.3 ps. On run 5's base, views
written without the derating of the output arcs failed the same check at the
slow corner, with outputs up to 192 ps early for setup and 195 ps late for
hold.

Outline
-------

.. list-table:: Outlines, from the final DEFs of run 16
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Area (mm2)
     - Width to height
   * - ``merbabu_tf``
     - 2,687.52
     - 1,791.72
     - 4.815
     - 1.50
   * - ``merbabu_tf_strip``
     - 2,687.52
     - 1,682.10
     - 4.521
     - 1.60

The origin is the south-west corner in both levels. The revision cedes a strip
of 109.62 um along the north edge, 6% of the base height rounded up to whole
rows, to the readout-link formatter. Its south, west and east edges lie where
the base's do, and its north edge lies 109.62 um lower.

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

.. list-table:: Signal pins of both levels, from the pin tables of run 16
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
     - 779.52
   * - west
     - ``hit_data[47:0]``
     - input
     - Metal3
     - 0.72 x 0.20
     - 900.48 (bit 0) to 782.04 (bit 47), step -2.52
   * - west
     - ``hit_valid``
     - input
     - Metal3
     - 0.72 x 0.20
     - 903.00
   * - east
     - ``cand_data[63:0]``
     - output
     - Metal3
     - 0.72 x 0.20
     - 919.38 (bit 0) to 760.62 (bit 63), step -2.52
   * - east
     - ``cand_valid``
     - output
     - Metal3
     - 0.72 x 0.20
     - 921.90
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
x. The north pins' centres lie at y = 1791.36 um in the base and 1681.74 um in
the revision. Every other coordinate is the same in both levels.

.. pin table ends

Clocks
------

``clk`` (150 MHz) and ``hclk`` (75 MHz) are asynchronous to each other, and
each enters the block's tree at its own pin on the south edge. The port
budgets below count from the mean clock arrival at the block's flip-flops, so
your tree must bring the sorter's, the formatter's and the AHB fabric's
registers to the same arrival as that mean. The table gives the insertion
delay from the pin without derates. Most SRAM clock pins are tapped ahead of
the flip-flops that they serve, to give the memories their read time (see the
specification, section Clocks, resets and test). The Liberty views carry the
least and the largest insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` of each clock pin, for a tree builder that reads them.

.. list-table:: Clock insertion delay in ns, from the hand-off of run 16
   :header-rows: 1

   * - Level
     - Corner
     - ``clk`` flip-flops, mean
     - ``clk`` flip-flops, least to largest (skew)
     - ``clk`` SRAM pins, least to largest
     - ``hclk`` flip-flops, mean (skew)
   * - ``merbabu_tf``
     - slow
     - 2.476
     - 2.326 to 2.702 (0.376)
     - 1.795 to 2.383
     - 0.711 (0.005)
   * - ``merbabu_tf``
     - typical
     - 1.603
     - 1.487 to 1.793 (0.305)
     - 1.176 to 1.566
     - 0.475 (0.004)
   * - ``merbabu_tf``
     - fast
     - 1.106
     - 1.011 to 1.263 (0.252)
     - 0.819 to 1.093
     - 0.341 (0.003)
   * - ``merbabu_tf_strip``
     - slow
     - 2.380
     - 2.231 to 2.701 (0.470)
     - 1.699 to 2.209
     - 0.694 (0.009)
   * - ``merbabu_tf_strip``
     - typical
     - 1.561
     - 1.462 to 1.835 (0.372)
     - 1.131 to 1.444
     - 0.459 (0.007)
   * - ``merbabu_tf_strip``
     - fast
     - 1.089
     - 1.019 to 1.315 (0.296)
     - 0.798 to 1.006
     - 0.328 (0.006)

The registers on port paths lie closer to the mean than the whole tree does.
Sign-off held them within 0.16 ns of the mean in the base and 0.12 ns in the
revision, at the slow corner, against a limit of 0.5 ns.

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

Port budgets
------------

The block was closed against these budgets in both modes, at every corner,
with 5% derates early and late and the clock uncertainties of the
specification. A budget is the part of the period that the neighbour's side of
the path may take, counted from the mean clock arrival at the block's
flip-flops. Every minimum is 0 ns, so an input must not change before the mean
clock arrival, and a neighbour that takes an output must need no hold time
beyond it.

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
pitch below, so a strap of the other net lies half a pitch away. Near the east
edge, short pieces of 145 to 148 um (two of each net in the base, two of
``VDD`` in the revision) are joined to the grid inside the block and need no
TopMetal2 of yours.

.. list-table:: Full-height TopMetal1 supply straps, from the pin tables of run 16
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
     - 14
     - 60.24 to 2,668.56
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

.. list-table:: Supply current and static drop at the workload, sign-off of run 16
   :header-rows: 1

   * - Level
     - Power, typical corner
     - Current at 1.2 V
     - Worst drop ``VDD``
     - Worst drop ``VSS``
   * - ``merbabu_tf``
     - 67.9 mW
     - 56.5 mA
     - 3.14 mV (0.26%)
     - 1.85 mV (0.15%)
   * - ``merbabu_tf_strip``
     - 67.8 mW
     - 56.5 mA
     - 2.15 mV (0.18%)
     - 2.06 mV (0.17%)

The power is that of the workload test of the testbench, in functional mode at
the typical corner, with activity from a run without cell delays. The drop
takes ideal supplies over the whole length of every TopMetal1 pin, which
stands for a dense TopMetal2 grid. With the feed at the north and south edges
only, the derivation gives about 35 mV (3%) at an assumed 300 mW, more than four
times the measured power. The chip's own drop comes on top of the block's.

Test
----

Every flip-flop of the block is in one of 16 scan chains, which run from
``scan_in[i]`` to ``scan_out[i]`` on the south edge. Both levels have the same
chains by clock and length, but each level orders its flip-flops by its own
placement, so test patterns must be made from the level that you place. Its
``LEVEL_scan_chains.txt`` lists every chain with its first and last flip-flop.

.. list-table:: Scan chains of both levels, from the hand-off of run 16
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
is open. The SRAMs have no BIST connection and are not in any chain. What the
pins do in each mode is given in the section Test of the Merbabu-TF interface
document.

Estimates and open checks
-------------------------

Both levels were signed off in run 16. The sign-off report of each level
(``reports/signoff.json`` in its hand-off) gives the verdict PASS, with 29
checks passed and none failed. The other five checks (frozen, rebuilt, levels,
faults and record) do not apply to this block. The project's own checks passed
on both final layouts as well: utilization 59.53% (base) and 65.19% (revision),
nothing on TopMetal2, 16 of 16 chains shift, and each final netlist was proved
equal to the RTL.

These figures rest on an estimate or on a single corner:

- The strap pitch and its 35 mV for a feed at the block's edges come from the
  estimate of the grid script at an assumed 300 mW, not from an analysis.
- The drop figures assume ideal supplies over the whole TopMetal1 pins.
- Power and the clock-pin slew of the registers are judged at the typical
  corner only, and the power leaves out glitches.
- The SRAMs are timed by the kit's Liberty views of the macros.
- The Liberty views are abstracts. They were checked against flat timing only
  at the ports of the hit link, the candidate port and the AHB port, at zero
  input slew and at the loads above, and they leave out path exceptions that
  name a ``-through`` or ``-to`` point.

Note these two limits of the views and of sign-off:

- The memories' clock pins are slower than the registers'. In run 15's
  revision they reach 256 ps (slow), 192 ps (typical) and 154 ps (fast), above
  the 150 ps that sign-off holds the registers' clock pins to at the typical
  corner. The clock report of run 16, without derates, gives the same figures
  for the revision and 319, 247 and 200 ps for the base. Sign-off's
  clock-slew check covers register clock pins only, and the memories' pins
  pass the limits of the macros' Liberty views, which sign-off's electrical
  check holds at every corner.
- The Liberty views are of the func mode only. There is no view of the shift
  mode.

These were not checked:

- Scan capture (``test_mode`` 1, ``scan_en`` 0) has no timing mode in
  sign-off.
- The resets and scan ports are not in the Liberty check.
- The drop and electromigration with your TopMetal2 grid and bumps, and
  crosstalk from wires over the block, were not analysed.
- The block carries no metal fill. Its TopMetal1 covers about 5% of its area,
  against the kit's global minimum of 25%, and density is left to the chip.
