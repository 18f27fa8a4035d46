Merbabu-TF interface
====================

Merbabu-TF takes detector hits on its west port, votes for track parameters in a
grid of 32 azimuth columns by 32 slope rows, and sends one candidate for each
local maximum of a finished event on its east port. You load the intercepts,
the weight table and the thresholds over AHB-Lite, and read the counters the
same way. This document gives everything that is seen at the ports and in the
registers. Clock figures assume ``clk`` at 150 MHz and ``hclk`` at 75 MHz.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Function
   * - ``clk``
     - 1
     - in
     -
     - engine clock, 150 MHz
   * - ``rst_n``
     - 1
     - in
     - async
     - engine reset, low active
   * - ``hclk``
     - 1
     - in
     -
     - AHB clock, 75 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - 1
     - in
     - ``hclk``
     - AHB reset, low active, released in step with ``hclk``
   * - ``hit_valid``
     - 1
     - in
     - ``clk``
     - a hit is offered
   * - ``hit_data``
     - 48
     - in
     - ``clk``
     - the hit
   * - ``hit_ready``
     - 1
     - out
     - ``clk``
     - the engine takes a hit in this cycle
   * - ``cand_valid``
     - 1
     - out
     - ``clk``
     - a candidate is sent in this cycle
   * - ``cand_data``
     - 64
     - out
     - ``clk``
     - the candidate
   * - ``ahb_hsel`` ... ``ahb_hwdata``
     - 
     - in
     - ``hclk``
     - AHB-Lite slave inputs (``haddr`` is 16 bits)
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - 32, 1, 1
     - out
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``test_mode``
     - 1
     - in
     - static
     - scan test; bypasses the reset synchronizer
   * - ``scan_en``
     - 1
     - in
     - static
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - 16, 16
     - in, out
     -
     - scan chains 0 to 15; chain 15 is on ``hclk``

All outputs come straight from flip-flops.

Hit link
--------

A hit is transferred on every rising edge of ``clk`` at which ``hit_valid`` and
``hit_ready`` are both high. ``hit_data`` is held with ``hit_valid`` until the
transfer, as on any valid/ready link; the engine does not depend on it, and a
sender may withdraw a hit that was not taken.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - u, unsigned
   * - 31:16
     - z, unsigned
   * - 33:32
     - layer
   * - 45:34
     - event tag
   * - 46
     - last hit of the event
   * - 47
     - reserved, ignored

``hit_ready`` is low while the engine is in reset, while ``CTRL.run`` is 0, and
while the hit FIFO (32 entries) cannot take another hit. It follows those
conditions one cycle late, and the FIFO keeps room for the one hit that can
arrive in that cycle, so no hit is ever lost.

Events
------

An event is the sequence of hits up to and including one whose last flag is
set. Its candidates carry the event tag of that last hit. Hits are processed in
the order received. An event with no last-flag hit yet stays open; the engine
waits for more hits.

The accumulator holds four event slots, used in turn. Each hit is issued as
eight updates, one a cycle. When an event's last hit has been issued, issue
stops, the updates in flight are written, the event's column scan runs, and
issue resumes with the next event in the next slot only after the scan has made
its last read. Hits keep arriving into the FIFO during the scan. So at most one
event lies between its last hit and the end of its scan, a slot is never
entered while its scan is pending, and the case of all four slots waiting for
their scans cannot arise.

Vote arithmetic
---------------

The grid has columns ``c`` = 0 to 31 and rows ``r`` = 0 to 31. Lane ``l`` (0 to
15) owns rows ``2l`` and ``2l+1``; the low bit of the row is the row bit.

Window. For a hit on layer ``L``, let ``t = u - WINDOW[L].offset`` as a signed
17-bit difference. The base column ``b`` is 0 if ``t`` is negative, otherwise
``min(t >> WINDOW[L].shift, 28)``. The hit votes in columns ``b`` to ``b+3``.

Updates. The hit is issued as eight updates in this order: column ``b`` row bit
0, column ``b`` row bit 1, column ``b+1`` row bit 0, and so on to column
``b+3`` row bit 1. Each update reaches all 16 lanes at once.

Distance. For cell ``(c, r)`` the lane reads the intercept word at index
``{L, r[0], c}`` (8 bits: layer, row bit, column) of its own memory. The word
holds ``u_i`` in bits 15:0 and ``z_i`` in bits 31:16.

- ``du = u - u_i`` and ``dz = z - z_i``, as signed 17-bit differences.
- ``au = min(|du|, 1023)`` and ``az = min(|dz|, 1023)``.
- ``d2 = au*au + az*az`` (21 bits).
- ``k = min(d2 >> WEIGHT_CFG[L].dist_shift, 31)``; a shift of 21 or more gives 0.
- ``vote = (TABLE[k] * WEIGHT_CFG[L].scale) >> 6``, between 0 and 1016.

Accumulation. Each cell of the event's slot holds an unsigned 16-bit sum that
starts at 0 for every event. ``sum = min(sum + vote, 65535)``. A sum that
reaches 65535 stays there for the rest of the event. A cell that no hit of
the event covers reads 0. An update adds to one cell in each lane, 16 cells in
all, and it saturates a cell when ``sum + vote`` exceeds 65535. ``SAT_COUNT``
counts the updates that saturate at least one of their cells.

Peak test
---------

When the event ends, its slot is scanned column by column in increasing column
order; a column that no hit of the event touched is taken as zero and costs no
cycle. A cell ``(c, r)`` with value ``v`` is a peak when all of these hold,
with cells outside the grid taken as 0:

- ``v >= THRESHOLD`` and ``v >= 1``;
- ``v`` is strictly greater than each of its eight neighbours that comes
  earlier in scan order (a lower column, or the same column and a lower row);
- ``v`` is greater than or equal to each neighbour that comes later.

So a plateau of equal values yields its first cell in scan order, and two equal
cells side by side yield only the earlier one. A plateau that is not convex
can still give more than one peak; each is reported.

The threshold is the value that ``THRESHOLD`` held when the event's scan
started.

Centroid
--------

For each peak, over the 3x3 cells around it (outside the grid counts as 0):

- ``S = sum of v`` (up to 20 bits);
- ``Mx = sum of (dc * v)`` and ``My = sum of (dr * v)``, where ``dc`` and
  ``dr`` are the cell's column and row minus the peak's, each -1, 0 or 1;
- ``x = trunc(128 * Mx / S)`` and ``y = trunc(128 * My / S)``, rounded toward
  zero, each between -128 and 128.

Candidates
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - event tag
   * - 16:12
     - peak column
   * - 21:17
     - peak row
   * - 30:22
     - x offset, two's complement, 1/128 column
   * - 39:31
     - y offset, two's complement, 1/128 row
   * - 55:40
     - ``min(S, 65535)``
   * - 63:56
     - candidate number within the event, from 0, held at 255 once reached

``cand_valid`` is high for one cycle for each candidate, with ``cand_data``
valid in that cycle. There is no back-pressure. An event's candidates leave in
scan order (column, then row), and all of one event's candidates leave before
any of the next. An event with no peak sends nothing.

Up to 16 peaks can lie in one column. Sums and moments are formed for one peak
a cycle, and the scan pauses while peaks wait, so none is lost.

Lane mask
---------

``LANE_MASK`` silences a lane whose intercept memory has failed. Loading far
intercepts does not serve there, because the stuck bits corrupt them.
History: the register came with release 1.3, made as a functional ECO on
release 1.2's layouts, and is part of the RTL from release 1.4 on; its
function is the same in both.

A masked lane's votes are 0. The lane still reads its memory and takes part in
every update, so the rule that a cell starts at 0 for every event and the
touched columns are the same as without the mask. Its cells, rows ``2l`` and
``2l+1`` of lane ``l``, read 0 in the scan of every event.

A peak whose 3x3 window holds a row of a masked lane is not reported. Masking
lane ``l`` therefore drops the peaks of rows ``2l-1`` to ``2l+2`` (rows outside
the grid do not exist), so that a track across the masked rows never leaves as
two displaced candidates and no centroid is pulled by a row of zeros. The peak
rule, the sums and the moments of the other cells are unchanged, and a dropped
peak is not counted in ``CAND_COUNT`` and takes no candidate number.
Latency, throughput and the counters follow the same rules as without a mask.
A peak dropped by the mask takes no output cycle, so the event's later
candidates can leave earlier than without the mask.

A write to ``LANE_MASK`` is taken only while ``CTRL.run`` is 0, the engine is
idle and no slot holds an event (``STATUS[19:16]`` = 0); otherwise it ends
with ERROR and changes nothing. An open event blocks the write too, so no
event is accumulated under two masks. A read is served at any time. ``rst_n``
clears the mask.

With ``LANE_MASK`` = 0 the engine behaves as release 1.2, apart from the
register itself: release 1.2 answers every transfer to 0x0030 with ERROR.

Edge-column veto
----------------

``EDGE_VETO`` drops the peaks of the first or the last azimuth column. The
sorter sends the hits near a quadrant boundary to both neighbouring engines,
so a track whose peak lies in the shared edge column is found by both. The
last column of one engine is the first column of the next one around the
ring, so set the same bit on all four engines: with bit 1 set everywhere,
each shared column is dropped by the engine on which it is the last column
and reported by its neighbour, on which it is column 0. Setting bit 1 on one
engine and bit 0 on the neighbour that shares that column drops the track on
both.
A track that peaks one column further in on one engine (column 1 or 30) is
still reported by both engines, even when its 3x3 window holds the edge
column; the trigger's candidate merger keeps handling that case. History: the
register comes with release 1.5, made as a metal-only ECO on the spare cells
of release 1.4's layouts.

A vetoed peak is not reported, takes no candidate number and is not counted in
``CAND_COUNT``; the event's other candidates are numbered from 0 without a
gap. The peak rule, the sums and moments of the other peaks and the lane
mask's rule are unchanged. A vetoed peak still takes its cycle in the scan, so
latency and throughput are the same with and without the veto.

A write to ``EDGE_VETO`` follows ``LANE_MASK``'s rule: it is taken only while
``CTRL.run`` is 0, the engine is idle and no slot holds an event
(``STATUS[19:16]`` = 0); otherwise it ends with ERROR and changes nothing. A
read is served at any time, and bits 31:2 read 0. ``rst_n`` clears the word.

With ``EDGE_VETO`` = 0 the engine behaves as release 1.4, apart from the
register itself. Release 1.4 answers every transfer to 0x0034 with ERROR, so
one read tells you which release an engine carries.

Latency and throughput
----------------------

Latency is counted from the clock edge that transfers an event's last hit to
the edge at which ``cand_valid`` of its candidate is high. For a
single-candidate event of one track (four hits, one on each layer) sent back to
back to an engine that holds no earlier event, the latency is at most 128
cycles. In general it is about ``8N + 38 + 2T`` cycles for ``N`` hits and ``T``
touched columns, so events with more hits are not bounded by this figure. An
event that arrives while another is still in the engine also waits for that
event's issue and scan.

A 160-hit event of 40 tracks takes at most 1,500 cycles from the transfer of
its first hit, on an idle engine, to its last candidate. In sustained traffic
the interval between the ends of consecutive events' scans is also within
1,500 cycles.

Register map
------------

Every register is 32 bits. Only word transfers (``hsize`` = 2) at word
addresses are served. Fields not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D54_0010
     - [31:16] 0x4D54, [15:0] lane count
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - [0] run; [1] clear counters, reads 0
   * - 0x0008
     - ``STATUS``
     - RO
     - 0x0000_0002
     - [0] run; [1] idle; [13:8] FIFO level (0 to 32); [19:16] one bit for
       each slot that holds an event
   * - 0x000C
     - ``THRESHOLD``
     - RW
     - 0x0000_0100
     - [15:0] peak threshold
   * - 0x0010 + 4L
     - ``WINDOW[L]``
     - RW
     - 0x000B_0000
     - [15:0] offset, [19:16] shift; L = layer 0 to 3
   * - 0x0020 + 4L
     - ``WEIGHT_CFG[L]``
     - RW
     - 0x0000_0040
     - [7:0] scale, [12:8] dist_shift
   * - 0x0030
     - ``LANE_MASK``
     - RW
     - 0
     - [15:0] one bit for each lane, 1 = the lane casts no vote (since release 1.3);
       with fewer than 16 lanes (``ID[15:0]``), the bits of the absent lanes read
       0 and drop nothing
   * - 0x0034
     - ``EDGE_VETO``
     - RW
     - 0
     - [0] the peaks of column 0 are not reported; [1] the peaks of column 31
       are not reported (since release 1.5)
   * - 0x0040
     - ``HIT_COUNT``
     - RO
     - 0
     - hits transferred on the hit link
   * - 0x0044
     - ``EVENT_COUNT``
     - RO
     - 0
     - events whose scan has ended
   * - 0x0048
     - ``CAND_COUNT``
     - RO
     - 0
     - candidates sent
   * - 0x004C
     - ``SAT_COUNT``
     - RO
     - 0
     - updates in which a sum saturated
   * - 0x0050
     - ``STALL_COUNT``
     - RO
     - 0
     - cycles with ``hit_valid`` high and ``hit_ready`` low, out of reset
   * - 0x0100 + 4k
     - ``TABLE[k]``
     - RW
     - 0
     - [7:0] weight for index k = 0 to 31
   * - 0x8000 + 0x400l + 4i
     - ``INTERCEPT[l][i]``
     - RW
     -
     - lane l = 0 to 15, index i = ``{layer, row bit, column}``; [15:0] u,
       [31:16] z; with fewer than 16 lanes, the absent lanes' addresses are
       unmapped

The counters are 32 bits and wrap. Writing 1 to ``CTRL.clear`` sets all five to
0 at the ``clk`` edge at which a ``CTRL.run`` written with it takes effect, and
a count due at that edge is lost. ``HIT_COUNT`` and ``STALL_COUNT`` count a hit
or a stalled cycle one ``clk`` cycle after it, so a clear loses the hit
transferred one edge before that edge, and the stall of the cycle that ends
one edge before it.

The engine is *idle* when the FIFO is empty, no update, scan or candidate is in
flight, and no finished event waits for its scan. An open event (hits without
a last flag) does not prevent idle.

AHB-Lite transfers
------------------

The slave takes a transfer when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are high. ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are ignored; a
burst is served as single transfers. IDLE and BUSY transfers, and cycles with
``ahb_hsel`` low, get a zero-wait OKAY.

Every transfer that is taken crosses into the ``clk`` domain, so its data
phase has wait states, except one with a wrong ``ahb_hsize`` or
``ahb_haddr[1:0]``, which gets ERROR without crossing, and one taken while the
``clk`` domain is in reset, which gets ERROR at once or after its request has
started to cross. The table counts ``hclk`` edges from the one that
samples the address phase to the one at which ``ahb_hreadyout`` is high, with
``clk`` at twice the ``hclk`` rate. A transfer is alone when its address phase
is sampled three or more ``hclk`` edges after the edge that ended the slave's
previous transfer; one that comes sooner first waits for the previous
handshake to return to zero. These are the figures of simulation; in silicon
a synchronizer that resolves late can add a cycle.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Alone, at most
     - After another, at most
   * - Register read / write, OKAY
     - 6 / 7
     - 9 / 9
   * - ``INTERCEPT`` read / write (four more ``clk`` cycles for the lane's
       memory)
     - 8 / 9
     - 11 / 11
   * - Read / write ending with ERROR after the crossing
     - 7 / 8
     - 10 / 10
   * - Wrong ``ahb_hsize`` or ``ahb_haddr[1:0]`` (ERROR at once)
     - 2
     - 2
   * - Any other transfer while the ``clk`` domain is in reset
     - 4 if sampled at the first ``hclk`` edge after ``rst_n`` falls, else 3
     - 4 if sampled at the first ``hclk`` edge after ``rst_n`` falls, else 3

A transfer ends with OKAY, or with the two-cycle ERROR response, for these:

- ``ahb_hsize`` other than 2, or ``ahb_haddr[1:0]`` other than 0;
- an address that the map does not list;
- a write to ``ID``, ``STATUS`` or a counter;
- any access to ``INTERCEPT``, or a write to ``WINDOW``, ``WEIGHT_CFG`` or
  ``TABLE``, unless ``CTRL.run`` is 0 and the engine is idle;
- a write to ``LANE_MASK`` unless ``CTRL.run`` is 0, the engine is idle and
  ``STATUS[19:16]`` is 0 (since release 1.3; in release 1.2 the address is
  unmapped);
- a write to ``EDGE_VETO`` under the same rule (since release 1.5; in release
  1.4 the address is unmapped);
- any transfer while the ``clk`` domain is in reset (see below).

A transfer that ends with ERROR changes nothing. Reads of ``WINDOW``,
``WEIGHT_CFG``, ``TABLE``, ``THRESHOLD``, ``LANE_MASK``, ``EDGE_VETO`` and the
counters are served at any time.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AHB against the running engine on intercepts, weight table or layer
       settings
     - ERROR, nothing changes; stop the engine (``CTRL.run`` = 0) and wait for
       ``STATUS.idle`` first
   * - ``CTRL.run`` cleared with hits in the FIFO
     - ``hit_ready`` falls; hits already taken are processed, and events whose
       last hit was taken finish and send their candidates
   * - ``THRESHOLD`` written during an event
     - applies to every scan that starts after the write lands in the ``clk``
       domain; whether it applies to an event whose last hit has already been
       taken is free
   * - Counter read while counting
     - returns the count at the ``clk`` cycle in which the read is performed;
       all 32 bits come from that one cycle
   * - Scan against updates on the accumulator's read port
     - never together: issue stops for the scan and resumes after its last read
   * - FIFO full
     - ``hit_ready`` low, no hit lost
   * - Sum saturation
     - the sum holds at 65535; ``SAT_COUNT`` counts the update
   * - Plateaus and ties in the 3x3 test
     - the peak rule above; the earlier cell in scan order wins
   * - Many peaks in one column
     - one candidate a cycle, in row order; the scan pauses meanwhile
   * - Candidate queue full
     - the scan pauses; no peak is lost and order is kept
   * - Windows at the grid edges
     - the base column is clamped to 0 to 28; cells outside the grid count as 0
       in the peak test and the sums
   * - Unmapped address or unusual transfer size
     - ERROR, nothing changes
   * - ``LANE_MASK`` written while ``CTRL.run`` is 1 or the engine is not
       idle (since release 1.3)
     - ERROR, the mask is unchanged
   * - ``LANE_MASK`` written while an event is open, idle and ``CTRL.run`` = 0
       (since release 1.3)
     - ERROR, the mask is unchanged, because ``STATUS[19:16]`` is not 0; send
       the event's last hit and wait for its scan to end first
   * - ``LANE_MASK`` written once ``STATUS.idle`` is 1 and ``STATUS[19:16]`` is
       0, with ``CTRL.run`` = 0 (since release 1.3)
     - OKAY; every event whose first hit is taken after the write is
       accumulated and scanned under the new mask
   * - Peak next to a masked lane's rows (since release 1.3)
     - not reported; the scan, the counters and the other peaks are as
       without the mask
   * - ``rst_n`` with a mask set (since release 1.3)
     - the mask returns to 0 with the other ``clk`` registers; a ``LANE_MASK``
       transfer in the first cycles after the reset follows the rule for any
       transfer after ``rst_n`` below
   * - ``EDGE_VETO`` written while ``CTRL.run`` is 1, the engine is not idle
       or an event is open (since release 1.5)
     - ERROR, the word is unchanged
   * - ``EDGE_VETO`` written once ``STATUS.idle`` is 1 and ``STATUS[19:16]`` is
       0, with ``CTRL.run`` = 0 (since release 1.5)
     - OKAY; every event whose scan starts after the write is scanned under
       the new word
   * - Peak in column 0 with ``EDGE_VETO[0]`` set, or in column 31 with
       ``EDGE_VETO[1]`` set (since release 1.5)
     - not reported, no candidate number, not counted; the scan's length, the
       counters and the other peaks are as without the veto
   * - Peak in column 1 or 30 whose window holds the vetoed edge column
       (since release 1.5)
     - reported as without the veto
   * - Bit 1 on one engine and bit 0 on the neighbour that shares the column
       (since release 1.5)
     - a track in the shared column is reported by neither engine; set the
       same bit on every engine
   * - Edge-column veto with a lane masked (since release 1.5)
     - both rules apply; a peak is reported only if neither drops it
   * - ``rst_n`` with ``EDGE_VETO`` set (since release 1.5)
     - the word returns to 0 with the other ``clk`` registers, including a
       reset that is already low at power-up; a read in the first cycles
       after the reset follows the rule for any transfer after ``rst_n``

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does
   * - ``rst_n`` alone
     - 5 ``hclk`` cycles from the fall to the rise, with both clocks running
     - clears all ``clk`` state seen at the ports and in the registers: FIFO,
       pipelines, slots and touched bits, counters, ``CTRL``, ``THRESHOLD``,
       ``WINDOW``, ``WEIGHT_CFG``, ``TABLE``, ``LANE_MASK`` and ``EDGE_VETO``
       (release 1.5) return to their reset values.
       Registers that only carry data behind a valid flag keep no reset. The intercept memories become
       undefined. ``hit_ready`` and ``cand_valid`` are low.
   * - ``hresetn`` alone
     - 4 ``hclk`` cycles from the fall to the rise, with ``clk`` running, at a
       period of at most 1.5 ``hclk`` periods
     - clears the AHB slave and the handshake flags. The engine runs on
       undisturbed. ``ahb_hreadyout`` is high and ``ahb_hresp`` low.
   * - both
     - 5 ``hclk`` cycles from the fall to the rise, with both clocks running
     - both of the above

The bridge works for any ``clk`` period up to 1.5 ``hclk`` periods. With a
slower ``clk``, a minimum-length ``hresetn`` can end before the ``clk`` side has
seen the abandoned request fall, and the first read after it can return the
abandoned transfer's data.

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer, so the ``clk`` domain leaves reset on the second ``clk`` edge
after ``rst_n`` rises: the cycle after that edge is its first out of reset.
``hresetn`` acts directly on the ``hclk`` flip-flops, and a transfer in the
first address phase after it rises is served.

While the ``clk`` domain is in reset, ``hit_ready`` is low and every AHB
transfer ends with ERROR. The AHB slave learns of that reset through a
synchronizer, so a transfer whose address phase is sampled within 4 ``clk``
periods plus 2 ``hclk`` cycles after ``rst_n`` rises may also end with ERROR;
later ones are served. That is 4 ``hclk`` cycles at 150 and 75 MHz and 8 with
``clk`` at 1.5 ``hclk`` periods, and it allows each synchronizer one cycle
more than it takes in simulation. A read in that window that is served can
take one ``hclk`` cycle more than the table gives.
After ``rst_n``, ``CTRL.run`` is 0, so ``hit_ready`` stays low until you set it.

Any assertion of ``rst_n`` can corrupt the intercept memories, because it can
fall while a memory is being accessed. Reload all of them before setting
``CTRL.run`` again.

A transfer in progress when ``rst_n`` falls ends within 6 ``hclk`` cycles of
the fall, with ERROR or OKAY, and is never performed after the reset ends; a
read that ends with OKAY returns the value before the reset. A
transfer in progress when either reset falls is abandoned. A write in it
may have been performed or not, but never in part: the request word that
crosses to ``clk`` is held unchanged until the request is acknowledged, and the
reset clears only the handshake flags.

Test
----

With ``scan_en`` high the flip-flops form 16 chains from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 are on ``clk`` and chain 15 on ``hclk``; both
clocks run at 25 MHz in shift. ``test_mode`` high bypasses the ``rst_n``
synchronizer, so ``rst_n`` acts directly. While ``scan_en`` is high the SRAMs
are disabled and every clock gate is open. In functional use both are held at 0.
