Merbabu-TF integration notes
============================

These notes are for the chip team that places Merbabu-TF. The block is a flat
hard macro in IHP SG13G2 with signal routing on Metal1 to Metal5 and its power
grid on Metal5 and TopMetal1. TopMetal2 is left to the chip. Two versions are
delivered: ``merbabu_tf`` (base) and ``merbabu_tf_strip`` (revision), which
differ only in the height of the outline and the grid and placement inside it.

Hand-off views
--------------

``make handoff LEVEL=merbabu_tf`` (or ``LEVEL=merbabu_tf_strip``) writes into
``build/LEVEL/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``LEVEL.gds``
   * - Abstract
     - ``LEVEL.lef``
   * - Timing, one file for each corner
     - ``LEVEL_slow_1p08V_125C.lib``, ``LEVEL_typ_1p20V_25C.lib``,
       ``LEVEL_fast_1p32V_m40C.lib``
   * - Netlist
     - ``LEVEL.v``
   * - Parasitics, one file for each corner
     - ``LEVEL_CORNER.spef``
   * - Constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
   * - Pin placement
     - ``LEVEL_pins.csv``
   * - Timing and IR reports
     - ``reports/``

Each timing view is written in a session with only its own corner loaded, from
constraints without the port driving cells, so that the fast view keeps the
fast clock-to-output.

Pins
----

Pins sit on the edges by interface: the hit link at mid-height on the west
edge, the candidate port on the east edge, the AHB-Lite port at the west end
of the north edge, and clocks, resets and scan at the west end of the south
edge. West, east and south pins have exactly the same coordinates in both
versions and stay below the revision's north edge. North pins keep their order
and horizontal positions; in the revision they move down with the north edge.
``checks/pin_compare`` shows the comparison.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement at the boundary
   * - ``clk``
     - 150 MHz; the block's tree starts at the pin
   * - ``hclk``
     - 75 MHz, asynchronous to ``clk``; the same clock as the AHB fabric
   * - ``rst_n``
     - asynchronous assertion, at least 5 ``hclk`` cycles low with both clocks
       running; released inside the block through its own synchronizer
   * - ``hresetn``
     - released in step with ``hclk`` by the fabric, at least 4 ``hclk``
       cycles low with ``clk`` running; its release is timed as an input on
       ``hclk``
   * - ``test_mode``, ``scan_en``
     - static in functional use (0); 1 while shifting at 25 MHz

Interface timing
----------------

The block meets these budgets at the slow corner, counted from the mean clock
arrival at its registers, with 5% on-chip variation. The chip must keep its
own side within the remainder of the period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load assumed
     - Driver assumed
   * - ``hit_valid``, ``hit_data``
     - ``clk``
     - 3.0 ns
     -
     - 
     - ``sg13g2_buf_2``
   * - ``hit_ready``
     - ``clk``
     -
     - 3.0 ns
     - 20 fF
     -
   * - ``cand_valid``, ``cand_data``
     - ``clk``
     -
     - 3.3 ns
     - 50 fF
     -
   * - ``ahb_*`` inputs
     - ``hclk``
     - 7.3 ns
     -
     -
     - ``sg13g2_buf_2``
   * - ``ahb_*`` outputs
     - ``hclk``
     -
     - 6.7 ns
     - 30 fF
     -

Every output comes straight from a flip-flop, and every input meets a buffer
first.

Power
-----

The block's ``VDD`` and ``VSS`` pins are its TopMetal1 straps, 5 um wide,
which run north to south over the whole block at a pitch of about 196 um for
each net. Land the chip's TopMetal2 straps across them. The strap pitch was
derived so that the drop stays within the block's 3% per rail even if
TopMetal2 fed each strap only at its north and south ends (2.95% estimated at
300 mW). Sign-off feeds the grid over the whole length of the TopMetal1 pins,
which stands for a dense TopMetal2 grid, and reads a far smaller drop; the
README gives the figure. The chip's own drop comes on top of the block's.
Draw nothing on Metal1 to TopMetal1 over the block.

Test
----

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``, 15 on ``clk``
and chain 15 on ``hclk``. Hold ``scan_en`` and ``test_mode`` at 1 while
shifting; both clocks run at 25 MHz. The SRAMs are disabled while ``scan_en``
is high and carry no BIST connection (their BIST inputs are tied low).
