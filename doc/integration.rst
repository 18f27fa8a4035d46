Merbabu-TF integration guide
============================

Merbabu-TF is delivered to the chip as a flat hard macro in IHP SG13G2. Its
signals are routed on Metal1 to Metal5, its supply grid ends in TopMetal1
straps that are its supply pins, and it draws nothing on TopMetal2, which is
yours. It comes in two floorplans with the same function and ports. The base
``merbabu_tf`` is the one to place unless the chip needs the north strip, in
which case you place the revision ``merbabu_tf_strip``. Both sets of views name
the cell ``merbabu_tf``, so a chip reads the views of one level only.

This guide describes release 1.5. It adds one register, ``EDGE_VETO`` at
0x0034, made as a metal-only ECO on the spare cells of release 1.4's
layouts: the levels ``merbabu_tf_eco2`` and ``merbabu_tf_strip_eco2`` are
release 1.4's ``merbabu_tf`` and ``merbabu_tf_strip`` with only Metal1 to
Metal5 and Via1 to Via4 changed. What changes against release 1.4 is given
first, below the hand-off views. Figures of release 1.5 come from run 61,
the release build made with ``make signoff`` from a clean checkout of commit
``1f70430``, and from the hand-offs of its ECO levels. Figures of release 1.4
come from run 59 (commit ``c280d7b``), of release 1.3 from run 56 (commit
``f399a1d``), of release 1.2 from run 51 (commit ``efd5a93``) and of release
1.1 from run 44 (commit ``a984f6e``), unless the text names another run.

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
   * - Spare cells: group, kind, zone, group centre, cell, master, place and
       the tie net of each input
     - ``LEVEL_spares.tsv``
   * - Spare cells that an ECO level uses, with the RTL cell each builds and
       every pin's net
     - ``LEVEL_spares_used.tsv`` (ECO levels)
   * - The mask layers that differ from the start level's, with shapes and
       area
     - ``LEVEL_masks.txt`` (ECO levels)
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
bypass, so for a rising ``rst_n`` at the slow corner its shift view gives a
setup to ``clk`` of 3.44 to 4.42 ns (base) and 4.11 to 5.22 ns (revision) over
the slews of its table, against -1.65 to -0.67 ns and -0.74 to +0.36 ns in the
functional views. Every other table of the shift views lies within 0.5 ps of
the functional one, except the minimum period of ``clk`` in the base at the
typical corner, which is 24 ps shorter in the shift view.

``checks/liberty_vs_flat`` then times the layout flat with the same parasitics
and constraints, one mode and one corner at a time, and compares setup and
hold of every input and the delay of every output of the hit link, the
candidate port, the AHB port and the scan ports with the view. It fails on a
missing view, on an arc of a kind that it does not read, on a view arc without
a flat path or a flat path without a view arc, and on any difference over
20 ps.

.. list-table:: Largest difference between the Liberty views and flat timing, run 51
   :header-rows: 1

   * - Corner
     - ``merbabu_tf``, both modes
     - ``merbabu_tf_strip``, both modes
   * - ``slow_1p08V_125C``
     - +11.1 ps, AHB setup at ``ahb_hsize[0]``
     - +9.5 ps, AHB setup at ``ahb_hsize[0]``
   * - ``typ_1p20V_25C``
     - +8.9 ps, AHB setup at ``ahb_hsize[0]``
     - +7.7 ps, AHB setup at ``ahb_hsize[0]``
   * - ``fast_1p32V_m40C``
     - +5.6 ps, AHB setup at ``ahb_hsize[0]``
     - +4.8 ps, AHB setup at ``ahb_hsize[0]``

A positive difference means a larger check or a later output in the view. The
check passed in both modes at every corner on both levels, and the shift views
gave the same largest difference as the functional ones. The largest difference
in the hit link was 2.0 ps, in the candidate port 4.7 ps and at the scan ports
3.9 ps. On run 5's base, views written without the derating of the output arcs
failed the same check at the slow corner, with outputs up to 192 ps early for
setup and 195 ps late for hold.

Changes from release 1.4
------------------------

Release 1.5 adds one register, ``EDGE_VETO`` at 0x0034 (interface
document, sections "Edge-column veto" and "Register map"). The chip's four
engines share their boundary columns; set the same bit on every engine so
that each shared column is dropped on exactly one of them. Everything that
you wire or time against stays release 1.4's: the ports, the outline (459
rows), every pin (the project's pin comparison found each ECO level's pins
identical to its start's, shapes, layers, places and order), the port
budgets and the modes. The ECO levels keep every cell, place and base layer
of release 1.4's levels, and sign-off's frozen check passed on both with 0
cells added, removed, moved or resized. Place ``merbabu_tf_eco2`` where you
placed ``merbabu_tf``, or ``merbabu_tf_strip_eco2`` for ``merbabu_tf_strip``;
both sets of views still name the cell ``merbabu_tf``. You rebuild them with
``make handoff LEVEL=merbabu_tf_eco2`` (or ``LEVEL=merbabu_tf_strip_eco2``).

What changes for you:

- Masks: only Metal1 to Metal5 and Via1 to Via4 differ from release 1.4's
  GDS (``LEVEL_masks.txt``, from ``checks/mask_compare``). Every other layer,
  TopMetal1 and TopMetal2 included, and every cell instance are identical,
  so the base masks of release 1.4 stay valid.

  .. list-table:: Layers that differ, run 61
     :header-rows: 1

     * - Layer
       - ``merbabu_tf_eco2``: shapes, XOR area
       - ``merbabu_tf_strip_eco2``: shapes, XOR area
     * - Metal1 (8/0)
       - +91, 2.4 um2
       - +108, 7.5 um2
     * - Via1 (19/0)
       - +26, 5.5 um2
       - +40, 5.7 um2
     * - Metal2 (10/0)
       - +152, 210.3 um2
       - +217, 226.2 um2
     * - Via2 (29/0)
       - +119, 15.9 um2
       - +156, 17.5 um2
     * - Metal3 (30/0)
       - +737, 1,083.7 um2
       - +846, 1,274.0 um2
     * - Via3 (49/0)
       - +266, 12.7 um2
       - +273, 13.0 um2
     * - Metal4 (50/0)
       - +568, 1,215.5 um2
       - +671, 1,055.7 um2
     * - Via4 (66/0)
       - +56, 6.9 um2
       - +118, 7.0 um2
     * - Metal5 (67/0)
       - +104, 1,557.8 um2
       - +209, 1,459.6 um2

- Timing views: the arcs at the ports are release 1.4's to within the
  Liberty check's resolution; the ECO touched no path to or from a port.
- Clock: the tree is release 1.4's. The word's two flip-flops arrive one
  gate delay after their leaf's registers (2.454 ns on the base and 2.346
  ns on the revision at the slow corner); the mean insertion moves by 1 ps.
- Test: the word's two flip-flops are on ``clk`` chain 3 of the base and
  chain 5 of the revision, which are two flip-flops longer
  (``LEVEL_scan_chains.txt``). Make the patterns from the new chain tables.
- Spare cells: ``LEVEL_spares.tsv`` lists the spares that stay unused
  (1,094 on the base, 975 on the revision, every group still present);
  ``LEVEL_spares_used.tsv`` lists the 38 and 42 that the ECO uses, with the
  RTL cell that each builds and every pin's net. The register group is
  whole.

.. list-table:: Clocks, power, views and verdicts, runs 59 and 61
   :header-rows: 1

   * - Figure
     - Level
     - Release 1.4
     - Release 1.5
   * - Mean ``clk`` register insertion, slow / typical / fast (ns)
     - base
     - 2.130 / 1.364 / 0.938
     - 2.130 / 1.364 / 0.938
   * - Mean ``clk`` register insertion, slow / typical / fast (ns)
     - revision
     - 2.093 / 1.336 / 0.916
     - 2.093 / 1.337 / 0.917
   * - Mean ``hclk`` register insertion, slow / typical / fast (ns)
     - base, revision
     - 0.725 / 0.469 / 0.327, 0.731 / 0.480 / 0.339
     - 0.725 / 0.469 / 0.327, 0.731 / 0.480 / 0.339
   * - ``clk`` register skew, slow (ns)
     - base, revision
     - 0.447, 0.393
     - 0.447, 0.393
   * - Worst slew at any pin of the clock network, slow (ps)
     - base, revision
     - 144.9, 143.9
     - 144.9, 143.9
   * - Power, typical corner, workload, mask 0, veto 0 (mW)
     - base, revision
     - 30.93, 29.48
     - 30.94, 29.49
   * - of which clock network (mW)
     - base, revision
     - 18.28, 16.83
     - 18.28, 16.84
   * - Largest difference of the Liberty views from flat timing, slow (ps)
     - base, revision
     - 13.7, 11.2
     - 13.7, 11.2
   * - Sign-off verdict
     - base, revision
     - PASS, PASS
     - PASS, PASS (frozen passed)

The insertion delays come from the hand-offs (without the constraints'
derates), the skew from ``checks/clock_report``, the power and the verdicts
from sign-off, the slews from ``checks/clock_slew`` and the Liberty
differences from the hand-offs' checks, each on the final layouts and
sign-off parasitics of its run. The Liberty views of both modes passed the
check against flat timing at every corner on both ECO levels.

Changes from release 1.3
------------------------

Release 1.4 is a new implementation of both levels from RTL that holds the
lane mask. Everything that you wire or time against stays release 1.3's:
the ports, their function, the register map with ``LANE_MASK`` at 0x0030,
the port budgets, the modes, the outline (459 rows) and every pin. The
project's pin comparison found the west, east and south pins of the two
levels identical (251 pins, 0 differences), and the frozen pin positions of
release 1.2 are kept by the floorplan. The views' file names return to the
levels' own names (``merbabu_tf``, ``merbabu_tf_strip``), and the cell of
both sets of views is still ``merbabu_tf``.

What changes for you:

- Timing views and clock: every cell is placed anew, so the views' arcs and
  the block's clock insertion differ from release 1.3's by the amounts in
  the table below. Check the balance of your tree against the new insertion
  delays before you take the views.
- Test: the chains keep their ports and count, and every functional
  flip-flop is on one of them; their lengths follow the new stitch (1,129
  or 1,130 flip-flops on each ``clk`` chain, 90 on the ``hclk`` chain). Make the
  patterns from the new chain tables.
- Spare cells: 47 groups on the base and 42 on the revision, listed in
  ``LEVEL_spares.tsv`` with each group's kind, zone and centre, each cell's
  master and place and the tie net of each input. Every input is tied low
  in its group, every output is open, and each group's clock gate hangs on
  its region's clock tree with its enable tied low. A later release can
  rewire them in the metal layers; the specification's section "Spare
  cells" says what they can serve.

.. list-table:: Clocks, power, views and verdicts, runs 56 and 59
   :header-rows: 1

   * - Figure
     - Level
     - Release 1.3
     - Release 1.4
   * - Mean ``clk`` register insertion, slow / typical / fast (ns)
     - ``merbabu_tf``
     - 2.158 / 1.378 / 0.946
     - 2.130 / 1.364 / 0.938
   * - Mean ``clk`` register insertion, slow / typical / fast (ns)
     - ``merbabu_tf_strip``
     - 2.076 / 1.332 / 0.917
     - 2.093 / 1.336 / 0.916
   * - Mean ``hclk`` register insertion, slow / typical / fast (ns)
     - ``merbabu_tf``
     - 0.833 / 0.556 / 0.395
     - 0.725 / 0.469 / 0.327
   * - Mean ``hclk`` register insertion, slow / typical / fast (ns)
     - ``merbabu_tf_strip``
     - 0.820 / 0.547 / 0.386
     - 0.731 / 0.480 / 0.339
   * - ``clk`` register skew, slow (ns)
     - base, revision
     - 0.424, 0.469
     - 0.447, 0.393
   * - Worst slew at any pin of the clock network, slow (ps)
     - base, revision
     - 149.4, 148.9
     - 144.9, 143.9
   * - Power, typical corner, workload, mask 0 (mW)
     - base, revision
     - 29.23, 29.46
     - 30.93, 29.48
   * - of which clock network (mW)
     - base, revision
     - 16.70, 16.89
     - 18.28, 16.83
   * - Worst static drop ``VDD`` / ``VSS`` (mV)
     - base, revision
     - 1.22 / 1.37, 1.62 / 1.75
     - 1.02 / 1.39, 1.78 / 1.46
   * - Largest difference of the Liberty views from flat timing, slow (ps)
     - base, revision
     - 11.1, 9.5
     - 13.7, 11.2
   * - Sign-off verdict
     - base, revision
     - PASS, PASS (frozen passed)
     - PASS, PASS

The insertion delays come from the hand-offs (without the constraints'
derates, spare flip-flops left out), the skew from ``checks/clock_report``,
the power and the verdicts from sign-off, the slews from
``checks/clock_slew`` and the Liberty differences from the hand-offs'
checks, each on the final layouts and sign-off parasitics of its run. The
mean arrival of ``clk`` moves by 28 ps (base) and 17 ps (revision) at the
slow corner, and that of ``hclk`` by about 0.1 ns, earlier, since the
register file's registers now sit in a new placement. The Liberty views of
both modes passed the check against flat timing at every corner on both
levels.

Changes from release 1.2
------------------------

Release 1.3 adds one register, ``LANE_MASK`` at 0x0030, with the rules of the
interface document's section Lane mask. Everything else that you wire or time
against is release 1.2's: the ports, their function with ``LANE_MASK`` = 0, the
port budgets, the modes, the outline and every pin (sign-off's frozen check
of run 56 found 0 changes to ports, pins, pin order and outline against
release 1.2's final layouts, and the project's pin comparison found the west,
east and south pins of the two ECO levels identical). The change was made as
an ECO on release 1.2's routed layouts: every start cell kept its place
(0 moved, 0 removed), 349 cells were added to the base and 358 to the
revision, and the routers took up
808 and 993 nets again (sign-off's frozen figures). The cell of both sets of
views is still ``merbabu_tf``; only the file names carry the level's name
(``merbabu_tf_eco1``, ``merbabu_tf_strip_eco1``).

What changes for you:

- Software: ``LANE_MASK`` reads 0 after reset, and a write while the engine
  runs, is busy or holds an event ends with ERROR and changes nothing. In
  release 1.2 the address was unmapped and every access to it ended with
  ERROR.
- Test: the mask word's 16 flip-flops are spliced into chain 4 of each
  level, which grows from 1,128 to 1,144 flip-flops; the other chains are
  unchanged. Make the patterns from the new chain tables.
- Timing views: the views are written from the ECO layouts; their arcs
  differ from release 1.2's by the amounts in the table below.

.. list-table:: Clocks, power, views and verdicts, runs 51 and 56
   :header-rows: 1

   * - Figure
     - Level
     - Release 1.2
     - Release 1.3
   * - Mean ``clk`` register insertion, slow / typical / fast (ns)
     - ``merbabu_tf``
     - 2.157 / 1.378 / 0.946
     - 2.158 / 1.378 / 0.946
   * - Mean ``clk`` register insertion, slow / typical / fast (ns)
     - ``merbabu_tf_strip``
     - 2.075 / 1.331 / 0.917
     - 2.076 / 1.332 / 0.917
   * - Mean ``hclk`` register insertion, slow / typical / fast (ns)
     - ``merbabu_tf``
     - 0.829 / 0.554 / 0.394
     - 0.833 / 0.556 / 0.395
   * - Mean ``hclk`` register insertion, slow / typical / fast (ns)
     - ``merbabu_tf_strip``
     - 0.820 / 0.546 / 0.386
     - 0.820 / 0.547 / 0.386
   * - ``clk`` register skew, slow (ns)
     - base, revision
     - 0.425, 0.458
     - 0.425, 0.469
   * - Port registers' largest distance from the mean, slow (ns)
     - base, revision
     - 0.13, 0.18
     - 0.13, 0.18
   * - Worst slew at any pin of the clock network, slow (ps)
     - base, revision
     - 147.4, 148.9
     - 149.4, 148.9
   * - Power, typical corner, workload, mask 0 (mW)
     - base, revision
     - 29.20, 29.43
     - 29.23, 29.46
   * - of which clock network (mW)
     - base, revision
     - 16.68, 16.87
     - 16.70, 16.89
   * - Worst static drop ``VDD`` / ``VSS`` (mV)
     - base, revision
     - 1.22 / 1.37, 1.62 / 1.75
     - 1.22 / 1.37, 1.62 / 1.75
   * - Largest difference of the Liberty views from flat timing, slow (ps)
     - base, revision
     - 11.1, 9.5
     - 11.1, 9.5
   * - Scan chain 4 (flip-flops)
     - both
     - 1,128
     - 1,144
   * - Sign-off verdict
     - base, revision
     - PASS, PASS
     - PASS, PASS (frozen passed)

The insertion delays and the register skew come from the hand-offs, the
power and the verdicts from sign-off, the slews from ``checks/clock_slew``
and the Liberty differences from the hand-offs' checks, each on the final
layouts and sign-off parasitics of its run.

The mean arrival of ``clk`` and ``hclk`` at the block's registers moves by at
most 4 ps at any corner, so a chip tree balanced for release 1.2 needs no
change. The Liberty views of both modes passed the check against flat timing
at every corner on both ECO levels, with the same largest differences as
release 1.2's.

Changes from release 1.1
------------------------

The RTL, the ports, their function, the port budgets, the modes and the number
and length of the scan chains are those of release 1.1. The ``clk`` tree is
new. Its pin has moved along the south edge, and a trunk of buffers carries
the clock from there to one tap for each region of about 700 registers, below
which the layout tool builds that region's tree (see Clocks). Clock gates whose
registers lie in two channels were copied, so the netlist holds 76 gate copies
in the base and 74 in the revision. The outline was sized again from the
routed cell area with the new tree, and the placement, the clock tree and the
routing of both levels were made anew. What changes for you:

.. list-table:: Outline and pins, from the final DEFs and pin tables of runs 44 and 51
   :header-rows: 1

   * - Figure
     - Level
     - Release 1.1
     - Release 1.2
   * - Die (um), area, core rows
     - ``merbabu_tf``
     - 2,653.44 x 1,769.04, 4.694 mm2, 462
     - 2,636.64 x 1,757.70, 4.634 mm2, 459
   * - Die (um), area, core rows
     - ``merbabu_tf_strip``
     - 2,653.44 x 1,659.42, 4.403 mm2, 433
     - 2,636.64 x 1,651.86, 4.355 mm2, 431
   * - North strip that the revision cedes
     - ``merbabu_tf_strip``
     - 109.62 um, 29 rows
     - 105.84 um, 28 rows
   * - West pins, y of ``hit_valid`` to ``hit_ready`` (um)
     - both
     - 891.66 to 768.18
     - 887.88 to 764.40, 3.78 lower
   * - East pins, x, and y of ``cand_valid`` to ``cand_data[63]`` (um)
     - both
     - 2,653.08, 910.56 to 749.28
     - 2,636.28, 906.78 to 745.50, 16.80 west and 3.78 lower
   * - North pins, y (um)
     - ``merbabu_tf``
     - 1,768.68
     - 1,757.34, 11.34 lower, x unchanged
   * - North pins, y (um)
     - ``merbabu_tf_strip``
     - 1,659.06
     - 1,651.50, 7.56 lower, x unchanged
   * - South pin ``clk``, x (um)
     - both
     - 12.00
     - 1,489.92
   * - South pins, x of ``hclk`` to ``scan_out[15]`` (um)
     - both
     - 13.92 to 83.04
     - unchanged
   * - Full-height TopMetal1 straps
     - ``merbabu_tf``
     - 14 ``VSS``, 13 ``VDD``, pitch 196.08 um
     - unchanged in number, pitch and positions
   * - Full-height TopMetal1 straps
     - ``merbabu_tf_strip``
     - 13 ``VSS``, 13 ``VDD``, pitch 200.64 um
     - unchanged in number, pitch and positions
   * - Shorter TopMetal1 pieces
     - both
     - two of each net near the east edge (``VDD`` at x = 2,635.04 um,
       ``VSS`` at x = 2,639.60 um), and in the base two ``VSS`` pieces at
       x = 1,716.20 um
     - none near the east edge, and in the base two ``VSS`` pieces at
       x = 1,707.08 um

.. list-table:: Clocks, power, views and verdicts, runs 44 and 51
   :header-rows: 1

   * - Figure
     - Level
     - Release 1.1
     - Release 1.2
   * - Mean ``clk`` register insertion, slow / typical / fast (ns)
     - ``merbabu_tf``
     - 2.557 / 1.648 / 1.133
     - 2.157 / 1.378 / 0.946
   * - Mean ``clk`` register insertion, slow / typical / fast (ns)
     - ``merbabu_tf_strip``
     - 2.728 / 1.777 / 1.228
     - 2.075 / 1.331 / 0.917
   * - Mean ``hclk`` register insertion, slow / typical / fast (ns)
     - ``merbabu_tf``
     - 0.790 / 0.538 / 0.388
     - 0.829 / 0.554 / 0.394
   * - Mean ``hclk`` register insertion, slow / typical / fast (ns)
     - ``merbabu_tf_strip``
     - 0.716 / 0.475 / 0.340
     - 0.820 / 0.546 / 0.386
   * - ``clk`` register skew, slow (ns)
     - base, revision
     - 0.892, 1.626
     - 0.425, 0.458
   * - Port registers' largest distance from the mean, slow (ns)
     - base, revision
     - 0.40, 0.19
     - 0.13, 0.18
   * - SRAM clock pins ahead of the mean register arrival, slow (ns)
     - base, revision
     - 0.70 to 1.29, 0.68 to 1.52
     - 0.96 to 1.11, 0.85 to 1.16
   * - SRAM clock pins ahead of the mean register arrival, fast (ns)
     - base, revision
     - 0.29 to 0.56, 0.26 to 0.65
     - 0.41 to 0.47, 0.34 to 0.50
   * - Worst SRAM clock-pin slew, slow (ps)
     - base, revision
     - 96.2, 96.2
     - 116.0, 105.2
   * - Worst slew at any pin of the clock network, slow (ps)
     - base, revision
     - 147.5, 153.9 (one pin over the limit of 150)
     - 147.4, 148.9
   * - Power, typical corner, workload (mW)
     - base, revision
     - 27.7, 28.3
     - 29.2, 29.4
   * - of which registers, clock network (mW)
     - base, revision
     - 10.7 and 15.1, 10.7 and 15.7
     - 10.7 and 16.7, 10.7 and 16.9
   * - Worst static drop ``VDD`` / ``VSS`` (mV)
     - base, revision
     - 1.55 / 3.00, 1.44 / 4.79
     - 1.22 / 1.37, 1.62 / 1.75
   * - Largest difference of the Liberty views from flat timing, slow (ps)
     - base, revision
     - 11.9, 10.8
     - 11.1, 9.5
   * - Sign-off verdict
     - base, revision
     - PASS, PASS
     - PASS, PASS

Every signal pin keeps its name, edge, layer and size. The pins of each edge
keep their order and spacing, except ``clk``, which has left the west end of
the south edge. The moves follow from how the pins are placed. The hit and
candidate pins are centred at half the revision's height, which is 7.56 um
(two rows) lower than in release 1.1, so the west and east pins move down by
3.78 um on both levels. The east edge lies 16.80 um further west, because the
die is narrower, and the east pins move with it. The north pins stay at the
same x positions and move down with the north edge, by 11.34 um in the base
and 7.56 um in the revision. ``clk`` now stands below the opening of band F
where the block's trunk starts (see Clocks), and its old place at x = 12.00 um
is empty. The other south pins start from the core's south-west corner, which
has not moved, so they keep their positions exactly. Between the two levels of
release 1.2, the west, east and south pins are identical, and the north pins
have the same order and x positions.

Bring your ``clk`` wire to the new pin, and move your wires to the west, east
and north pins by the amounts in the table. The port budgets count from the
mean clock arrival at the block's registers, and that arrival of ``clk`` is
earlier in release 1.2 at every corner. By the hand-offs' insertion delays it
is earlier by 0.40 ns at the slow corner, 0.27 ns at the typical and 0.19 ns
at the fast one in the base, and by 0.65, 0.45 and 0.31 ns in the revision.
Sign-off, which drives the pin through the buffer that the constraints assume
(see Clocks), finds it earlier by 0.37, 0.25 and 0.18 ns in the base and by
0.63, 0.44 and 0.31 ns in the revision. Your tree must bring the neighbours'
registers to release 1.2's arrival. A tree still balanced for release 1.1
would clock them late by those amounts. An input that a neighbour launches
would then reach the block that much later than the input budgets allow, and
an output of the block could change that much before the neighbour's clock
edge, where the output budgets allow the neighbour no hold time beyond the
mean arrival. The mean ``hclk`` arrival is later than in release 1.1, by 0.04,
0.02 and 0.01 ns in the base and by 0.10, 0.07 and 0.05 ns in the revision at
the slow, typical and fast corners, and your ``hclk`` tree must follow it in
the same way.

The insertion delays, the register skew and how far the SRAM clock pins switch
ahead of the registers come from the hand-offs, and the Liberty differences
from the hand-offs' checks. The port registers' distance from the mean, the
power, the drop and the verdicts come from sign-off. The slews come from
``checks/clock_slew`` on the final layouts and sign-off parasitics, each of
its own run.

Outline
-------

.. list-table:: Outlines, from the final DEFs of run 51
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Area (mm2)
     - Width to height
     - Core rows
   * - ``merbabu_tf``
     - 2,636.64
     - 1,757.70
     - 4.634
     - 1.50
     - 459
   * - ``merbabu_tf_strip``
     - 2,636.64
     - 1,651.86
     - 4.355
     - 1.60
     - 431

The origin is the south-west corner in both levels. The core rows are 3.78 um
high. The revision cedes a strip of 105.84 um (28 rows) along the north edge,
6% of the base height rounded up to whole rows, to the readout-link formatter.
Its south, west and east edges lie where the base's do, and its north edge lies
105.84 um lower.

What the revision changes for you:

- The north edge, and with it the AHB pins, moves down by 105.84 um. The AHB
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
the west end of the north edge, and ``hclk``, the resets and the scan pins at
the west end of the south edge. The ``clk`` pin stands apart on the south
edge, at x = 1,489.92 um below band F (see Clocks). The table is written by
``doc/pin_table.py`` from the pin tables of the two levels' hand-off, and the
script stops if the west, east or south pins of the levels differ or the north
pins move in x.

.. pin table begins

.. list-table:: Signal pins of both levels, from the pin tables of run 51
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
     - 764.40
   * - west
     - ``hit_data[47:0]``
     - input
     - Metal3
     - 0.72 x 0.20
     - 885.36 (bit 0) to 766.92 (bit 47), step -2.52
   * - west
     - ``hit_valid``
     - input
     - Metal3
     - 0.72 x 0.20
     - 887.88
   * - east
     - ``cand_data[63:0]``
     - output
     - Metal3
     - 0.72 x 0.20
     - 904.26 (bit 0) to 745.50 (bit 63), step -2.52
   * - east
     - ``cand_valid``
     - output
     - Metal3
     - 0.72 x 0.20
     - 906.78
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
   * - south
     - ``clk``
     - input
     - Metal2
     - 0.20 x 0.72
     - 1489.92

Positions along the west and east edges are y, along the north and south edges
x. The north pins' centres lie at y = 1757.34 um in the base and 1651.50 um in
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

The ``clk`` pin stands at x = 1,489.92 um on both levels, below the opening of
band F nearest to the corridor on its west side, between the memories of lanes
14 and 15. Inside the block its wire runs north through that opening into
channel 3, where the root buffer of the tree stands. From the root a trunk of
``sg13g2_buf_16`` runs through the ways that no macro band crosses, along
channel 3, up the corridor, along channels 2 and 1 and up the west spine. It
ends at one tap for each region of about 700 registers, 24 regions in the base
and 25 in the revision. Below each tap the layout tool built that region's tree
alone, so no clock net below a tap crosses a band of macros. Regions that the
trunk reaches early have buffers in series ahead of their taps, so that every
region's registers arrive together (see the specification, section Clock
tree).

Most ``clk`` registers are clocked through one of the block's clock gates,
which pass no edge while their registers hold (see the specification, section
Clock gating). A gate whose registers lie in more than one channel has a copy
in each further channel, with the same enable and test enable, so that each
region's tree serves gates of its own. If you prove the block's netlist against the RTL
yourself, merge each copy into its original first, as the project's own proof
does. Every gate and copy is open while ``scan_en`` is high, and a gate in
front of registers with an asynchronous reset, apart from the lanes' and
banks' gates, is also open while ``rst_n`` is low. Each SRAM port is clocked through a gate of its own that takes its clock
from the trunk, its pads or a tap's net, ahead of the registers, so that the
memory's read data arrive earlier in the cycle and its inputs hold. The
memories' clock pins therefore switch before the mean register arrival, by
0.96 to 1.11 ns in the base and 0.85 to 1.16 ns in the revision at the slow
corner, and by 0.41 to 0.47 ns and 0.34 to 0.50 ns at the fast corner.

The ``hclk`` tree is built as in release 1.1, by the tool from its own pin at
x = 13.92 um, and serves the register interface alone.

The Liberty views carry the least and the largest insertion of each clock pin
as ``min_clock_tree_path`` and ``max_clock_tree_path``. For ``clk`` the least
is that of an SRAM clock pin, about 1.1 ns before the mean at the slow corner,
and the largest that of the latest register, 0.24 ns (base) and 0.28 ns
(revision) after it. Balance your tree on the mean in the table rather than on
those attributes.

.. list-table:: Clock insertion delay in ns, from the hand-off of run 51
   :header-rows: 1

   * - Level
     - Corner
     - ``clk`` registers, mean
     - ``clk`` registers, least to largest (skew)
     - ``clk`` SRAM pins, least to largest
     - ``hclk`` registers, mean (skew)
   * - ``merbabu_tf``
     - slow
     - 2.157
     - 1.971 to 2.396 (0.425)
     - 1.051 to 1.193
     - 0.829 (0.030)
   * - ``merbabu_tf``
     - typical
     - 1.378
     - 1.272 to 1.547 (0.275)
     - 0.683 to 0.771
     - 0.554 (0.019)
   * - ``merbabu_tf``
     - fast
     - 0.946
     - 0.878 to 1.068 (0.189)
     - 0.480 to 0.540
     - 0.394 (0.012)
   * - ``merbabu_tf_strip``
     - slow
     - 2.075
     - 1.896 to 2.354 (0.458)
     - 0.911 to 1.228
     - 0.820 (0.016)
   * - ``merbabu_tf_strip``
     - typical
     - 1.331
     - 1.205 to 1.526 (0.321)
     - 0.595 to 0.812
     - 0.546 (0.007)
   * - ``merbabu_tf_strip``
     - fast
     - 0.917
     - 0.817 to 1.070 (0.253)
     - 0.421 to 0.573
     - 0.386 (0.003)

The hand-off times the clock pins from an ideal edge. Sign-off, whose mean
arrival is the reference of the port budgets, drives them through the
``sg13g2_buf_4`` that the constraints assume and finds the ``clk`` mean
0.03 to 0.11 ns later (2.267 ns in the base and 2.184 ns in the revision at
the slow corner). The shift mode's clock reports of the hand-off are
identical to the functional ones.

The 115 registers on the functional ports lie closer to the mean than the
whole tree does, within 0.10 ns in the base and 0.14 ns in the revision at the
slow corner, by the project's clock report. Sign-off also counts the registers
at the ends of the scan chains as port registers and holds all 145 of them
within 0.5 ns of the mean. Both levels passed, the base with 0.13 ns at
``g_pair[0].u_table.g_entry[22].weight[2]`` and the revision with 0.18 ns at
``u_intake.g_fifo[2].entry[40]``, two registers that end a scan chain.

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
beyond it. The budgets have not changed since release 1.0, but the mean
arrival that they count from has (see Changes from release 1.1).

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
pitch below, so a strap of the other net lies half a pitch away. The base also
has two shorter ``VSS`` pieces of the same pins, 5.0 um wide and 137.34 um
long at x = 1,707.08 um, which are joined to the grid inside the block and
need no TopMetal2 of yours. The revision has no shorter pieces.

.. list-table:: Full-height TopMetal1 supply straps, from the pin tables of run 51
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

.. list-table:: Supply current and static drop at the workload, sign-off of run 51
   :header-rows: 1

   * - Level
     - Power, typical corner
     - Current at 1.2 V
     - Worst drop ``VDD``
     - Worst drop ``VSS``
   * - ``merbabu_tf``
     - 29.2 mW
     - 24.3 mA
     - 1.22 mV (0.10%)
     - 1.37 mV (0.11%)
   * - ``merbabu_tf_strip``
     - 29.4 mW
     - 24.5 mA
     - 1.62 mV (0.13%)
     - 1.75 mV (0.15%)

The power is that of the workload test of the testbench, in functional mode at
the typical corner, with activity from a run without cell delays. The registers
take 10.7 mW and the clock network 16.7 mW (base) and 16.9 mW (revision),
against 15.1 mW and 15.7 mW in release 1.1, so the new tree costs about
1.5 mW (base) and 1.2 mW (revision) more. The drop takes ideal supplies
over the whole length of every TopMetal1 pin, which stands for a dense
TopMetal2 grid. With the feed at the north and south edges only, the derivation
gives about 35 mV (3%) at an assumed 300 mW, more than ten times the
measured power. The chip's own drop comes on top of the block's.

Test
----

Every flip-flop of the block is in one of 16 scan chains, which run from
``scan_in[i]`` to ``scan_out[i]`` on the south edge. Both levels have the same
chains by clock and length, but each level orders its flip-flops by its own
placement, so test patterns must be made from the level that you place. Its
``LEVEL_scan_chains.txt`` lists every chain with its first and last flip-flop.
The flip-flops of each clock gate lie together in the chains, and those of a
gate's copy form a group of their own.

.. list-table:: Scan chains of both levels, from the hand-off of run 51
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

Both levels went through sign-off in run 51 and were signed off. Each verdict
is PASS, with 29 checks passed and none failed, the lock of limits among them.
The other five checks (frozen, rebuilt, levels, faults and record) do not
apply to this block, and ``signoff run --release`` on each level of that build
gave PASS with 30 checks passed. The project's own checks passed on both final
layouts:

.. list-table:: The project's checks on the final layouts of run 51
   :header-rows: 1

   * - Check
     - ``merbabu_tf``
     - ``merbabu_tf_strip``
   * - Utilization
     - 59.78%
     - 65.99%
   * - Accumulate path within one cycle
     - 256 of 256 write-data pins
     - 256 of 256 write-data pins
   * - SRAM delay pins tied high
     - 32 of 32
     - 32 of 32
   * - Shapes on TopMetal2
     - none
     - none
   * - Scan chains that shift
     - 16 of 16
     - 16 of 16
   * - Reset simulation of the final netlist
     - 276 checks passed
     - 276 checks passed
   * - Gate copies against their originals
     - passed
     - passed
   * - Final netlist against the RTL
     - proved equal
     - proved equal
   * - Layout's last slacks against sign-off's
     - agreed
     - agreed
   * - Read paths of the memories, worst setup slack at the slow corner
     - +1.335 ns
     - +1.066 ns
   * - Clock nets below a tap that cross a band
     - none
     - none
   * - Slew at every pin of the clock network, 3 corners, 2 modes
     - none over 150 ps
     - none over 150 ps

The pins of the two levels compared equal (251 pins, no difference).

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

- The ``clk`` registers spread over 0.425 ns (base) and 0.458 ns (revision)
  at the slow corner. The budgets count from the mean, and sign-off timed
  every port path from the real arrival of its register, so the ports meet
  their budgets.
- The constraints limit the slew at every pin of the clock network to 150 ps.
  Sign-off's slew check, which reads the registers' clock pins at the typical
  corner, found none over it. The project's check of every pin of the clock
  network found none over it on either level. The worst is 147.4 ps (base)
  and 148.9 ps (revision) at the slow corner, both at the input of a tree
  buffer, and the SRAM clock pins reach 116.0 ps and 105.2 ps.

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
