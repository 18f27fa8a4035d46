Run 52: trials of the lane-mask ECO
===================================

Run 52 is the series of trials that made the lane-mask ECO script
(``flow/lane_mask_eco.tcl``) work on release 1.2's routed databases, those of
run 51, before the release build. Each trial ran the ECO stage on one or both
levels, and most were judged by sign-off's frozen, electrical and timing
checks alone. Two were judged in full.

The router's own netlist update was tried first, on the base with the
patched copy's synthesized netlist. That netlist has no scan and no built
tree, so the update resized 17,011 scan flip-flops to plain ones, removed
3,138 cells and changed the pins of 18,586 nets (``tools/README.rst``). The
ECO therefore adds its patch with its own script.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Level
     - What failed
     - Cause and fix
   * - 1
     - base
     - sign-off's frozen placement: ``997 changes: _049006_ (was 763.2
       918.54 R0, is 767.04 918.54 R0) ...``
     - the slew repair legalized its buffers by moving unlocked neighbours;
       every start cell is now locked for the whole script
   * - 2
     - base
     - full sign-off (commit ``aa4ea87``): bench, coverage, mutants and
       gate simulation failed on ``ERROR write of 0030 (size 2) ended with
       OKAY, expected ERROR``; grid failed on ``212576 supply pins are on no
       net of their kind``
     - the bench was still release 1.2's, which expects 0x0030 to be
       unmapped (the patched bench came later); the supply nets had been held
       with the start nets, so the restored fillers took no global
       connection
   * - 3
     - revision
     - recovery at the new flip-flops' reset pins, -3.0 and then -6.8 ns
     - the word sat at ``resp_rdata[0]``, 630 um from its clock leaf, and the
       legalizer scattered its flip-flops over 175 um, so the reset was
       repaired into a chain of 25 buffers; the word now sits at the
       threshold register's gate and each new cell takes the nearest free
       run that fits it
   * - 4
     - revision
     - setup -2.01 ns from the word to ``u_finder.peaks[13]``
     - slew repair alone strung ``sg13g2_buf_1`` cells along the mask nets
       (1.33 ns of slew at a flip-flop's output); setup and hold repair now
       follow it on the new nets
   * - 5
     - revision
     - the setup repair reached +0.12 ns on the estimate and was taken back
       (``it cost hold slack``)
     - a hold miss of 2 ps on the spliced shift input sat on a start net,
       which the repair may not touch; a buffer of its own now carries the
       shift path into the word
   * - 6
     - revision
     - setup -0.10, -0.25 ns on read data registers, also on
       ``resp_rdata[17]``, which the patch does not touch
     - ``wait_count[1]``'s output net grew from 0.009 to 0.050 pF: first a
       load wired straight onto it, then a tap at the net's far end, then a
       tap that the setup repair took out; every start net read now gets a
       tap beside its driver, held during the repairs
   * - 7
     - both
     - electrical: ``u_csr.lane_mask[9]$_DFF_PP0_/D 1.174 ns (at most 1)``
       on the base, ``hold38904/A 1.507 ns``, ``rebuffer29513/X 9 (at most
       8)`` and a frozen clock-tree change ``wire38853 (added)`` on the
       revision
     - a ``sg13g2_buf_1`` tap drove 400 um of write data, hold repair put a
       delay cell 900 um from its net, a tap took a full reset net to nine
       loads, and a repair buffer landed on the word's clock; taps are now
       ``sg13g2_buf_2``, the new nets are repaired with 20% margins, reset
       and scan enable come from nets with a load to spare, repair cells move
       to the middle of their pins, and the word's clock is held
   * - 8
     - both
     - none
     - the script of commit ``b045224``

Trial 8, the script of the release build, on release 1.2's levels:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revision
   * - Setup, slow corner (ECO's reading)
     - +0.511 ns (+0.584 in release 1.2)
     - +0.222 ns (+0.246)
   * - Hold, fast corner
     - +0.051 ns (+0.052)
     - +0.076 ns (+0.077)
   * - Cells added, removed, moved (frozen)
     - 341, 0, 0
     - 375, 0, 0
   * - Nets rerouted (frozen)
     - 789
     - 965
   * - Frozen, electrical, slack, clocks
     - passed
     - passed
   * - Equivalence with the patched RTL
     - proved
     - proved

What was not checked in the trials: trial 8 was not judged in full, nor by
the project's clock checks. Run 53 judged its script in full and found the
word's clock pins at 161.1 ps, over the clock network's limit of 150 ps
(``runs/run56_release13_build.rst``).
