Run 2: channel heights and both levels
======================================

With three channels of equal height, logic of channel 2 (peak finder and
centroid, twice the cells of channel 1 or 3) spilled across the macro bands
and detoured through the corridor; sign-off setup reached -1.2 ns. The
channels were given heights in proportion to the cells traced to each
(0.26, 0.50, 0.24), and both levels were rebuilt and checked for slack and
electrical limits only.

.. code-block:: text

   merbabu_tf
   FAIL  slack  setup/func/slow_1p08V_125C: -0.47725 ns,
                u_finder.right_rows[161] to u_finder.peaks[9]; 6 endpoints
   FAIL  electrical  capacitance g_pair[1].u_bank.low_vote[5]/Q 346.9 fF;
                     slew rebuffer37016/A 2.554 ns (at most 2.507)
   merbabu_tf_strip
   FAIL  slack  setup/func/slow_1p08V_125C: -0.2241 ns,
                g_pair[1].g_lane[0].u_lane.table_index[0] to ...weight[7]
   FAIL  electrical  capacitance g_pair[0].u_bank.high_vote[8]/Q 341.5 fF

Diagnosis
---------

The base path is the peak test: each 16-bit comparison of the centre column
against its right neighbour was mapped as a chain of 16 ``a221oi`` gates
(2.8 ns), and its output gate, an ``a21oi_1``, drove 118 fF in 1.26 ns. The
capacitance misses are vote registers of a bank whose lanes sit across the
channel, so the register drives a wire that crosses it.

Fix
---

The peak test now compares in four-bit groups, side by side, and combines the
groups; synthesis no longer lists the path among its twenty worst. The
capacitance and slew misses, and the lane path of the revision, go to the
layout's repair and the ECO stage.
