Run 1: first full pass of the base level
========================================

The first synthesized netlist (81,065 cells, 1.44 mm2 of cells, LANES = 16)
went through every stage of the base flow to GDS and through the full
sign-off command. The outline came from the cell area of the synthesized
netlist plus the scan swap, 2,664 x 1,777 um.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 830 s
   PASS  lvs          11 of 11 items passed, 733 s
   PASS  ir           2 of 2 items passed, 603 s
   FAIL  structure    10 unread inputs not listed: ahb_hburst[0], ... 
   FAIL  crossings    88 crossings with no [[crossing]] entry
   FAIL  electrical   capacitance: rebuffer41717/Y 306.6 fF (at most 300);
                      port_buffers: scan_in[1] ... meet logic with no buffer
   FAIL  slack        setup/func/slow_1p08V_125C: -0.20503 ns,
                      u_finder.peaks[1] to u_finder.peaks[31]; 5 endpoints
   FAIL  rtl          280 registers differ (the layout predates an RTL change)
   SIGNOFF FAIL merbabu_tf: 24 passed; failed: rtl, structure, crossings,
                slack, electrical, record

Everything else passed at the first attempt: gatesim, equivalence, clocks,
power (62.8 mW at the typical corner), IR (0.18% with the grid fed over its
TopMetal1 pins), antenna, routing, macros and the grid.

Diagnosis
---------

The setup miss was the peak finder's search for the lowest waiting peak:
``peaks & (~peaks + 1)`` was built as a 32-stage carry chain, and a weak OR
gate in the middle drove 221 fF (1.14 ns). The crossings and unread inputs
were missing entries in the sign-off configuration, not design faults. The
``rtl`` failure came from a layout built before the accumulate loop lost its
write register.

Fixes
-----

- The lowest waiting peak is found through a prefix OR tree of five levels.
- The bridge's flags, held words, the reset synchronizer and the clock-domain
  reset flag are listed as crossings with their schemes; the AHB inputs that
  the specification ignores and the reserved hit bit are listed as unread.
- The outline is now sized from the routed cell area of this pass,
  1.845 mm2, because bands A and F did not fit beside the spine at the
  synthesized area (the floorplan script stops there).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
   * - Die
     - 2,664.5 x 1,776.6 um
   * - Cells placed
     - 103,961
   * - Clock latency, skew (slow)
     - 2.35 ns, 0.65 ns
   * - Power (typical, workload)
     - 62.8 mW
   * - IR drop
     - 0.18%
