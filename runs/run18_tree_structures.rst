Run 18: clock tree structures on release 1.0's placement
========================================================

Release 1.0's tree is 13 to 15 buffers deep, and its registers arrive at
2.53 ns on average at the slow corner. Before the RTL changed, several
structures were built on release 1.0's base placement (run 17), each in a
session of its own from ``place.odb``, and measured on the placement
estimate: the mean, least and largest arrival at the 16,920 ``clk``
registers, the tree buffers, and the worst slew at the gates' outputs and
at the tree buffers. The estimate read 0.09 ns under sign-off's mean on run
16 (2.44 against 2.53 ns), so only the differences count.

.. list-table::
   :header-rows: 1

   * - Structure
     - Mean (min, max) ns
     - Buffers
     - Worst slew, gate / buffer (ps)
   * - Release 1.0: buffers 4, 8 and 16, pin at the south-west corner,
       leaves within 60 um
     - 2.44 (2.38, 2.52)
     - 3,911
     - 135 / 133
   * - The same, buffers at most 600 um apart
     - 2.68 (2.62, 2.75)
     - 3,946
     - 141 / 118
   * - The same, gates copied where equivalence can prove them
     - 2.44 (unchanged)
     - 3,911
     - 135 / 133
   * - Inverters 4, 8 and 16 only
     - 2.01 (1.94, 2.15)
     - 4,098
     - 371 / 228
   * - Inverters 8 and 16 only
     - 1.99 (1.91, 2.08)
     - 3,992
     - 398 / 282
   * - Gated subtrees built first, then the rest (buffers)
     - 2.38 (2.31, 2.45)
     - 3,993
     - 137 / 132
   * - Taps for regions of about 420 um in each channel and the spine, the
       tool building each region's tree
     - 3.03 (2.81, 3.20)
     - 4,181
     - 139 / 116
   * - Pin on the west edge at the mouth of channel 2
     - 2.19 (2.13, 2.28)
     - 3,910
     - 134 / 130
   * - West pin, buffers 8 and 16, leaves within 100 um
     - 2.11 (2.04, 2.19)
     - 3,178
     - 139 / 120
   * - West pin, inverters 8 and 16, leaves within 100 um
     - 1.88 (1.82, 1.94)
     - 3,401
     - 316 / 229

A trace of the stock tree explains its depth. From the pin the tree runs
through four ``sg13g2_buf_16`` of fanout one to the middle of the die (0.76
ns), then branches two ways at each level, so a lane's gate sits at level 8
or 9 (about 1.6 ns) and the finder's 3,771 registers lie six levels below
their gate (1.3 ns). A buffer takes 127 ps at the slow corner before any
load, an inverter 46 ps, so the depth sets the insertion delay.

Inverters shorten the tree by about 0.45 ns, but a clock gate then drives an
inverter with two to three times a buffer's input load, and its output edge
reaches 0.3 to 0.4 ns, past the 150 ps limit, which the gate cannot be sized
to mend. Region taps make the tool pad every free register of a region up to
its gates, which costs 0.6 ns. The west pin takes 0.25 ns off, but the
requirements keep the clock pin on the south edge (design review, case 17).
Leaves of 100 um need about 700 fewer buffers above them than leaves of 60 um,
at no cost in slew, and ``sg13g2_buf_4`` leaves add 0.18 ns against
``sg13g2_buf_8``.

The gated netlist kept the buffers 8 and 16, the leaves of 100 um and the
south-west pin. Release 1.0's layout itself was read with the new clock-slew
check (``checks/clock_slew``, on run 17's final layout and sign-off
parasitics): it fails, with the SRAM clock pins at 318.5, 246.6 and 200.3 ps
and tree buffer inputs at up to 403.6 ps at the slow corner (88 pins over
150 ps at the slow corner, 430 pin edges over the limit in all).
