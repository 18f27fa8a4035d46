Run 5: both levels rebuilt and signed off
=========================================

Both levels were rebuilt with ``make final`` from commit ``bbab43b`` (RTL as
of ``d715135``) and run through the full sign-off command with ``--record``.
The flow's own figures after the ECO matched run 4 exactly (base +0.130 ns,
revision +0.040 ns with the sign-off capacitance scaling).

.. code-block:: text

   merbabu_tf
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   figures: setup_slack_ns=0.052957 hold_slack_ns=0.10661 power_mw=67.486
            cell_area_um2=1.8884e+06 die_area_um2=4.7337e+06
   SIGNOFF PASS merbabu_tf: 29 passed; not applicable: frozen, rebuilt,
                levels, faults, record

   merbabu_tf_strip
   FAIL  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 259.1 ps (at most 150),
              g_pair[0].g_lane[1].u_lane.product_high[10]$_DFF_P_/CLK;
              6 of 17010 pins over
   figures: setup_slack_ns=0.080211 hold_slack_ns=0.10749 power_mw=67.237
            cell_area_um2=1.9244e+06 die_area_um2=4.4416e+06
   SIGNOFF FAIL merbabu_tf_strip: 28 passed; failed: clocks

The project's own checks on both final layouts: utilization 61.39% (base)
and 69.07% (revision, outside 66 +/- 3), the accumulate path 256 of 256
write-data pins within one cycle, 32 of 32 delay pins tied high, nothing on
TopMetal2, 16 of 16 chains shift, the four-state reset simulation of each
netlist passes (276 checks), the final netlists are proved equal to the RTL
(25 s and 17 s), and the pin comparison finds 251 pins and 0 differences.

Diagnosis of the revision's clock slew
--------------------------------------

The six pins hang on ``clknet_leaf_40__001045_``, whose ``sg13g2_buf_16``
sits at (896.6, 1334.3) um while its eight lane registers sit about 190 um
lower, across a band of macros. Only Metal5 crosses a
macro, so the wire detours round the band. The base has leaf nets of the
same reach (225 of them with a sink beyond 150 um) whose wires do not cross
a band, and its worst clock-pin slew is 69 ps. The tree builder clusters
sinks by distance without regard to the bands; the fix is to keep each
leaf cluster on one side of a band, or to split such a net by a buffer in
the ECO stage. It was not tried in this run and stands as an open item.

Outline for the locked limits
-----------------------------

With the routed base area of 1.888 mm2 and 1.562 mm2 of macros, 60% by the
specification's definition needs a core of 4.709 mm2; with the flow's
margins (10.08 um a side, 11.34 um top and bottom) a 1.5 to 1 die is about
2,684.9 x 1,789.9 um and its core 2,664.7 x 1,767.3 um. The revision at 0.94
of that height is about 2,684.9 x 1,682.5 um. Its repairs add 1.9% of cell
area, so it would land near 67% rather than 66%.
