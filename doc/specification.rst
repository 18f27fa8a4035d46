Merbabu-TF specification
========================

Merbabu-TF is the track-finder engine of the vertex-detector trigger ASIC. The
chip carries four of them, one for each detector quadrant, at a first-level
event rate of 100 kHz. Each engine takes hits from the sorter on its west edge,
lets every hit vote in a grid of 32 azimuth columns by 32 slope rows, finds the
local maxima of each finished event, and sends one 64-bit candidate for each
maximum to the formatter on its east edge. An AHB-Lite slave on the north edge
loads the intercept memories, the weight table and the thresholds, and reads
the counters.

The block is built in IHP SG13G2 with ``clk`` at 150 MHz and is delivered in
two floorplans: the base (``merbabu_tf``) and a revision (``merbabu_tf_strip``)
that cedes a strip along the north edge to the readout-link formatter. What is
seen at the ports and in the registers is specified in the Merbabu-TF interface
document. This document gives the structure, the pipeline, the budgets and the
floorplan behind it.

Size
----

The parameter ``LANES`` sets the size. Slope rows are ``2*LANES`` and
accumulator banks ``LANES/2``, so the work per hit does not depend on it. The
planned value is 16, and an even value from 10 to 16 may be chosen after the
first synthesis to come nearest 110,000 cells. Every figure in this document is
for 16 lanes.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Top module
     - ``merbabu_tf``
   * - Sign-off levels
     - ``merbabu_tf`` and ``merbabu_tf_strip``, both flat
   * - Clocks
     - ``clk`` 6.666 ns, ``hclk`` 13.333 ns, asynchronous
   * - Modes
     - ``func``, and ``shift`` with both clocks at 40 ns
   * - Corners
     - ``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``
   * - SRAMs
     - 16 ``RM_IHPSG13_1P_256x32_c2_bm_bist``, 8 ``RM_IHPSG13_2P_256x32_c2_bm_bist``

The first synthesis at 16 lanes gave 81,089 cells (75,750 without buffers and
ties, 17,018 flip-flops) and 1.44 mm2 of cells, below the planned 110,000, so
``LANES`` stays 16 and the planned size is corrected to about 81,000
synthesized cells. After the scan swap, the clock tree and repair, the routed
base of release 1.0 held about 104,000 cells in 1.89 mm2. The clock gates of
release 1.1 removed the enable multiplexers: synthesis now gives 63,988 cells
and 1.30 mm2, and the routed base holds about 86,000 cells in 1.80 mm2.
Nothing was added to reach a size.

The RTL is frozen at commit ``3e712fb``, which added the clock gates of
release 1.1 because sign-off's power report put almost all of release 1.0's
power in the registers and the clock network. Release 1.0 was frozen at
``d715135``, after the first full pass of both levels through sign-off. A
later change of the RTL needs a reason from a report, a review or a failing
test.

Both levels are one flat netlist. At this size the design fits one sign-off
run on this kit, and partitions would add budgets and abstract views to the
revision without relieving any limit.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Count
     - Contents
   * - Hit intake
     - ``hit_intake``
     - 1
     - input register, 32 x 48 FIFO in flip-flops, window generator, issue
       sequencer, touched array, slot and scan scheduling
   * - Lane
     - ``lane``
     - 16
     - intercept SRAM, saturated differences, two squarers, sum and shift,
       table read, scale
   * - Weight table
     - ``weight_table``
     - 8
     - 32 x 8-bit entries, one copy for each lane pair, two read ports
   * - Accumulator bank
     - ``acc_bank``
     - 8
     - two-port SRAM, read-modify-write with forwarding and saturation
   * - Peak finder
     - ``peak_finder``
     - 1
     - column scan, three-column window, 3x3 maximum test, sums and first
       moments, candidate queue
   * - Centroid
     - ``centroid``
     - 1
     - two pipelined dividers, candidate format, output register
   * - Register interface
     - ``cdc_bridge``, ``ahb_slave``, ``csr``
     - 1
     - AHB-Lite on ``hclk``, request handshake into ``clk``, registers and
       counters
   * - Wrappers
     - ``sram_sp``, ``sram_tp``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     -
     - kit macros and cells behind modules of their own

Pipeline
--------

A hit is registered at the port (F0), its base column is derived from u with
the layer's offset and shift (W, two stages), and it is written into the FIFO
(F1). The issue sequencer (S) sends eight updates, one a cycle, over a
broadcast that two trunk register stages (T1, T2) carry to the sixteen lanes;
T2 has one copy for each lane pair, next to its lanes and bank. The bank's
request trails the broadcast by eight cycles, so that its read data and the
lanes' votes reach the adder together.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - F0, F1
     - hit register, FIFO
   * - W
     - window base column
   * - S
     - issue, eight cycles a hit
   * - T1, T2
     - broadcast trunk registers
   * - L0 to L9
     - SRAM address, SRAM access, read register, differences saturated to 10
       bits, partial squares on 5-bit halves, squared distance and shift, table
       index, table read, scale in two halves
   * - A0
     - bank read address on port B, with the first-touch flag
   * - A1
     - SRAM access, read data registered at the macro's pins
   * - A2
     - select the forwarded or read value, add both halves, saturate, write on
       port A

Each accumulator word holds the sums of the bank's two lanes at address
``{slot, row bit, column}``. The accumulate loop is one cycle: from the
registered read data, through the forwarding select, the add and the
saturation, to the write port. It does not yield to another stage, because the
next update of the same word can follow in the next cycle.

Forwarding
~~~~~~~~~~

Port B's address is registered in A0 and the macro reads it at the edge that
ends A0. A1 is the macro's access, and its data are registered at the macro's
pins at the edge that ends A1. In A2 the bank selects the base value, adds the
two votes and saturates, and the result goes straight to port A, which writes
it at the edge that ends A2.

An update in A2 in cycle *n* writes at the edge that ends cycle *n*. A later
update of the same word, *d* cycles behind, reads at the edge that ends cycle
*n + d - 2*. For *d* = 2 it reads on the write's own edge, where the two-port
macro gives no defined value, so the bank forwards the sum written two cycles
earlier, matched by address a stage ahead. For *d* = 1 the read would come
before the write, but consecutive updates always alternate the row bit, so two
updates in a row never share a word; an assertion in the bank holds that. From
*d* = 3 on the read sees the write.

Back-to-back hits make a word recur at even distances only. An idle cycle
between two hits whose windows share a column gives the odd distances, which
the overlap case exercises from 2 to 13 cycles.

First touch
~~~~~~~~~~~

The touched array in the issue sequencer holds one bit for each slot, column
and row bit (256 bits). The first update of a word in an event carries a
first-touch flag, and the bank then adds to zero instead of the read or
forwarded value. A slot is never cleared. The same array gives the columns that
the scan must read, and the scan clears the slot's bits as it ends.

Slots and the scan
~~~~~~~~~~~~~~~~~~

Port B of each bank serves both the updates and the scan, so the two must never
meet. When an event's last hit has been issued, issue stops. The scan's first
read follows the last update's read and write on port B. Issue resumes with the
next event in the next slot only once the scan has made its last read, and its
first update reaches port B eleven cycles later. An earlier resume would save
those cycles, but the scan can still pause for a full candidate queue after
issue has resumed, and the updates in flight cannot be stopped, so the two would
meet. The event cycle budget below holds without it.

With this schedule at most one event lies between its last hit and the end of
its scan, so a slot is never entered while its scan is pending. The hit FIFO
and ``hit_ready`` absorb the wait. The four slots keep the addresses of
consecutive events apart, so no update of a new event can alias a word of the
event being scanned.

The scan reads a touched column in two cycles, the even rows then the odd rows
of all eight banks (256 bits a cycle). Untouched columns count as zero and take
no cycle. The peak finder keeps a window of three columns, tests each cell of
the middle column, and hands one peak a cycle to the sums and moments. The scan
pauses while peaks wait. The centroid's two dividers are pipelined and take one
candidate a cycle.

Latency and throughput
----------------------

The latency bound of 128 cycles applies to a single-candidate event of one
track (four hits, one on each layer), sent back to back to an engine that holds
no earlier event. Latency counts from the transfer of the event's last hit to
``cand_valid``.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Behind the event's first three hits
     - 24
   * - Intake, FIFO, window
     - 3
   * - Issue of the last hit
     - 8
   * - Trunk, lane and bank (T1 to A2)
     - 14
   * - Drain and scan start
     - 2
   * - Scan of at most 16 touched columns
     - 32
   * - Scan data to the peak finder, peak test, sums
     - 7
   * - Division and output
     - 12
   * - Total, against 128
     - 102

The RTL splits the squares and the scale into two stages each, which the
budget's margin allows. The testbench measures 70 to 82 cycles for 4 to 16
touched columns, and 125 cycles for a four-hit event queued behind another.

In general the latency is about ``8N + 38 + 2T`` cycles for ``N`` hits and
``T`` touched columns. A full scan of 64 cycles would give 134, so skipping
untouched columns is required. A track with extra noise hits, or an event that
queues behind another, is outside the bound: it waits for more issue cycles or
for the earlier event's issue and scan, which no design at eight cycles a hit
can hide. The testbench reports such events as ``queued_latency_cycles``.

A 160-hit event of 40 tracks takes 1,280 issue cycles, 14 cycles of drain, at
most 64 scan cycles and about 20 cycles of candidate tail, about 1,380 against
1,500. In sustained traffic the cycles between the scan's last read and the
first update of the next event come on top, about 1,390. The testbench
measures 1,422 cycles for an event on an idle engine and 1,403 between scan
ends in sustained traffic.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Word at address
   * - Intercepts
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``, 416.64 x 118.78 um
     - 16
     - ``{z, u}`` at ``{layer, row bit, column}``
   * - Accumulator
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``, 702.83 x 136.97 um
     - 8
     - ``{sum of lane 2k+1, sum of lane 2k}`` at ``{slot, row bit, column}``

Both macros have a clock-to-output of 5.3 ns at the slow corner. Their data
inputs have a setup of -0.9 ns with sharp edges (-0.36 ns on the two-port
macro at the 595 ps slew that its view allows) and a hold of about 1.0 ns
(0.4 ns at the fast corner). Their enable and write-enable inputs have a
positive setup of 0.39 to 0.96 ns. Read data are registered at the macro's pins with no logic in between.
Each SRAM port is clocked through a gate of its own about 1.0 ns ahead of the
registers (see the clock tree below), which adds that much to the read path
and covers the macros' input hold.

Every delay-setting pin (``A_DLY``, and ``B_DLY`` of the two-port macros, 32
pins) is tied high as the macro's datasheet requires, and the BIST inputs low.
The SRAM models ignore these pins, so no simulation or sign-off check would see
a wrong tie: a check on the final netlist confirms them. While ``scan_en`` is
high the macros are disabled. AHB reaches the intercept memories only while the
engine is stopped and idle.

Clocks, resets and test
-----------------------

``rst_n`` is asserted asynchronously and released through ``reset_sync`` in
the ``clk`` domain. ``hresetn`` arrives from the AHB fabric already released in
step with ``hclk``, so it clears the ``hclk`` flip-flops directly and its
release is timed as a synchronous input. A synchronizer on ``hresetn`` would
hold the slave in reset for two more cycles and lose a transfer that the master
may start in the first cycle after reset.

An AHB request crosses into ``clk`` as a held word (write bit, address, write
data) qualified by a four-phase request and acknowledge through ``sync_2ff``,
and the response returns the same way. The held words have no reset, so a reset
of one domain never changes a word that the other is still sampling; only the
handshake flags are reset. The minimum reset lengths in the interface document
let the old handshake clear before a new word loads.

Clock gating
~~~~~~~~~~~~

Registers that hold their value most of the time load through a clock gate of
their own, so that they take no clock edge while they hold and need no enable
multiplexer. Every gate is a ``clock_gate``, which instantiates
``sg13g2_slgcp_1`` with its test enable on ``scan_en``. Its enable is a
register or a short decode of registers, so that the enable path stays short
although the gate is clocked ahead of its registers.

.. list-table::
   :header-rows: 1

   * - Group
     - Gates
     - Flip-flops each
     - Enable
   * - Lanes, banks
     - 16, 8
     - 352, 159
     - a hit or host access in flight, as in release 1.0
   * - Weight-table entries
     - 256
     - 8
     - the table write strobe and its index
   * - Hit FIFO entries
     - 32
     - 52
     - the write valid and the write pointer
   * - Intake slots, stages and scan words
     - 9
     - 12 to 68
     - the stage's input valid or the slot in issue
   * - Register-interface words and counters
     - 17
     - 13 to 45
     - the decoded write, or the counter's increment
   * - Peak finder
     - 14
     - 30 to 613
     - the window advance, the FIFO half's write, each stage's valid
   * - Centroid
     - 3
     - 64 to 468
     - a peak or division stage in flight
   * - SRAM ports
     - 32
     - the macro's clock pin
     - the port's registered enable

The bridge's held words (82 flip-flops) and the trunk stages, which load every
cycle, stay on the free ``clk``, 724 flip-flops in all. The gates of the
register file's words and counters, the weight-table entries, the intake slots,
the finder's scan control, the centroid's output and the edge-veto word (since
release 1.5) are also open while ``rst_n`` is low, so that their flip-flops
with an asynchronous reset see clock edges in reset from any start state of a
two-state simulation. The lanes' and banks' gates carry no reset term: their
enable is the update, host-access, scan or busy term alone. Their flip-flops
are sure to reset in a two-state simulation only if the synchronized reset
falls during it, so run ``clk`` with ``rst_n`` high for two cycles before
asserting it. In silicon the asynchronous clear acts by level either way. The
three window gates of the finder and the two centroid gates share an enable,
which splits 1,647 and 860 flip-flops between gates so that no gate's subtree
is deeper than three levels of buffers.

A macro clocked with its enable low keeps its array and its read data, so
each SRAM port is clocked only when its registered enable is high. The wrapper
holds the port's gate, and the lane or bank passes the free ``clk`` to it.

Clock tree
~~~~~~~~~~

The ``clk`` tree has two parts. A trunk of ``sg13g2_buf_16`` runs from the
``clk`` pin through the free ways only, the channels, the corridor and the
spine, and ends at one tap for each region of the clock sinks. Below each
tap the layout tool builds that region's tree alone, with the region's
gates and free registers, so that no clock net below a tap crosses a band
of macros. Regions that arrive early get pads ahead of their taps, so that
every region's registers arrive together, and the memories' gates take
their clocks from the trunk, ahead of their registers. The ``hclk`` tree is
built by the tool from its own pin and serves the register interface alone.

Zones and regions
^^^^^^^^^^^^^^^^^

The bands split the core into zones that no band crosses: the spine, and
each channel with the parts of the bands' openings and of the corridor next
to it (the channel zones meet at the middle of the gap between bands B and
C and between bands D and E). Two cells of one zone reach each other
without passing a band, and the spine reaches every channel from the west.

A zone is cut into regions of about 700 registers, the spine along its
height and each channel along its length, at equal shares of the
registers. A gate goes whole into the region of its own place, so every
boundary falls between gate groups, and each of the peak finder's gates
hangs whole on one region. The size follows from slew and fanout. The taps
of 700 registers stand about 400 um apart along a channel, and a region
needs at least four levels of buffers at a fanout of 8, plus the gate.
Built, a register lies 5 to 11 cells below its tap, because a gate adds a
level and its subtree's depth sets the free registers' depth. A region
whose units are a few large gates reaches over the area of those gates'
registers, up to about 1,500 um along the channel, which no band crosses.
Its leaf clusters may span 200 um because no band lies inside a zone. The
base has 25 regions (5, 12 and 5 in channels 1 to 3, 3 in the spine) and
the revision 24 (5, 11 and 5, 3 in the spine) in run 59.

A gate whose registers lie in two channels gets one copy for each further
channel, with the same enable and test enable, placed at the centre of the
registers that it takes, and the gate itself moves to the centre of its
own registers. Registers in the spine join the copy of the channel at their
height, unless they outnumber every channel's group, as the hit FIFO
entries' registers do along the spine's height. Those are sorted by height
and cut into parts of about 600 um of the spine, and each further part gets
a copy of its own (suffix ``_s2``, ``_s3``). A FIFO entry's 52 registers
follow the hit pins along the west edge; in release 1.4's placement they
spanned about 1,200 um (1,000 um in release 1.2's), and the whole entries'
subtrees made the latest spine region 0.12 ns later than any channel region
at the tree stage of the base, which every other region was then padded to. The copies are made after the first
global placement and legalization and before
the scan stitch, so that each copy's registers form their own chain
segment. The base has 82 copies and the revision 90 in run 59, 33 and 34 of them
along the spine. Each copy's enable
comes from the same register as its original's, up to a channel further
away, and the setup repair after the tree sees that path like any other.
The two ways of keeping a gate in one region were both tried (run 45):

- Bounds. Placement regions over the three slabs stop the placer, because
  the slabs cover the core and leave the other cells no room. Moving the
  2,891 registers that lie outside their gate's slab into it, beside their
  nearest sibling, left 22% of the die over its routing capacity at global
  routing, because their logic stays behind in the other channel (lane
  registers that feed the peak finder, finder entries next to the lanes).
- Copies. The RTL holds one cell for each gate, so a copy has no
  counterpart there. Sign-off's equivalence proved a netlist with one lane
  gate and one finder gate copied (every register's next state and clock),
  but the project's own proof found no partner for the copies and left the
  netlist undecided (exit 2), also with copied gates allowed in its job.
  The project's proof therefore first checks that each copy has its
  original's cell, enable, test enable and clock source, and merges it back
  into the original (``checks/gate_copies``). Both proofs then run on every
  final netlist.

Trunk
^^^^^

The ``clk`` pin stands on the south edge below the opening of band F nearest
to the corridor on its west side (x = 1,489.92 um, between the memories of
lanes 14 and 15, the same on both levels). Its wire runs north through that
10 um opening, which is open to routing, into channel 3, where the root
buffer stands on the channel's middle line. Lines of buffers run from there
along the middle of channel 3 both ways, up the corridor, along the
middles of channels 2 and 1 both ways from the corridor, and up the spine
from the west end of channel 3. Every trunk buffer is placed by script, at
most 700 um apart along its line, and each line that branches off another
starts with a buffer. A stage of ``sg13g2_buf_16`` costs about 0.13 ns at
the slow corner before its wire, so long stages keep the trunk short, and
700 um keeps the edge at the next buffer under 0.135 ns on the placement
estimate. Each tap hangs on the line of its zone, from the buffer just
before it. The trunk nets take the tree builder's rule for its upper nets
(``CTS_NDR_0``, wider spacing) and are routed on Metal2 to Metal5. A trunk
net lies inside a free way, so its route follows its estimate. Channel 2
branches off the corridor's upper half, so that the lower half ends in one
load.

.. list-table::
   :header-rows: 1

   * - Figure (run 48, placement estimate, slow corner)
     - Base
     - Revision
   * - Trunk buffers, taps
     - 13, 24
     - 13, 25
   * - Trunk buffers from the pin to a tap
     - 1 to 5
     - 1 to 5
   * - Trunk wire from the pin to a tap
     - 395 to 2,938 um
     - 386 to 2,782 um
   * - Taps' arrival, with pads
     - 1.18 to 1.65 ns
     - 1.00 to 1.53 ns
   * - Pads
     - 102
     - 87
   * - Regions' mean register arrival
     - 2.43 to 2.53 ns
     - 2.29 to 2.46 ns

Root
^^^^

The insertion delay is set by the farthest tap and the deepest region,
because every other region is padded to them. Two roots were built on the
base placement of run 46 (run 45), with the same regions and trees:

.. list-table::
   :header-rows: 1

   * - Root
     - Farthest tap (route)
     - Latest region before pads, slow corner (estimate)
   * - The spine's foot, where the ``clk`` pin stood
     - channel 1, east end, about 3,800 um
     - 2.85 ns
   * - Below band F's opening west of the corridor
     - channel 1, west end, 2,880 um
     - 2.44 ns

The opening east of the corridor lies 25 um nearer to it but 430 um
further from the spine's north end. A root at the middle of channel 2 would
shorten the farthest way to about 2,440 um, but its feed from the south
edge adds about 930 um to every way.

Region trees
^^^^^^^^^^^^

The tool builds the region trees in two calls. The first builds each gate's
tree below the gate, copies included. The second builds each tap's tree
over the region's gates and free registers and balances the free
registers against the gates' finished subtrees. Run 18 gave the tool the
taps with the gates' trees not yet built, and it padded each region's free
registers to the depth of a 3,771-register gate spanning three channels.
Here no gate spans more than its own zone, so its subtree is shallow, and
the free registers are matched to the subtrees that stand. Inside a region
the registers then arrive within about 0.1 to 0.2 ns of each other. The tool sizes
most of its buffers ``sg13g2_buf_16``, so each is tried as
``sg13g2_buf_8`` afterwards and keeps the smaller size where no pin of its
net passes the 130 ps aim; 3,240 of 3,270 do on the base.

Pads
^^^^

Each region's mean register arrival is read on the placement estimate and
compared with the latest region's. A region that arrives earlier gets
``sg13g2_buf_8`` pads in series ahead of its tap, one for each 0.10 ns of
the difference, and two more passes add or take out pads where the
estimate moved, and a fourth pass follows the memories' feeds. A pad is a
buffer, whose delay falls to about 0.45 of its slow value at the fast
corner, while the trunk's wire falls to about 0.8, so regions that parted
near the root and were padded differently part again at the fast corner.
The clock report gives the window of the taps' and the regions' arrivals
at the slow and the fast corner, and the hold paths that cross region
boundaries. In run 51 the regions' mean arrivals spread over 0.17 ns (base)
and 0.21 ns (revision) at the slow corner and 0.07 and 0.15 ns at the fast
one, and the worst hold path across a region boundary had +0.051 ns.

Memory clocks
^^^^^^^^^^^^^

A region's registers arrive about 0.9 to 1.3 ns after its tap, and a
memory's gate takes about 0.25 ns, so a memory gate tapped at its region's
tap would lead its registers by less than the lead window's floor of
0.77 ns (the table below). The 32 port gates therefore take their clocks
from the trunk, the pads or a tap net, whichever arrives nearest to the
region's mean register arrival less the 1.0 ns lead and the gate's delay.
A source within 300 um feeds the gate's clock pin itself; one up to
600 um away in the gate's own zone feeds it through a buffer of its own
(``clktap_mem_*``) beside the source. Feeds of up to 1,100 um, from other
zones, reached 166 ps at the gate and kept only 0.29 ns of the lead at the
fast corner in run 46. In run 48 the memory pins arrive at 1.34 to 1.51 ns
(base) and 1.20 to 1.48 ns (revision) on the placement estimate, about
0.9 to 1.1 ns ahead of their regions' registers at the slow corner. Wire in a feed falls to about 0.79 of its slow delay at the fast
corner and the cells to about 0.42, so the lead at the fast corner is read
from the clock report on the final layout.

The revision
^^^^^^^^^^^^

The revision has the same zones, trunk lines and pin, with channels of
211, 407 and 195 um against 240, 461 and 222 um, so the corridor and the
spine are 110 um shorter and channel 1's taps lie about 110 um nearer to
the root. Its cells divide into 24 regions in run 59 (5 in each channel but
channel 2 with 11, 3 in the spine). Its latest region arrives about 0.04 ns
earlier than the base's on the placement estimate (run 59; 0.13 ns in run
48).

Mending
^^^^^^^

Every pin of the clock network is held to 150 ps of slew (``set_max_transition
-clock_path`` on each clock). A clock gate (``sg13g2_slgcp_1``, drive 1) meets
that with at most about 20 fF of load, two ``sg13g2_buf_8`` inputs or four
flip-flops close by, so the tree builder aims at 120 ps and hangs a buffer
under each gate that drives more. Below the taps no clock net crosses a
band, and the clock report fails a layout where one does. The global
routes still show where the tree builder misjudged a wire. On them, a tree
net over 130 ps
gets the next size of its buffer, and a gate over 130 ps gets smaller buffers
under it. A net still over 150 ps, whose driver is already the largest, is
split, and the routed ECO does the same on the extracted routes from 145 ps,
5 ps inside the limit, since sign-off read 150.1 ps on a pin that the ECO had
left at the limit in a trial (run 58). A split puts
a buffer's delay on the loads that move, so only a net near the limit is
split, and how depends on the bands:

- Loads that the net reaches across a band move, those on one side
  together, to a new buffer in the free way that the route takes round the
  band, the west spine or the corridor (whichever is nearer to both ends),
  level with their middle. The detour is then cut in two, and neither part
  crosses a band. A net whose driver or crossing load came from a split is
  left as it is, so each crossing is split once at most. In run 34 the
  mending split such nets halfway instead, in every ECO round: the halfway
  point lay in the band and was legalized beside one end, so each split
  added a stage without shortening the detour. Lane 0 came to sit behind 13
  such buffers, and the base failed the skew of its port registers.
- Any other net has its farther half of loads (or its one load) moved to a
  new buffer halfway to them, which halves the wire that each drives. Where
  a part would cross a band from the halfway point, the buffer moves
  sideways into the free way between the ends.

Data nets are held to 1.0 ns (``set_max_transition -data_path``), about 15%
of the ``clk`` period. An edge of 1 ns costs the next cell about 0.3 ns more
than a sharp one at the slow corner, and the worst setup path of release 1.0
carried 1.04 to 1.14 ns. A limit of 0.6 ns was tried first: the ECO then had
to buffer some 250 routed nets a round, and their new buffers cost long
paths more than the round won back (runs 21 to 23). The SRAM inputs keep
their own, tighter Liberty limits (595, 476 and 380 ps at the slow, typical
and fast corners).

Hold is repaired at the fast and slow corners with a margin of 0.03 ns, and
the routed layout decides which hold buffers stay. A clock net that the slew
mending has just changed has no wires until it is routed again, so its
branch reads early and a hold repair in the same step pads paths that are
met; the routing stage therefore routes the mended clock nets globally and
estimates them again before it repairs, and an ECO round that changed the
tree and starts with hold met leaves hold repair to the next round. The
delay cells step by about 0.24 ns at the fast corner and 0.64 ns at the slow
one, so a repair overshoots, and later changes to the tree leave more slack
still. Each ECO round therefore first takes out every hold buffer whose
worst hold path keeps more than 0.10 ns at both corners without the
buffer's own delay, reading the slack again after each removal, so that a
chain loses no more than its slack allows. On run 38's routed base that
test passed 1,336 of its 1,741 hold buffers.

The memories' lead of 1.0 ns (see Memory clocks above) has a window, from
single-path timing of the Liberty views:

.. list-table::
   :header-rows: 1

   * - Bound
     - Path
     - Lead at the slow corner
   * - Lower
     - input hold, data launched by a register straight into the macro: the
       two-port macro's data input holds 1.04 ns at the slow corner and the
       lead shrinks to about 0.42 of its slow value at the fast one, so both
       corners bind alike
     - 0.77 ns
   * - Upper
     - setup at the macros' data inputs at the 595 ps data slew that their
       Liberty views allow (-0.36 ns on the two-port macro, -0.24 ns on the
       single-port one), with the accumulate and bus write data
     - 1.84 ns
   * - Gain
     - the read path from the macro's pins to the read register, 5.3 ns of
       clock to output in a 6.666 ns period
     - the whole lead

A lead of 1.0 ns lies inside that window. It gives the two-port data inputs
+0.26 ns of hold at the slow corner and +0.11 ns at the fast one, and the read
path 1.5 ns of setup. The enable and write-enable pins have positive setup
(0.39 to 0.96 ns), which their registered drivers meet with several
nanoseconds to spare. A gate's own enable changes inside the high phase of
its clock, while its latch is closed, and has 4.5 ns of setup. A tap under a
lane's gate could not give the lead, because the lane's gate leads its
registers by only about 0.8 ns.

Release 1.1 and earlier built the tree over the whole die from a pin at the
spine's foot and then mended the nets that crossed bands. Other structures
were tried then and measured on the placement estimate (mean register
insertion delay at the slow corner). On release 1.0's netlist, a
tree of inverters came to 1.75 to 1.88 ns but left the gates' outputs at 0.3
to 0.4 ns of slew, because an inverter has more input load than a buffer of
the same strength. Taps for regions of each channel, with the tool building
each region's tree, came to 3.0 ns, because the tool then pads the free
registers of each region up to its gates. A pin on the west edge at the
mouth of channel 2 took 0.25 ns off the stock tree, but the requirements
keep the clock pin on the south edge. On the gated netlist, a tree built by
levels (every register the same number of buffers from the pin, each gate
joining as many levels higher as its own subtree is deep) needed 19 levels
and 5,070 buffers, because the placement spreads a gate's registers over up
to three channels (a lane's over two, the finder's over all three), so each
subtree crosses bands and grows tall. Moving each gate beside the one buffer
that it drives raised the mean to 2.84 ns, because the gates' clock inputs
then reached far and were split again, and clock nets kept to Metal4 and
Metal5 left 138 clock and data pins over their limits after routing against
47 on all layers. The runs give the figures.

Scan
~~~~

Every
flip-flop is a scan flip-flop. There are 16 chains, 15 on ``clk`` and one on
``hclk``, stitched by location after the first global placement. Each clock
gate's flip-flops stay together in the chains, because a shift between two
gated branches meets their difference in clock arrival and needs hold
buffers. A copied gate's registers form a group of their own, because the
copies are made before the stitch. In test mode
the reset synchronizer is bypassed. The ``func`` mode holds ``scan_en`` and
``test_mode`` at 0. The ``shift`` mode holds both at 1 and runs both clocks at
40 ns.

Constraints
-----------

The port budgets are counted from the mean clock arrival at the registers,
with 5% derates early and late and the uncertainties of the targets (setup
200 ps on ``clk`` and 400 ps on ``hclk``, hold 50 ps). The reference is the
register nearest that mean at the corner being timed, so the late delays
count from one register at the slow corner and the early delays may count
from another at the fast corner.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Input delay
     - Output delay
     - Load
   * - Hit link
     - west
     - ``clk``
     - 3.0 ns
     - 3.0 ns (``hit_ready``)
     - 20 fF
   * - Candidates
     - east
     - ``clk``
     -
     - 3.3 ns
     - 50 fF
   * - AHB-Lite
     - north
     - ``hclk``
     - 7.3 ns
     - 6.7 ns
     - 30 fF
   * - Clocks, resets, test
     - south
     -
     -
     -
     - 20 fF

Inputs are driven by ``sg13g2_buf_2`` on the hit link and AHB, and by
``sg13g2_buf_4`` elsewhere.

Floorplan
---------

Utilization is the standard-cell area without fill or decap, divided by the
core area less the macro area. The base outline is 1.5 times as wide as tall at
60%; the revision keeps the width and the south edge and lowers the north edge
by 6% of the base height, which gives about 66%. Its outline is then about 1.60
times as wide as tall, because the fixed west, east and south pins fix its
width.

.. list-table::
   :header-rows: 1

   * - Region
     - Content
   * - West spine, full height, about 200 um wide
     - hit intake with the hit pins at mid-height, AHB slave and bridge at the
       north end, reset, scan and ``hclk`` pins at the south end, broadcast
       trunk into each channel
   * - Band A, north core edge, pins south
     - intercept SRAMs of lanes 0 to 3, bank 2
   * - Channel 1
     - lanes 0 to 5, banks 0 to 2
   * - Band B, pins north
     - banks 0 and 1, intercept SRAMs of lanes 4 and 5
   * - Band C, pins south
     - banks 3 and 4
   * - Channel 2
     - lanes 6 to 9, banks 3 and 4, peak finder at the centre, centroid and
       output stage at the east end
   * - Band D, pins north
     - intercept SRAMs of lanes 6 to 9
   * - Band E, pins south
     - banks 6 and 7, intercept SRAMs of lanes 10 and 11
   * - Channel 3
     - lanes 10 to 15, banks 5 to 7
   * - Band F, south core edge, pins north
     - intercept SRAMs of lanes 12 to 15, bank 5, with the ``clk`` pin below
       the opening between lanes 14 and 15

The outline is given in rows of 3.78 um and sized from the routed
standard-cell area of the frozen netlist, 1.790 mm2 in the base (run 46, the
first full layout of the clock tree by region, at 462 rows, whose revision
routed 1.782 mm2), beside 1.562 mm2 of macros. The revision's north edge
comes down by 6% of the base die height rounded up to whole rows, which is
28 rows at the sizes below, so the two utilization targets fix one row count
between them:

.. list-table::
   :header-rows: 1

   * - Core rows
     - Base die (um)
     - Base utilization
     - Revision die (um)
     - Revision utilization
   * - 458
     - 2,630.88 x 1,753.92
     - 60.5%
     - 2,630.88 x 1,648.08
     - 66.5%
   * - 459
     - 2,636.64 x 1,757.70
     - 60.1%
     - 2,636.64 x 1,651.86
     - 66.0%
   * - 460
     - 2,642.40 x 1,761.48
     - 59.7%
     - 2,642.40 x 1,655.64
     - 65.5%

The core is 459 rows (1,735.02 um) high, which puts both levels nearest their
targets at equal cell area. The die is 1.5 times as wide as it is tall, with a
margin of 10.08 um on the sides and 11.34 um at top and bottom that keeps the
core on the site grid: 2,636.64 x 1,757.70 um (4.634 mm2) for the base and
2,636.64 x 1,651.86 um (4.355 mm2) for the revision, whose core is 431 rows.
The core is 2,616.48 um wide, 6 um more than the 2,610 um that the bands
need, so bands A and F keep about 2 um to spare beside their gaps and are
not repacked. Both levels must route within one point of their targets. A
row moves either level by about 0.4 points. Release 1.1's outline was 462
rows (2,653.44 x 1,769.04 um) for 1.819 mm2 of routed cells, before the
clock tree by region took out tree buffers and sized most of the
rest down. Release 1.0's was 468 rows.

The three channels share the height left by the bands in proportion to the
cells that each holds: 26%, 50% and 24%. Channel 2 carries the peak finder
and the centroid, about twice the cells of channel 1 or 3; with equal heights
its logic spilled over the bands into the corridor.

A channel with three banks needs 6 x 416.64 + 3 x 702.83 = 4,609 um of macros
on its two sides, so one of its bands is at least 2,305 um long. Bands A and F
hold 2,370 um of macros, about 2,410 um with gaps, and with the 200 um spine the
core must be at least 2,610 um wide. At 60% and 1.5 to 1 that needs about
1.8 mm2 of routed cells; below that the bands are repacked before the outline
is fixed. Only Metal5 crosses a macro, and it runs horizontally, so vertical
traffic uses the west spine and a corridor at least 100 um wide (143 um at 459
rows) through bands B to
E above and below the peak finder. Macros are placed R0 or MX only. Hit and
candidate pins stay below the revision's north edge.

Power
-----

Standard-cell rails are on Metal1. TopMetal1 straps run north to south over the
whole block and carry its supply pins, on which the chip's TopMetal2 lands.
Metal5 straps cross each macro band to reach the SRAMs' Metal4 supply pins
(``VDD``, ``VDDARRAY``, ``VSS``). The strap pitch follows from the 3% static
drop at the workload's power. No shape is drawn on TopMetal2.

The pitch is derived for the worst feed, with the chip's TopMetal2 landing on
each strap only at the block's north and south edges. At an assumed 300 mW
with a hot-spot factor of 2, the drop along a 5 um TopMetal1 strap of the full
height and along the Metal1 rails between straps stays within 36 mV (3% of
1.2 V) up to a pitch of 199.5 um at 459 rows. The grid uses 196.08 um in the
base (35.4 mV estimated) and 200.64 um in the revision (34.2 mV). Metal5 straps 3 um wide at
a 40 um pitch cross every memory band and add about 1.3 mV. The workload's
measured power is far below the assumed 300 mW (see the README).

Verification
------------

The reference model (``model/``) computes the candidates, the counters and the
latency estimates of a stimulus from this specification and the interface
document, and writes the test cases in ``tests/cases/``. The self-checking
testbench (``tb/``) runs them against the RTL and the netlists, measures the
latency and throughput figures, and runs the reset and register tests. The
design review table lists the findings that each test covers.

Lane mask
---------

``LANE_MASK`` silences a lane whose intercept memory has failed (Merbabu-TF
interface, sections "Lane mask" and "Register map"). History: release 1.3 made
it as a functional ECO on the routed, signed-off databases of release 1.2 of
both levels; release 1.4 merges the same change into the RTL, the reference
model and the testbench, and implements both levels again from it. The
function is release 1.3's, unchanged.

The change
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``csr``
     - the 16-bit mask word, behind a clock gate of its own like the other
       settings; its write enable; a read term; the ERROR rule of a mask write
   * - ``lane``
     - the scale factor register of L7 loads 0 in a masked lane
   * - ``peak_finder``
     - the peak register of each row is cleared where the row's 3x3 window
       holds a row of a masked lane
   * - ``merbabu_tf``
     - the mask bits to each lane and the word to the peak finder

A masked lane's factor is 0, so its product at L8 and its vote at L9 are 0. The
mask acts ahead of a register of the lane's own pipeline and never in the
bank's accumulate stage A2, so the one-cycle accumulate loop gains no gate. The
lane still reads its memory and still takes part in every update, so the
first-touch flags and the touched columns are unchanged.

Row ``r`` sees rows ``r-1`` to ``r+1``, whose lanes are ``(r-1)/2`` to
``(r+1)/2``. So rows ``2l-1`` and ``2l`` are dropped when lane ``l-1`` or lane
``l`` is masked, and rows 0 and 31 see lanes 0 and 15 alone. The term clears the
peak register's next value in both of its branches. Because a mask write needs
an empty engine with no event in a slot, the mask cannot change during a scan,
so a held peak is never cleared by it.

A mask write needs ``CTRL.run`` = 0, ``idle`` and no slot holding an event.
The slot flags are the OR of each slot's 64 touched bits, which the
``STATUS`` read already forms. A write that fails the rule ends with ERROR,
like any refused write, and changes nothing.

The mask word is a settings register of the register file like the others:
its 16 flip-flops sit behind a clock gate of their own in the register
file's region of the clock tree, and they are scan flip-flops on that
region's chain. Only the mask bits leave the register file, as static data
nets to the lanes and the peak finder.

Mask paths
~~~~~~~~~~

The mask nets are static: a mask write needs an empty engine, and the next
event's first update reaches a lane's L7 register at least ten cycles later.
They are timed as ordinary single-cycle paths, with no exception. On
sign-off's extraction of release 1.4's layouts (run 59, ``make mask-paths``,
functional constraints) the worst paths from the word keep this slack:

.. list-table::
   :header-rows: 1

   * - Path from the mask word to
     - Setup, slow, base / revision (ns)
     - Hold, fast, base / revision (ns)
   * - a lane's factor register
     - 2.578 / 3.038
     - 0.320 / 0.390
   * - a peak register
     - 2.238 / 2.288
     - 0.471 / 0.492
   * - a read-data register
     - 4.007 / 3.984
     - 0.307 / 0.352
   * - the word's own scan input
     - 5.337 / 5.328
     - 0.172 / 0.178

Release 1.3's figures came from trials of its ECO and do not hold for these
layouts.

Spare cells
-----------

From release 1.4 the base layers of both levels hold groups of spare cells,
so that a later fix can be made in the metal layers alone. A spare group is a
cluster of cells with every input tied and every output open. The groups are
placed and routed with the design, stay unused in it, and are listed for the
chip's ECO work in the hand-off (``spares.tsv``).

The changes that the groups serve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mix follows from the changes that a metal-only ECO on this block can be,
each traced to where it lands:

.. list-table::
   :header-rows: 1

   * - Change
     - What it needs, near where
   * - a few gates and a state bit in a lane, a bank or the peak finder (a
       gating term, a changed compare, a condition held one cycle)
     - two- and three-input gates, inverters, a multiplexer, an XOR for a
       compare, and a flip-flop with a clock that can be enabled, within a
       few hundred um of any cell, in the channels where the lanes, banks
       and peak finder sit
   * - a new gated control register beside the register file, like the
       register part of release 1.3's mask word (16 flip-flops behind a
       clock gate of their own, an address decode and 16 terms into the
       read data)
     - 16 flip-flops behind one clock gate whose clock is already in the
       tree, the gates of a 16-bit address decode and one AND-OR term for
       each bit, all beside the register file
   * - a hold fix (the hold slack of both levels is about +0.05 ns)
     - a delay cell near any register
   * - a new net of a few millimetres (release 1.3's nets from the register
       file to the lanes ran up to 3.8 mm)
     - a strong buffer every few hundred um along the spine and the
       corridor, which carry the vertical traffic, and one in every group

The clock tree cannot take a new sink in metal: nearly every leaf lies
behind another unit's clock gate, the leaves already have the kit's fanout
of 8, and the clock pins read 147 to 149 ps against the limit of 150 ps. A
spare flip-flop therefore comes with a spare clock gate whose clock input is
already a sink of its region's tree; a metal change that uses them rewires
only the gate's enable and the flip-flops' data.

Groups
~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Area
   * - general (``g``): channels
     - 2 each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and ``sg13g2_inv_2``; 1
       each of ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_a21oi_1``,
       ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1``,
       ``sg13g2_buf_4`` and ``sg13g2_dlygate4sd3_1``; 2 ``sg13g2_sdfrbpq_1``
       behind 1 ``sg13g2_slgcp_1``; 5 ``sg13g2_tielo`` and 1 free
       ``sg13g2_tiehi`` (23 cells)
     - 344.7 um2
   * - strong (``s``): spine and corridor
     - as the general group with two ``sg13g2_buf_8`` in place of the
       ``sg13g2_buf_4`` (24 cells)
     - 377.4 um2
   * - register (``reg``): beside the register file, once
     - 16 ``sg13g2_sdfrbpq_1`` behind 1 ``sg13g2_slgcp_1``, whose clock output
       drives two ``sg13g2_buf_4`` of 8 flip-flops each; 4 ``sg13g2_nor4_1``,
       1 ``sg13g2_nand4_1`` and 4 ``sg13g2_inv_2`` for an address decode;
       2 ``sg13g2_and2_1`` for a write enable; 16 ``sg13g2_a21o_1`` that each
       fold a bit into the read data; 18 ``sg13g2_tielo`` and 1 free
       ``sg13g2_tiehi`` (65 cells)
     - 1,518.7 um2

A group's gates take 27 inputs, its flip-flops 8 (data, scan data, scan
enable and reset of each) and its clock gate 2 (enable and test enable), so
37 inputs hang on five tie-low cells of at most 8 loads each, the kit's
fanout limit. The register group's 142 tied inputs take 18. Tie-low serves
every input: the flip-flops' resets are held active and their data, scan
data and scan enable low, the clock gate's enable and test enable are low,
so its clock output stays low and no spare toggles. The tie-high cell of
each group drives nothing, so that an ECO can hold an unused input or an
inactive reset high without a new cell.

Budget and placement
~~~~~~~~~~~~~~~~~~~~

Spare area is at most 0.6 point of utilization on each level: 17,866 um2 of
the base's free area of 2,977,696 um2 and 16,205 um2 of the revision's
2,700,768 um2 (free area as in "Floorplan", from the release 1.2 outlines,
which release 1.4 keeps). With the register group that allows about 46
groups on the base and 42 on the revision. ``checks/utilization`` counts the
utilization with the spares and without them, and both must lie within one
point of 60% and 66%.

The groups are placed by zone (see "Clock tree"), from the placed cells
after the scan stitch:

- register group: at the legal place nearest to the mean place of the
  register file's settings registers (``u_csr``);
- spine: strong groups along its middle line, at equal steps of about
  240 um over the core's height;
- corridor: a strong group at the middle of each of its two stretches across
  the bands (B and C, D and E);
- channels: general groups along each channel's middle line, at most one
  for each 250 um of the channels' length and no more than the budget
  leaves after the groups above and a reserve of three groups. The
  channels share them so that a cell at a channel's edge lies as near a
  group as it can: each group in turn goes to the channel whose edge would
  lie farthest from its nearest group, so the tall channel 2 gets steps of
  about 170 to 190 um and channels 1 and 3 steps of about 350 to 400 um;
- then, while the budget holds another group and a placed cell lies more
  than 150 um (Manhattan) from every group's centre, a general group at the
  middle of the cells near the farthest one that lie as far out as it does.

The spine, corridor and channel groups stand 20 um east or north of the
middle lines, which the clock trunk's buffers follow. The flow stops if a
placed cell then lies more than 330 um from every group's centre; the 20 um
below the rule's 350 um leave room for the cells that the tree and the
repairs add later.

No group stands in an SRAM's pin front, the strip 40 um deep along a
macro's pin edge where its read registers and the banks' write logic sit,
nor in a macro's halo. A group's cells are put on legal sites in abutted
rows, four rows for a general or strong group (a box of about 25 by 15 um)
and eight for the register group (about 52 by 30 um), at the nearest place
where the rows are free of macros, halos and pin fronts, before the
legalization that follows the stitch. They are fixed there (``FIRM`` in the
database, ``FIXED`` in the DEF), and the legalizer moves the other cells off
them. Every standard cell of the final layout, fill and decap cells aside,
then lies within 350 um of a group's centre.

Clocking
~~~~~~~~

Each group's clock gate is hung on its region's tree once the tree is
built and padded: it takes the nearest net of the tree above the region's
gates that drives registers or gates, has a load to spare under the fanout
limit and lies on the gate's side of every band. Its clock pin then arrives
with that net's registers, and no buffer serves it alone. Sorted into a
region like a register in a first trial, each spare gate got a branch of
its own from the tap, balanced down to the registers' depth, and 77 buffers
on the base and 89 on the revision served spare gates alone, all running on
every cycle. Its clock output drives the group's two flip-flops directly
(the register group's through its two ``sg13g2_buf_4``; two
``sg13g2_buf_8`` there loaded the gate's output to 162 ps in a trial on the
revision, over the clock network's 150 ps), and it stays out of the flow's
list of gates whose nets get trees of their own, so the spares
add no tree buffers below their gates; the register group's two leaf
buffers are counted with the tree buffers. The clock-slew mending leaves
nets driven by a spare alone. Nor are the spare flip-flops counted in the
regions' arrivals that set the pads. They arrive one gate delay after a
free register at their gate's place; the clock report lists their clock
pins apart from the register figures, and sign-off's own skew figures
count them. A spare gate's clock pin costs about
3 uW at the typical corner, about 0.15 mW for all groups; it is counted in
sign-off's clock-network power.

Names, scan and equivalence
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every spare cell is named ``spare_<group>_<cell>_<n>``, where the cell is the
master without ``sg13g2_`` and without a drive of ``_1`` (``spare_g17_nand2_0``,
``spare_s3_buf_8_1``, ``spare_reg_sdfrbpq_15``) and every net between spares
``spare_<group>_<kind>_<n>``, so that a later ``[frozen]`` table lists the
spares used with one pattern. Spare gates are marked dont_touch, so that no
repair sizes, buffers or removes them. The spare flip-flops and clock gates
are left free, because the tree builder moves the gates' clock pins onto
its tree, and the spare check holds them instead.

The groups are inserted after the scan stitch, so no spare flip-flop is on a
chain. The chain check leaves out spare flip-flops whose output is open and
reports how many, and the full-scan figure counts the functional flip-flops
only. A spare flip-flop that a change puts to use must be spliced into a
chain like any other, and it takes its reset from a reset net with a load to
spare, since a tie-high on its reset would leave it unknown after reset.

Sign-off's equivalence needs no entry for the spares. The project's own
prover refuses a register that nothing reads, so it removes the spare cells
from its copy of each netlist, as it merges gate copies, after checking that
no spare output reaches a cell outside the spares; a netlist with a spare
output wired to the design fails it. A real dead register still fails. The
spares of release 1.4 are all unused, so a later change that uses some must
take them out of this removal, of the chain check's and the clock report's
exceptions and of the spare check, by their connections.

The spare check
~~~~~~~~~~~~~~~

``checks/spares`` reads a layout's DEF and the flow's list of spares
(written at placement) and passes only if:

- every group of the list is complete: each cell there, of its listed
  master, and no ``spare_`` cell outside the list;
- every spare input is tied to a tie cell of its own group (the register
  group's leaf buffers and flip-flop clocks excepted, see below), and no tie
  drives more than 8 loads;
- every spare output is open, the ties' and the clock path's excepted, and
  the free tie-high drives nothing;
- no spare has moved or changed master since its first legalization, and
  every spare is ``FIRM``;
- each spare flip-flop's clock comes only from its group's clock gate (in
  the register group through one of its two buffers), and that gate's clock
  input from the design's clock tree;
- no spare flip-flop lies on a scan chain of the stitch's table;
- each group's cells lie within a box of 30 um (60 um for the register
  group), no group stands in a pin front, and every standard cell, fill and
  decap cells aside, lies within 350 um of a group's centre;
- the spare area stays within 0.6 point of utilization.

It runs in CI on the placed and the final layouts and in ``make signoff`` on
the final DEFs, and it is seen to fail on layouts with a spare missing, one
moved and one connected.

What the groups serve
~~~~~~~~~~~~~~~~~~~~~

The groups serve a local change: a few gates and a state bit anywhere, a
hold fix, a register of up to 16 bits beside the register file, and a
net of a few millimetres along the spine, the corridor or a channel. A
change of release 1.3's size does not fit them: its 16 read terms stood at
the response registers, about 630 um from the word, its mask nets took about
117 buffers where the die holds about 60 spare buffers, and its word's
reset, scan enable and shift path needed taps. Such a change needs new base
layers. No spare flip-flop is on ``hclk``, so a change inside the AHB slave
needs new base layers too.

Edge-column veto
----------------

``EDGE_VETO`` drops the peaks of the first or the last azimuth column, so that
a track whose peak lies in the column that two engines share is reported by
one of them (Merbabu-TF interface, sections "Edge-column veto" and "Register
map"). Release 1.5 makes it as a metal-only ECO on the spare cells of release
1.4's routed levels. The RTL of release 1.4 (frozen at ``5b00f98``) and its
scripts stay as they are, so make still rebuilds release 1.4's databases. The
change to the RTL, the reference model and the testbench is a set of patches
in ``eco/`` that ``make eco-source`` applies to a copy under
``build/eco/src``; the ECO levels ``merbabu_tf_eco2`` and
``merbabu_tf_strip_eco2`` are the start levels with the patch built from their
spares.

The patch
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``csr``
     - ``select_veto`` (address 0x0034) joins the map; a write to it ends with
       ERROR unless ``mask_free``, like a ``LANE_MASK`` write; the read value is
       ``{30'd0, edge_veto}``; the 2-bit word ``edge_veto`` sits behind a clock
       gate of its own, ``u_veto_clock_gate``, whose enable is the taken write
       or the inverted reset, like every settings gate
   * - ``peak_finder``
     - ``select_valid``'s next value takes the term ``!veto``, where ``veto``
       is ``edge_veto[0]`` with ``centre_column`` 0 or ``edge_veto[1]`` with
       ``centre_column`` 31; the peaks register and its 32 row terms are
       untouched
   * - ``merbabu_tf``
     - the two bits from ``csr`` to the peak finder, as static nets

While the peaks register holds a peak the window cannot advance, so the
selected peak's column is ``centre_column`` in the cycle that sets
``select_valid``. A vetoed peak still leaves the peaks register in its cycle,
so the scan keeps its length, and ``count``, the taps and the candidate all
follow ``select_valid``: the peak takes no number and is not counted. The
enable includes the reset because a reset that is already low at power-up
gives the flip-flops no falling edge, so a two-state simulation would leave
the word at its random start value.

The RTL patch is written in the structure that the spares build: the two
registers and their gate are the RTL's, and every term in front of them is
combinational, so the ECO netlist is equal to the patched RTL register by
register. The model patch adds the register and the veto to the reference
model; the testbench patch adds the register's cases (see "Verification" and
the design review).

Mapping onto the spares
~~~~~~~~~~~~~~~~~~~~~~~

The ECO (``flow/veto_eco_map.py``) reads the start level's final netlist and
DEF and finds the nets that it taps by their function, not by name: it
simulates the netlist on 1,024 random words, with the request address drawn
mostly near 0x30 and 0x34 and the slots often empty, and takes the nets whose
value equals a term of the start's registers. Synthesis names are the same in
both levels, but the repairs are not, so the same term can sit on different
nets. A net is tapped only where it has a load to spare under the fanout
limit of 8, and never on a request register's own output.

.. list-table::
   :header-rows: 1

   * - Term
     - Function on the start netlist
     - Serves
   * - address low
     - ``req_addr`` bits 0, 1, 6 or 7 set (the 0x30 decode's first NAND)
     - select of 0x34
   * - address bits 4 and 5
     - not both set
     - select of 0x34
   * - address bits 2 and 3
     - either set (the 0x30 decode's term of bit 2)
     - select of 0x34
   * - address bit 3
     - clear
     - select of 0x34
   * - upper address
     - bits 8 to 15 clear
     - select of 0x34
   * - write
     - ``req_write``
     - error term
   * - not mask_free
     - ``run``, not idle, or a slot holding an event
     - error term, gate enable
   * - valid write
     - ``req_valid`` and ``req_write``
     - gate enable
   * - read, no intercept answer
     - ``!req_write`` and not ``intercept_ready``
     - read data
   * - reset
     - ``rst_n_sync``
     - gate enable, the flip-flops' reset
   * - scan enable
     - ``scan_en``
     - the gate's test enable, the flip-flops' scan enable
   * - ``req_wdata[1:0]``, ``centre_column[4:0]``
     - the registers' values
     - the word's data, the column decode

The select of 0x34 reuses the decode of 0x30, which differs from it only in
``req_addr[2]``: the decode's term "bit 2 or bit 3" and "bit 3 clear" give "bit
2 set and bit 3 clear", and the decode's other terms are taken as they are.
The ECO then builds, from spare gates:

.. list-table::
   :header-rows: 1

   * - Term
     - Gates
     - From
   * - select of 0x34
     - NOR2, NAND2, NAND2, OR2 and an inverter that drives the select to
       its three loads
     - the general or strong group nearest the tapped decode nets and the
       response registers
   * - not mask_free
     - two inverters that copy it, so that the tapped net takes one load
     - the group nearest the net's driver
   * - error response
     - "read, or write with mask_free" (NAND2), "0x34 taken" (AND2), and an
       OR2 of it with the intercept_ready input of the NOR that drives
       ``resp_error``'s data
     - the group nearest that NOR
   * - read data
     - "read of 0x34" (AND2); for each bit an AND-OR-invert and an inverter on
       ``resp_rdata[i]``'s data
     - for each bit, the group that adds the least wire to its data path
   * - gate enable
     - NAND2 of select and valid write, O21AI with the copy of not mask_free
       and the reset
     - the group nearest its inputs and the word's gate
   * - the word
     - the two flip-flops and the clock gate of one group
     - the general or strong group nearest ``u_csr``'s registers
   * - the bits to the peak finder
     - a buffer for each bit beside the word, and one more every 1,100 um of
       the way
     - the word's group or the nearest one; the group nearest each step
   * - column decode
     - NOR2, NOR2, AND2 (bits 0 to 3 clear), NAND2, NAND2 (their halves set);
       a column bit whose nets have no two loads to spare is copied through
       two inverters
     - the group nearest the column registers
   * - veto term
     - NOR2 (bits 0 to 3 set), NAND2 of each edge with its bit, MUX2 on bit 4,
       a buffer towards ``select_valid``, AND2 on ``select_valid``'s data
     - a second group at the column registers; the AND2 from the group
       nearest ``select_valid``

The error register's data is the NOR of an intercept_ready net and the
inverted request error, whose path is the register's critical one. The ECO
ORs "0x34 taken" into the intercept_ready input, which has about 2 ns to
spare, so the request error's path keeps its wires; where a level's netlist
has no such NOR, an AND on the register's data takes the term. The read-data
terms must sit on the data itself, whose paths have the least slack of the
touched endpoints, so their groups are chosen by the wire that they add to
those paths.

The register group stays whole for a later 16-bit register and lends no
gate: a first mapping took its decode gates for the read data, which would
have left no AND2 for that register's write enable. The ECO checks its own
mapping before it routes: in a copy of the netlist with the pins moved, each
changed register input (``resp_error``, ``resp_rdata[1:0]``,
``select_valid``, the gate's enable and test enable, the word's data, reset
and scan enable) must carry the patched RTL's term, on the random words that
chose the nets and on a second set drawn apart from them, with the
address's low byte uniform. Sign-off's equivalence and the project's prover
then prove the routed netlist.

Spares used and nets changed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's list of each level (``build/LEVEL/veto_eco/mapping.tsv``, run 61) gives
each spare used, its group and its reach: for an output, the farthest cell
that it drives, and for an input, the nearest other cell on the net that it
taps. The base uses 38 spares in 9 groups and the revision 42 in 10, none of
the register group's:

.. list-table::
   :header-rows: 1

   * - Term
     - Base: spare cell, reach (um)
     - Revision: spare cell, reach (um)
   * - the word
     - ``g8_sdfrbpq_0`` 421, ``g8_sdfrbpq_1`` 345, ``g8_slgcp_0`` 12
     - ``g8_sdfrbpq_0`` 197, ``g8_sdfrbpq_1`` 414, ``g8_slgcp_0`` 95
   * - gate enable
     - ``g8_nand2_0`` 232, ``g8_o21ai_0`` 24
     - ``g8_nand2_0`` 200, ``g8_o21ai_0`` 29
   * - hold of the word's inputs
     - ``g8_dlygate4sd3_0`` 132, ``s4_dlygate4sd3_0`` 246, ``s5_dlygate4sd3_0`` 421
     - ``g8_dlygate4sd3_0`` 135, ``s4_dlygate4sd3_0`` 229, ``g9_dlygate4sd3_0`` 197
   * - select of 0x34
     - ``g9_nor2_0`` 113, ``g9_nand2_0`` 151, ``g9_nand2_1`` 124, ``g9_or2_0`` 29, ``g9_inv_2_0`` 177
     - ``g9_nor2_0`` 79, ``g9_nand2_0`` 132, ``g9_nand2_1`` 82, ``g9_or2_0`` 29, ``g9_inv_2_0`` 191
   * - copy of not mask_free
     - ``g8_inv_2_0`` 231, ``g8_inv_2_1`` 22
     - ``g8_inv_2_0`` 244, ``g8_inv_2_1`` 22
   * - error response
     - ``g8_nand2_1`` 249, ``g8_and2_0`` 19, ``g8_or2_0`` 236
     - ``g8_nand2_1`` 229, ``g8_and2_0`` 19, ``g8_or2_0`` 210
   * - read data
     - ``g9_and2_0`` 170, ``g9_a21oi_0`` 172, ``g9_inv_2_1`` 372, ``g10_a21oi_0`` 176, ``g10_inv_2_0`` 550
     - ``g9_and2_0`` 183, ``g9_a21oi_0`` 186, ``g9_inv_2_1`` 315, ``g10_a21oi_0`` 236, ``g10_inv_2_0`` 427
   * - veto bits to the peak finder
     - ``g8_buf_4_0`` 689, ``g9_buf_4_0`` 689, ``g12_buf_4_0`` 874, ``g13_buf_4_0`` 698
     - ``g8_buf_4_0`` 1002, ``g9_buf_4_0`` 556, ``g28_buf_4_0`` 1002, ``g12_buf_4_0`` 955, ``s8_buf_8_0`` 788, ``s8_buf_8_1`` 955
   * - column decode
     - ``g18_nor2_0`` 10, ``g18_nor2_1`` 19, ``g18_and2_0`` 180, ``g18_nand2_0`` 177, ``g18_nand2_1`` 173
     - ``g6_inv_2_0`` 32, ``g6_inv_2_1`` 9, ``g6_nor2_0`` 10, ``g6_nor2_1`` 19, ``g6_and2_0`` 255, ``g6_nand2_0`` 243, ``g6_nand2_1`` 247
   * - veto term
     - ``g17_nor2_0`` 177, ``g17_nand2_0`` 874, ``g17_nand2_1`` 698, ``g17_mux2_0`` 234, ``g17_buf_4_0`` 8, ``g17_and2_0`` 279
     - ``g31_nor2_0`` 247, ``g31_nand2_0`` 788, ``g31_nand2_1`` 785, ``g31_mux2_0`` 213, ``g31_buf_4_0`` 634, ``g18_and2_0`` 634

The revision's column bit 0 has no two loads to spare, so two inverters copy
it, and its veto bits travel about 2,500 um, so each takes two more buffers
(``sg13g2_buf_8`` of the spine group ``s8``). On the base the router could not
reach the delay cells of groups ``g9`` and ``g10`` past the fixed wires, so
``flow/veto_eco_avoid.tsv`` leaves them out and those of ``s4`` and ``s5`` serve.

The changed nets are the new nets of the spares' outputs, the design nets
that the spares tap or whose loads move, and the tie nets whose loads move
to design nets:

.. list-table::
   :header-rows: 1

   * - Nets
     - Base
     - Revision
   * - new
     - 37
     - 41
   * - design nets tapped or cut
     - 24
     - 24
   * - tie nets of the used spares
     - 22
     - 23
   * - total rerouted (clock nets among them)
     - 83 (0)
     - 88 (0)

The tapped design nets are the decode terms, the copies' and the select's
sources, the reset and scan-enable nets, ``req_wdata[1:0]``, the column
registers' outputs and the predecessor's output; the cut ones are the four
data nets whose register input moves. No clock net is touched: the word's
gate keeps its clock input and its output net.

Estimate and bounds: about 40 spares and 85 nets rerouted on each level. The
ECO levels' goals allow the estimate plus a quarter, 50 spares and 106 nets
(``nets_rerouted``, sign-off's frozen figure).

Clocking, reset and scan of the word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The word's gate is its group's spare gate, already a sink of its region's
tree on a free leaf. Its enable and test enable move from their ties to the
gate enable and to a scan-enable net that drives design gates' test enables,
so the gate drives exactly the two flip-flops and no other cell gains a clock
arrival. The flip-flops arrive one gate delay after the free registers of
that leaf, late among the design's registers; their arrival is reported with
the clock figures.

Each flip-flop takes its reset from a net of the register file's reset
(``rst_n_sync``) and its scan enable from a scan-enable net, each where a
load is to spare. The pair is spliced into a ``clk`` chain beside the
register file, behind the register file's chain flip-flop within 350 um that
is clocked latest at the fast corner, a settings or counter register whose
output has slack to spare, and before its successor, whose scan data moves
onto the pair's second bit. The chain's length grows by two in the stitch's
table, which the ECO writes again. The register file's flip-flops within
reach are clocked earlier than the pair, so a spare delay cell takes the
pair's scan data from the predecessor, and two more take the data from the
request registers (``req_wdata[1:0]``). Hold at these inputs is timed with
the other touched endpoints.

Routing and the frozen layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No cell is added, removed, moved or resized, ties and fill included. A used
spare keeps its place and master, its inputs move from its ties to design
nets, and a tie that loses all its loads keeps its net. The ECO rewires the
start DEF by its plan and routes only the changed nets: in a scratch copy,
every other net becomes a fixed special net with its own wires, so that the
router takes them as obstacles, and the changed nets are routed in Metal1 to
Metal5 and their vias. Their wires are then spliced back into the rewired
DEF. A tapped net is routed again whole, so its wires change too. Where
the router leaves a violation within 20 um of a used spare, that spare is
left out of the next attempt's mapping (for the word's flip-flops or gate,
the whole pair and gate, so that another group's pair serves), up to five
attempts; a violation farther from every used spare stops the ECO. Setup,
hold and slew are met by the choice of groups, the buffers and the delay
cells above; no diode can be added, so an antenna violation stops the ECO.

Each ECO level's sign-off configuration keeps, against release 1.4's final
DEF of its level: ports, the netlist (every cell's connections), pins, pin
order, outline, placement, base layers (the same cells in the same places,
fill included) and the clock tree, and the layers above Metal5. The
exceptions are every spare whose connections change, every cell that gains a
clock arrival (the word's gate and flip-flops, already among them) and every
design cell whose input the ECO moves onto its terms (the NOR in front of
``resp_error``, ``resp_rdata[1:0]``, ``select_valid`` and the chain
successor), generated from the ECO's lists by ``flow/frozen_except.py`` and
checked against them by ``make frozen-except``. Sign-off refuses an
exception that matches no change, so the netlist is kept: without it the
spares' new connections are no change of a kept kind. The goals are 0 cells
added, removed, moved and resized, and a bound on the nets rerouted.

Equivalence, chains and the spare check by connection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO writes a list of the spares that it uses (``spares_used.tsv``: cell,
group, master, role, the RTL cell it builds and every pin's net after the
ECO), beside the final netlist as ``LEVEL_spares_used.tsv``. From it:

- the project's prover removes only spares whose outputs reach no design
  cell; it checks each used flip-flop and gate against the list, pin by pin,
  and renames it to the RTL cell that it builds (``u_csr.edge_veto[i]``,
  ``u_csr.u_veto_clock_gate.u_cell``) before the proof, in the patched copy
  with that copy's synthesis stages. A used flip-flop or gate with no row,
  or a row whose connections differ, fails it;
- the chain check counts a used flip-flop as a functional flip-flop and
  needs it on a chain; the clock report counts it as a register and lists
  its arrival apart;
- the spare check holds every listed spare to its place, master and listed
  connections, needs each to reach the design, and keeps every release 1.4
  rule for the others. It fails on a layout where a listed spare is still
  tied and on one where an unlisted spare is connected.
- utilization without spares counts the used ones as design cells.

Masks
~~~~~

``checks/mask_compare`` compares each ECO level's GDS with release 1.4's,
layer by layer (shape counts and the area of their XOR) and instance by
instance. Every layer other than Metal1 to Metal5 and Via1 to Via4 must be
identical, and the list of the layers that differ goes into the hand-off as
the masks that the chip must make new. It fails on a GDS with one cell moved.

Touched endpoints
~~~~~~~~~~~~~~~~~

The endpoints that the ECO touches kept this slack in release 1.4, on
sign-off's extraction of run 59 (functional constraints, ``flow/veto_eco_timing.tcl``):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup, slow, base / revision (ns)
     - Hold, fast, base / revision (ns)
   * - ``resp_rdata[0]`` data
     - 0.943 / 0.828
     - 0.407 / 0.419
   * - ``resp_rdata[1]`` data
     - 0.858 / 1.030
     - 0.467 / 0.434
   * - ``resp_error`` data
     - 1.889 / 1.240
     - 0.478 / 0.573
   * - ``select_valid`` data
     - 3.027 / 2.789
     - 0.247 / 0.280
   * - the chain successor's scan data (``g_counter[4].count[21]`` /
       ``lane_mask[15]``)
     - 5.616 / 5.549
     - 0.217 / 0.241
   * - the word's data, scan data and gate enable
     - unconstrained (tied)
     - unconstrained (tied)

The read-data endpoints are the tightest: the ECO adds two gates to their
data paths, so their terms are built in the groups that add the least wire
to those paths (design review, finding on the read and error terms). The ECO
extracts the routed level and times it at both corners, one corner a
session: it stops if a touched endpoint's setup falls below +0.15 ns or its
hold below 0, if the design's worst setup falls below +0.15 ns or its worst
hold below 0, or on any slew, capacitance or fanout miss. The touched
endpoints include the word's reset pins (recovery and removal).
