Merbabu-TF design review
========================

The plan was reviewed before design work by reading it against the
requirements, in three passes: ordinary operation, limits and mode changes, and
budgets. A second reading of the plan added cases 10 to 13. Each row gives the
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
