Merbabu-TF design review
========================

The plan was reviewed before design work by reading it against the
requirements, in three passes: ordinary operation, limits and mode changes, and
budgets. A second reading of the plan added cases 10 to 13. Cases 26 to 30
were found while the clock tree by region was planned, and cases 31 to 37 by
an independent reading of the new clock-tree section against the
requirements, with the tree stage's figures of run 46. Each row gives the
failing case, its severity, the fix now in the specification, and the test or
run that covers it. Runs named ``test=...`` are runs of the top-level
testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two events back to back: updates of the second event reach port B while
       the first event's scan reads it, so cells of one event carry the other's
       votes
     - serious
     - issue stops at the hit boundary when a scan is due; the scan follows the
       last update's write; issue resumes after the scan's last read
     - ``test=overlap`` (back-to-back events with overlapping windows, checked
       candidate by candidate), ``test=many_peaks``; assertion in
       ``acc_bank`` that port B never has two requesters
   * - 2
     - A many-peak event waits for its scan while three short events follow,
       and a fifth event enters the first event's slot with its touched bits
       still set
     - moderate
     - a slot is entered only after its scan has ended; the scan clears its
       touched bits
     - ``test=many_peaks`` (many-peak event followed by a burst of one-hit
       events); assertion in ``hit_intake`` that issue never enters a slot
       whose scan is pending
   * - 3
     - ``hresetn`` alone with a write in the first address phase after its
       release: a synchronizer on ``hresetn`` drops the write and answers OKAY
     - serious
     - ``hresetn`` clears the ``hclk`` flip-flops directly; its release is
       timed as a synchronous input
     - ``test=reset_ahb``, ``test=reset_both`` (write and read in the first
       cycle after reset), ``test=reset_clk`` (ERROR during ``rst_n`` alone)
   * - 4
     - ``B_DLY`` of the two-port SRAMs left untied; the SRAM model ignores it,
       so simulation, equivalence and timing all pass
     - serious
     - ``A_DLY`` and ``B_DLY`` of every macro (32 pins) tied high in the
       wrappers
     - the floorplan and scan check on the placed netlist, seen to fail on a
       netlist with one pin tied low
   * - 5
     - The latency bound stated for every single-candidate event; a track with
       noise hits gives 141 cycles and a queued event about 149
     - serious
     - the bound applies to a single-track event of four hits sent to an idle
       engine; other events report ``queued_latency_cycles``
     - ``test=latency`` in several window geometries up to 16 touched columns,
       bounded by the locked goal
   * - 6
     - Six intercept SRAMs beside a 170 um spine leave 51 um for halos in a
       core about 2,720 um wide
     - serious
     - bands A and F hold four intercept SRAMs and one bank; the spine is
       200 um; the floor on routed cell area is stated
     - the floorplan script, which derives the bands from the LEF sizes and
       fails when one does not fit
   * - 7
     - One divider pair at 12 cycles a candidate makes a 40-candidate event
       take about 1,790 cycles
     - moderate
     - the dividers are pipelined and take one candidate a cycle; the scan
       pauses while peaks wait
     - ``test=workload`` and ``test=event`` (``event_cycles`` against the
       locked goal), ``test=many_peaks``
   * - 8
     - The revision cannot be 1.5 times as wide as tall with fixed west, east
       and south pins
     - moderate
     - the ratio binds the base; the revision is the base width by 0.94 of the
       base height
     - the outline goals of both levels and the pin comparison
   * - 9
     - ``event_cycles`` taken from the first acceptance in sustained traffic
       includes the previous event's FIFO backlog
     - moderate
     - measured from the first hit on an idle engine, and in sustained traffic
       as the interval between the ends of consecutive scans
     - ``test=event`` and ``test=workload``
   * - 10
     - Hit 2 starts one idle cycle after hit 1 and shares a column; its update
       reads the word on the same edge as hit 1's write, three cycles earlier,
       and a two-cycle forwarding history loses hit 1's vote
     - serious
     - the bank forwards the sum whose write shares the read's edge; the
       update just ahead never shares the word, since consecutive updates
       alternate the row bit
     - ``test=overlap`` with recurrences at distances 2 to 13 and idle gaps
       between hits; assertion in ``acc_bank`` that consecutive updates never
       share a word
   * - 11
     - ``rst_n`` falls while software writes an intercept; the macro's inputs
       change inside its hold window and another word can be written
     - moderate
     - the interface document states that any ``rst_n`` assertion invalidates
       the intercepts; it clears ``CTRL.run``, and the intercepts are reloaded
       before the engine runs again
     - ``test=reset_clk`` (reload after reset, then a correct case)
   * - 12
     - ``hresetn`` clears the held request word while the ``clk`` side samples
       it, so a write lands with a partly cleared address
     - serious
     - the held request and response words have no reset; only the handshake
       flags are reset, and the minimum reset lengths let the handshake clear
     - ``test=reset_ahb`` and ``test=reset_both``, with the reset started in
       each cycle of a transfer
   * - 13
     - The scan pauses for a full candidate queue after issue has resumed
       early, and the updates in flight meet the remaining scan reads on port B
     - serious
     - issue resumes only after the scan's last read; the event budget holds
       without the early resume
     - ``test=many_peaks`` (16 peaks in one column and in alternate columns,
       with events behind it); the port B assertion in ``acc_bank``

Release 1.1
-----------

The clock gating, the clock tree and the outline of release 1.1 changed the
plan, so they were reviewed in the same way: cases 14 to 16 were worked
through the plan before it was built, and cases 17 to 25 by one reviewer who
had no part in it, given the requirements and the new clock section. The
reviewer's figures come from single-path timing of the kit's Liberty views,
not from a layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - Gating removes most of the 4,400 enable multiplexers, and fewer tree
       and hold buffers remove more cells, so at the released outline the
       base falls to about 57.5% and the revision to about 63.4%, outside one
       point of their targets
     - serious
     - the outline is derived again in rows from the gated netlist's routed
       area, with the core kept at least 2,610 um wide for the bands
     - the utilization check at one point and the die-area goals, both levels,
       in the release run
   * - 15
     - A memory tapped below its lane's gate leads by about 0.4 ns less than
       the gate, and bank gates lead their registers by only 0.76 to 0.86 ns,
       while input hold needs about 0.8 ns at the slow corner once the lead
       shrinks to 0.42 of it at the fast one
     - serious
     - each SRAM port has a gate of its own in its wrapper, fed from an upper
       tree net about 1.0 ns ahead, inside a window derived at both corners
     - the hold-buffer classes and the read-path slacks in the release run's
       records
   * - 16
     - A shorter tree moves the mean clock arrival, from which every port
       budget counts, by about 0.5 ns at the slow corner and 0.2 ns at the
       fast one, so a chip that keeps release 1.0's figures misses hold at the
       hit and candidate ports by up to 0.16 ns
     - moderate
     - release 1.1 is a new integration view: the integration notes give the
       insertion delay at each corner against release 1.0, and the Liberty
       views carry it
     - the Liberty-against-flat check and the integration notes of the
       release
   * - 17
     - The clock pin placed on the west edge breaks the requirements' pin
       rule (clock, reset and scan on the south edge) and moves a pin of the
       released view
     - serious
     - the pin stays on the south edge: at the foot of the spine up to
       release 1.1, below band F's opening west of the corridor from
       release 1.2
     - the floorplan check's pin sides, and the pin comparison between levels
   * - 18
     - ``sg13g2_slgcp_1`` reaches 157 ps of slew on 8 flip-flops with no wire
       at the slow corner, so the 256 weight-table gates cannot drive their
       entries directly
     - moderate
     - the tree builder aims at 120 ps and hangs a buffer under such a gate;
       a gate still over 130 ps on the global routes gets smaller buffers
       under it
     - the clock-network slew check at every gate output, all corners and
       modes
   * - 19
     - The finder's and the lanes' registers spread over two or three
       channels, so a gate's subtree crosses a band through the corridor, a
       net of at least 600 um that needs a repeater and a fourth level
     - moderate
     - crossing tree nets are moved to their own side after the tree is built,
       and the global-route mending splits the rest; bounding each gate's
       registers to one channel is left open, and a buffer under each gate
       for each side of the bands (run 39) took buffers off but made the skew
       worse
     - the clock report's branch table (depth and arrival below each gate)
   * - 20
     - The farthest gated register is about 14 cells from the pin, 2.57 ns at
       the slow corner on the clock wires' resistance, so a balanced tree has
       a mean near 2.5 ns
     - minor
     - none in this release; the mean insertion delay stays open with its
       figure
     - the clock report's mean at each corner, both levels
   * - 21
     - Upsizing a ``sg13g2_buf_8`` to ``sg13g2_buf_16`` on a 700 um detoured
       net takes its slew only from 374 to 330 ps, so a larger driver cannot
       mend a net that routing takes round a band
     - moderate
     - such a net is split on the global routes that show the detour, and
       again in the routed ECO: its loads across a band move to one buffer in
       the spine or the corridor, so each crossing is split once (runs 35 to
       37; splitting halfway, as in run 34, stacked 13 buffers before lane 0)
     - the clock-network slew check on the routed layout (run 38: every pin
       under 150 ps on both levels; run 44: the base, and all pins of the
       revision but one at 153.9 ps, whose spine buffer was legalized out of
       the spine) and sign-off's port-register skew
   * - 22
     - The plan stated two memory leads (0.5 ns with delay cells and 1.0 ns
       with none) and a setup of -0.9 ns on every macro input, while the enable
       pins have +0.39 to +0.96 ns and the data inputs -0.36 ns at a 595 ps
       slew; a 0.5 ns lead fails hold by 0.26 ns
     - minor
     - one lead of 1.0 ns with a window of 0.77 to 1.84 ns, and each pin's
       setup and hold, stated once in the specification
     - the hold-buffer classes at the memories' inputs, and sign-off's slack
   * - 23
     - About 340 places where a scan chain passes between gated branches; with
       the capturing branch 0.126 ns later the shift hold is -0.057 ns at the
       fast corner
     - minor
     - hold is repaired on the shift paths, which the layout times with the
       scan data pins' checks in place
     - sign-off's hold in the shift mode, and the scan shift simulation
       through every chain
   * - 24
     - The 600 ps data-slew limit is not a tenth of the period (667 ps), and the
       SRAM inputs have tighter limits of their own (595, 476 and 380 ps)
     - minor
     - the limit is derived in the specification as 1.0 ns, about 15% of the
       period, after 0.6 ns cost more in the routed ECO than it won; the SRAM
       pins keep their own limits, which sign-off applies
     - sign-off's electrical check on both levels
   * - 25
     - The outline was sized from release 1.0's 1.888 mm2 of routed cells,
       which the gated netlist undercuts by about 0.13 mm2 (55.6% and 61.3%)
     - moderate
     - as case 14
     - as case 14
   * - 26
     - A memory gate tapped at its region's tap leads its registers by only
       0.52 to 0.67 ns, under the lead window's floor of 0.77 ns
     - moderate
     - the 32 port gates take their clocks from the trunk or the pads, at the
       region's register arrival less the lead and the gate's delay
     - the tree stage's memory sources (run 48), the clock report's memory
       leads at the slow and fast corners, and sign-off's hold at the macros
   * - 27
     - Taps that arrive equal at the slow corner part by about 0.18 ns at the
       fast one, because wire and cells scale differently, and 0.1 ns hold
       paths between regions would then need delay cells of 0.64 ns against 113
       hold buffers of headroom
     - moderate
     - regions are padded with buffers at their taps; the clock report gives
       the regions' window at both corners and the hold paths that cross region
       boundaries, and the hold repair mends what remains
     - the clock report's region table and crossing hold paths, and the
       hold-buffer count (run 51)
   * - 28
     - Gates copied after the scan stitch leave a lane's chain alternating
       between its two copies, each alternation a shift hop between regions
     - moderate
     - the copies are made after the first global placement and before the
       stitch, so each copy's registers form their own chain segment
     - sign-off's hold in the shift mode and the scan shift simulation through
       every chain
   * - 29
     - A copied gate has no counterpart in the RTL, so the equivalence of the
       final netlist may not prove
     - serious
     - tried on a netlist with two copies: sign-off's equivalence proved it,
       the project's prover found no partner for the copies (exit 2); each copy
       is now checked against its original's cell, enable, test enable and
       clock source and merged into it before the proof, and bounds instead of
       copies overflowed global routing (run 45)
     - ``checks/gate_copies`` with its bad input in the fault harness, and both
       equivalence checks on every final netlist
   * - 30
     - From the spine's foot the far end of channel 1 lies about 4,000 um of
       route away, about 2.35 ns before any region tree, and a corridor-wide
       gap in band F does not fit the outline
     - serious
     - the clk pin moves along the south edge below band F's existing opening
       west of the corridor, and the clock wire runs through it
     - the root comparison of run 45 (2.85 against 2.44 ns on one placement)
       and the pin comparison between levels
   * - 31
     - Memory feeds of up to 1,105 um, some from another zone, reach 166 ps of
       slew at the gate's clock pin at the slow corner
     - moderate
     - a memory's source must lie in its gate's zone and within 600 um
     - the clock-network slew check on the final layouts (run 51)
   * - 32
     - A wire-fed memory's lead falls to 0.31 to 0.41 of its slow value at the
       fast corner, not 0.42, and lane 10 kept 0.285 ns there and needed 32
       delay cells at its macro
     - moderate
     - shorter feeds in the gate's own zone (case 31), so the lead scales as
       the cells do
     - the clock report's memory leads at the fast corner and the hold buffers
       at the macros
   * - 33
     - The trunk's lower corridor stretch ends in three ``sg13g2_buf_16``
       inputs at 0.138 ns, past its 0.135 ns aim
     - minor
     - channel 2 branches off the corridor's upper half, so the lower half ends
       in one load
     - the trunk slews in the clock-slew check (run 51)
   * - 34
     - The region trees are 6 to 11 cells deep and span up to 1,560 um, not
       four or five levels and 400 um, and the far west region of channel 1
       sets the insertion delay for every other region
     - moderate
     - the specification gives the built depths and spans; the insertion delay
       stays open with its figure and cause
     - the clock report's region table (levels) and the open items
   * - 35
     - The memory feeds, attached after the last pad pass, move some regions by
       up to 0.08 ns
     - minor
     - a pad pass follows the memories' feeds and may take out pads, keeping
       any pad that feeds a memory
     - the tree stage's pass 4 (run 48)
   * - 36
     - Lane 12's copy takes its enable from the register interface in channel 2
       through a decode in channel 3, about 1,770 um across two bands, with 1.4
       ns of slack at the slow corner
     - minor
     - left as it is: the setup repair after the tree sees the path, which
       meets timing
     - sign-off's setup on every final layout
   * - 37
     - The plan stated figures that the layout contradicted: the latest region
       before pads, the memory leads, the hit FIFO entries hanging together (28
       of 32 were copied), the trunk's wiring rule and the corridor's width
     - minor
     - the specification now gives the built figures; a gate whose registers
       lie mostly along the spine keeps them together, and the trunk takes the
       tree's rule of wider spacing
     - the specification's clock-tree section against run 48

Release 1.3: the lane mask as an ECO
------------------------------------

The plan of release 1.3 (release 1.3's specification, section Release 1.3:
lane mask) was read against the requirements before its patch was built, and cases 38 to 42
were found. A reviewer with no part in the plan then read the requirements
and that section, worked cases through it with the first trial on release
1.2's base database, and found cases 43 to 49. Tests named ``test=...`` are
runs of the patched testbench. Run 56, the build of release 1.3, ran every
test and check named in the last column on both ECO levels (the testbench
within sign-off's bench, coverage, mutant and gate-level checks), and each
passed. The ECO levels and their checks stay with release 1.3's commit. From
release 1.4 the lane mask is in the RTL, and the tests of cases 41, 42 and 49
run in the merged testbench in every build.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 38
     - Mask registers at the lanes, clocked from one leaf of the register
       file's tree: bits 0 and 15 load lane 0 in channel 1 and lane 15 in
       channel 3, so the leaf net runs about 3 mm across bands B to E, past
       the 150 ps clock-pin slew, past the fanout of 8 with 16 sinks, and
       across a band below a tap
     - serious
     - the word stays in ``csr`` behind a gate of its own on the register
       file's tree, with a root buffer and four leaf buffers of four
       flip-flops each, every leaf at the middle of its flip-flops (two
       leaves of eight beside the gate reached 161 ps at the clock pins in
       run 53); only the mask bits travel, as data
     - the ECO levels' clock report (no clock net below a tap crosses a
       band), clock-slew check and sign-off timing
   * - 39
     - The release's closing rounds (hold-buffer trim, clock-slew mending,
       repair over the whole design, unlocked legalization) change or move
       start cells that no exception can name ahead
     - serious
     - the ECO has its own script: start cells locked, only new nets
       repaired, hold buffers and clock cells of the start left alone
     - sign-off's frozen check on both ECO levels, with the goals on cells
       added, removed and moved and nets rerouted
   * - 40
     - A cone copied back to registers takes in the read data's 16-to-1
       multiplexer and the scale nets: several hundred cells removed and
       about 300 long nets rerouted
     - moderate
     - the patch is cut at the changed registers' D nets, the read registers'
       outputs and the slot flags; the goals bound it
     - the frozen figures and the equivalence of each ECO netlist with the
       patched RTL
   * - 41
     - An open event does not prevent idle: with two hits of an event taken
       under mask 0, the host clears ``CTRL.run``, reads idle, writes
       ``LANE_MASK`` = 0x0008 with OKAY and sends the last two hits, so the
       scan reads the first hits' votes in rows 6 and 7
     - serious
     - a mask write needs ``CTRL.run`` = 0, idle and no slot holding an
       event (``STATUS[19:16]`` = 0), or it ends with ERROR and changes
       nothing
     - ``test=edges`` (eight writes refused with an event open, one refused
       with the engine busy, each leaving the mask and the event's
       candidates unchanged; eight writes after a scan with OKAY),
       ``test=latency`` (41 writes swept across the end of an event)
   * - 42
     - A track centred between rows 6 and 7 with lane 3 masked reads 40, 400,
       0, 0, 400, 40 in rows 4 to 9, so cells (c, 5) and (c, 8) both pass the
       peak rule and two candidates leave near rows 4.9 and 8.1 for one track
       at 6.5
     - serious
     - a peak whose 3x3 window holds a row of a masked lane is not reported,
       so masking lane l drops the peaks of rows 2l-1 to 2l+2
     - ``test=edges`` (the track with and without the mask, and a comb of
       peaks on every row under several masks), ``test=event`` (eight
       160-hit events with lane 6 masked against the model)
   * - 43
     - On the revision the word sat at ``resp_rdata[0]``, in the spine at
       (193, 1281) um, while the clock leaf that it hangs on is driven from
       (469, 926) um in channel 2: a 631 um branch, 0.158 ns of slew at the
       new gate's clock pin on the placement estimate and 0.04 ns more
       arrival at the threshold register's gate
     - serious
     - the word sits beside the threshold register's gate; the script stops
       if it would lie more than 100 um from the leaf's driver
     - the ECO levels' clock-slew check and clock report, sign-off's
       electrical and clocks checks
   * - 44
     - The gates in front of D pins cost the start paths into them up to
       0.33 ns of setup in the first trial (``resp_rdata[2]`` 0.721 to
       0.447 ns), and the revision starts with 0.52 ns on its read data
     - moderate
     - the specification gives the worst start path through a new gate on
       both levels; every start net that the patch reads gets a tap beside
       its driver, which the repairs may not remove
     - sign-off's setup on both ECO levels
   * - 45
     - The plan gave more than 4 ns of hold slack on the mask paths, which
       was the fast corner's setup slack; hold is 0.26 ns to a factor
       register and 0.50 ns to a peak register
     - moderate
     - the specification gives the hold slack of the paths from the word at
       the fast corner on both levels
     - sign-off's hold at the fast corner on both ECO levels
   * - 46
     - The table of the patch gave seven cells for the write rule, against
       six that the script makes
     - minor
     - the table counts six and one inverter for each complemented term
     - the patch report of each ECO level
   * - 47
     - The plan said that the ECO leaves the start's clock nets alone, but
       the routers took up again the routes of 12 start clock nets near the
       new cells
     - minor
     - the specification says so; the frozen check holds the tree's cells,
       places and sinks, and ``checks/eco_delta`` lists the clock nets routed
       anew on each level
     - ``checks/eco_delta`` on both ECO levels
   * - 48
     - The plan inverted a register that resets to 1 because the kit's
       flip-flops reset to 0, but the kit has a flip-flop with a set pin
     - minor
     - the script decides from the register's cell: a cell with a reset pin
       and no set pin holds the complement, and a cell with neither stops it
     - equivalence of each ECO netlist with the patched RTL
   * - 49
     - The interface said that with a mask of 0 the engine behaves exactly as
       release 1.2, but 0x0030 now answers OKAY where release 1.2 answered
       ERROR
     - minor
     - the interface excepts the register itself
     - ``test=ahb`` of the patched testbench

Release 1.4: the lane mask in the RTL, spare cells
--------------------------------------------------

The plan of release 1.4 was read once against the requirements before the
flow was built, and cases 50 to 54 were found. A reviewer with no part in
the specification's section "Spare cells" then read the requirements and
that section, worked cases through it against the flow's scripts and the
records of runs 51 and 56, and found cases 55 to 63.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 50
     - Spare groups made after global placement reach the scan stitch, which
       traces each scan flip-flop's clock to a port and stops at the first
       spare; made after it, about 150 spare flip-flops on no chain fail the
       chain check that counts every scan flip-flop
     - serious
     - the groups are made after the stitch; the chain check leaves out
       spare flip-flops whose output is open and reports how many
     - ``make check-floorplan`` (in CI) and the scan shift simulation of
       both final netlists
   * - 51
     - The project's prover refuses the spare flip-flops, which nothing
       reads, so the proof fails on both levels
     - serious
     - ``checks/gate_copies`` takes the spare cells out of the prover's copy
       after checking that no spare output reaches the design; a real dead
       register still fails
     - the proof of both final netlists in CI and in the release build;
       ``checks/run_faults`` (a netlist with a spare output wired in fails)
   * - 52
     - A spare flip-flop with its clock tied low cannot be clocked in metal:
       nearly every leaf is gated, the leaves are at the fanout of 8 and the
       clock pins read 147 to 149 ps against 150 ps
     - serious
     - each group's own clock gate, with enable and test enable tied low,
       clocks the group's flip-flops and is hung on a free leaf of its
       region's tree with a load to spare (as a unit of its own it got a
       branch of its own, 77 and 89 buffers that ran on every cycle, in
       run 58)
     - the spare check's clocking rule, the clock report and the
       clock-slew check on both final layouts
   * - 53
     - The first mix and density did not serve a realistic change: 4 to 8
       flip-flops near any point, seven spine groups with one
       ``sg13g2_buf_4``, no delay cell, no free tie-high
     - moderate
     - the mix follows the block's likely changes; a register group of 16
       flip-flops stands beside the register file; strong groups with two
       ``sg13g2_buf_8`` line the spine and the corridor; each group holds a
       delay cell and a free tie-high; 0.6 point of utilization at most
     - the spare check's inventory, reach and budget rules, and
       ``checks/utilization`` with and without the spares, on both levels
   * - 54
     - The lock's testbench becomes release 1.3's, so releases 1.0 to 1.3
       fail sign-off's lock check beside the new lock, and main fails it
       until the merge lands
     - moderate
     - the merge lands as one commit that meets the new lock; each release
       is rebuilt beside the lock it was signed off with, which its own
       commit carries
     - sign-off's lock check at the merge commit and in the release build;
       the README's rebuild instructions
   * - 55
     - Spares found by name break once a change uses some: the prover
       refuses a connected spare, and the chain check and the clock report
       would leave a used flip-flop out unseen
     - moderate
     - the chain check leaves out only spare flip-flops whose output is
       open; the specification says that a change which uses spares must
       move the prover's removal, the clock report's exception and the
       spare check to the spares' connections
     - ``make check-floorplan``; from release 1.5 the prover's removal,
       the chain check, the clock report and the spare check go by
       connection, on both ECO levels and in ``checks/run_faults``
   * - 56
     - The section's group areas were 353.8 and 386.5 um2 against the kit's
       344.7 and 377.4, and fixed steps in every zone overran the revision's
       budget
     - moderate
     - the areas come from the kit; the channels share the groups by their
       height and the flow spends the budget from the layout, stopping if it
       would pass 0.6 point
     - the placement log and the spare check's budget rule on both levels
   * - 57
     - A spare flip-flop put to use has no reset, scan enable or chain place,
       and a tie-high on its reset leaves it unknown after reset
     - moderate
     - the specification says that a change takes the reset from a reset
       net with a load to spare and splices the flip-flop into a chain
     - release 1.5's word: reset from a reset net, spliced into a ``clk``
       chain; the scan shift simulation and the reset simulation of both
       ECO netlists
   * - 58
     - The register group cannot rebuild a change of release 1.3's size:
       its read terms stood at the response registers and its mask nets took
       about 117 buffers
     - moderate
     - the specification states what the groups serve and that such a
       change needs new base layers
     - the specification's section "What the groups serve"
   * - 59
     - The spare flip-flops' clock arrival was neither stated nor reported
     - minor
     - the specification states it; the clock report lists the spare clock
       pins apart from the register figures
     - the clock report of both final layouts
   * - 60
     - Nothing kept the clock-slew mending off the spare clock nets, CI ran
       the spare check on the placement only, and the register group's gate
       drove two ``sg13g2_buf_8`` inputs, as the mask word's gate did at
       137.6 ps in run 53
     - moderate
     - the mending skips nets driven by a spare; the spare check runs on
       the placed and the final layouts in CI; the register group's leaves
       are ``sg13g2_buf_4``, since two ``sg13g2_buf_8`` read 162.5 ps at the
       gate's output in a trial on the revision (run 58)
     - the spare check on both final layouts in CI and in the release
       build; the clock-slew check on both final layouts
   * - 61
     - The equivalence rule said that no spare output is connected, which
       the ties and the clock gate contradict, and the plan's trial on a
       netlist with spares was missing
     - minor
     - no spare output may reach a cell outside the spares; the proof runs
       on both final netlists with spares before the release build
     - the proof of both final netlists in CI
   * - 62
     - Rules that could not be checked as written: no FIRM in a DEF, fill
       and decap among the cells within reach, spine and corridor groups on
       the trunk's lines, a register group in a pin front, the naming of
       drives
     - minor
     - the specification reads FIXED in the DEF, leaves fill and decap out,
       sets every line's groups 20 um aside, keeps every group out of pin
       fronts and halos, and gives the naming rule once
     - the spare check's places, pin-front and reach rules
   * - 63
     - Smaller points: the tree buffers of the spare gates were not counted,
       the power groups had no row for spares, no check gave the
       utilization without spares, and no spare flip-flop is on ``hclk``
     - minor
     - the leaf buffers count with the tree buffers; ``checks/power_groups``
       has a row for spare cells; ``checks/utilization`` judges both
       figures; the specification says that a change inside the AHB slave
       needs new base layers
     - the clock-slew check's count, the power groups and the utilization
       of both final layouts

Release 1.5: the edge-column veto as a metal-only ECO
-----------------------------------------------------

The plan of release 1.5 was read once against the requirements before the
ECO was built, and cases 64 to 69 were found. A reviewer with no part in the
specification's section "Edge-column veto" then read the requirements, that
section and the interface's section of the same name, worked cases through
them against the ECO's scripts and its first mappings, and found cases 70 to
77.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 64
     - Every settings gate in ``csr`` is enabled by its write or by the
       reset. With the veto word's gate enabled by the write alone, a reset
       that is already low at power-up gives the flip-flops no edge, so the
       word reads 1 to 3 after reset and edge peaks go missing on some seeds
     - serious
     - the gate's enable is the write enable or the inverted reset, in the
       patch and in the mapping
     - the ECO's mapping check of the gate's enable and the proofs of both
       ECO netlists against the patched RTL; the testbench's reset cases
       with the veto set (``test=reset_clk``, ``reset_ahb``, ``reset_both``,
       three seeded rounds each). Not covered by simulation: every reset of
       the testbench falls from 1, so the flip-flops always see an edge,
       and a copy of the RTL without the reset term in the enable passed
       every run and the reset simulation; the lane mask's gate of release
       1.4 has the same gap
   * - 65
     - Read and error terms built at the register group, 630 um from the
       response registers, send their data nets out and back on the
       design's tightest read paths, with drive-1 gates over the data slew
       limit; taps on ``req_addr`` start nets cost other read registers 0.10
       to 0.25 ns
     - serious
     - the read terms come from the groups that add the least wire to each
       register's data path; the select reuses the 0x30 decode and taps no
       request register's output; the error term enters the intercept_ready
       input of the NOR in front of ``resp_error``
     - the setup and slew of every touched endpoint, and the design's worst
       slack, before and after the ECO on both levels (runs 60 and 61)
   * - 66
     - The word is clocked one spare gate after the free registers and takes
       data from the request registers and scan data from a chain
       neighbour; the revision's hold margin is +0.031 ns, and a metal-only
       change cannot add the buffer that release 1.3's splice needed
     - serious
     - spare delay cells on the word's data and scan data; the splice goes
       behind the register file's latest-clocked chain flip-flop within
       reach
     - hold at the word's data and scan data inputs and at the successor's
       scan input, at both corners, on both ECO levels
   * - 67
     - The prover cannot pair the used spares with the patched RTL's cells,
       so it ends without an answer
     - serious
     - the ECO writes a map from each used spare to the RTL cell it builds;
       the prover's netlist preparation checks each used spare's pins
       against it and renames it
     - the proof of both ECO netlists; a netlist whose mapped flip-flop has
       its data on another net fails the preparation (``checks/run_faults``)
   * - 68
     - Using two of the register group's 16 flip-flops makes its two leaf
       buffers and all 16 flip-flops live sinks, so an exception list of the
       spares used leaves 14 out and the frozen clock-tree check fails; it
       also spends the only 16-bit group on two bits
     - moderate
     - the word comes from the general or strong group nearest ``u_csr``,
       whose gate drives exactly its two flip-flops; the exceptions are
       every spare whose connections change and every cell that gains a
       clock arrival
     - sign-off's frozen check on both ECO levels with the generated
       exceptions; ``make frozen-except``
   * - 69
     - The scan-enable net gains three loads, and a track that peaks one
       column further in on one engine is still reported twice
     - minor
     - the scan enable is taken where a net has three loads to spare; the
       interface says that the merger keeps handling the second case
     - the ECO's fanout check; the interface's section "Edge-column veto"
   * - 70
     - The interface told you to set bit 1 on one engine and bit 0 on its
       neighbour. A shared column is one engine's column 31 and the next
       one's column 0, so that setting drops the track on both engines
     - serious
     - the interface tells you to set the same bit on every engine and
       lists the wrong setting under "Where requests meet"
     - the interface's section and table; the testbench's cases of each bit
       alone
   * - 71
     - The first mappings hung two long branches on the drive-1 net of not
       mask_free and put the gate enable's O21AI 357 um from the gate: 1.47
       ns of slew at the gate and -0.204 ns of setup, and the error path
       fell from 1.849 to 0.418 ns
     - serious
     - not mask_free is copied by two inverters beside its driver; the gate
       enable comes from the word's own group; the error term enters the
       NOR's intercept_ready input, off the critical path; the ECO stops on
       any slew, capacitance or fanout miss
     - the ECO's timing stage and sign-off's slack and electrical checks on
       both ECO levels
   * - 72
     - Tapped nets are routed again whole, but only the touched endpoints
       were timed, so a slower load of a tapped net or a reset pin of the
       word could pass unseen
     - serious
     - the ECO also compares the design's worst setup and hold at both
       corners and every electrical miss, and times the word's reset pins
     - the ECO's timing stage; sign-off's slack and electrical checks
   * - 73
     - One mid-way buffer left legs of 1,239 um on the revision's veto bits,
       with 1.22 and 1.27 ns of slew at the far gates
     - moderate
     - a buffer every 1,100 um of the way, from the group nearest each step
     - the ECO's electrical check and sign-off's on the revision
   * - 74
     - The first mapping took the register group's decode gates for the read
       data, so a later 16-bit register could not be built from it
     - moderate
     - the register group lends no gate
     - the ECO's list of used spares on both levels
   * - 75
     - A router violation at the word's own spares stopped the ECO, and one
       far from any used spare was charged to the nearest one and repeated
       in every attempt
     - moderate
     - a violation at the word's spares leaves the whole pair and gate out,
       so another group's pair serves; a violation more than 20 um from
       every used spare stops the ECO at once
     - the ECO's attempts on both levels (runs 60 and 61)
   * - 76
     - On the revision the chosen predecessor was a bank's read-data register
       clocked later than the word, contrary to the text, and its net feeds
       the peak finder's compare array
     - minor
     - the predecessor is the register file's latest-clocked chain
       flip-flop within reach; the text says that the word is clocked late
       and that a delay cell covers its scan input
     - hold at the word's scan input on both ECO levels
   * - 77
     - The mapping was checked on the same random words that chose its nets,
       so a net that differs from a term only on rare address words could
       pass until the proof
     - minor
     - the mapping is checked again on a second set of words drawn apart,
       with the address's low byte uniform
     - the ECO's mapping check on both levels; the proofs
