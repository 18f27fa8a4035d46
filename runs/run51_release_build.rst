Runs 49 to 51: the builds of release 1.2
========================================

Each build ran ``make signoff`` once, as one command, from a clean checkout
beside the lock of limits, with an empty build folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - 49
     - ``989a4bf``
     - stopped at the project's equivalence on both levels (exit 2, 559 s):
       the repairs had buffered a copy's enable apart from its original's
       (``GATE on net34147 against _038248_``), in the revision through two
       inverters; ``checks/gate_copies`` then compared sources through
       buffers and inverters (``35cce94``)
   * - 50
     - ``35cce94``
     - exit 2 after 1,870 s: the revision signed off, the base failed
       sign-off's port skew (``0.52174 ns (at most 0.5),
       u_finder.right_rows[491]$_DFF_P_/CLK at 2.904, mean 2.382``); the
       regions behind the root buffer's 1,350 um net (channel 3's ends and
       the spine) arrived 0.15 to 0.33 ns later than on the estimate, so the
       halves of channel 3 got buffers of their own at the root
       (``efd5a93``)
   * - 51
     - ``efd5a93``
     - exit 0 after 1,777 s; SIGNOFF PASS on both levels, every own check
       passed

Run 51 is the build of release 1.2. Sign-off's lines:

::

    SIGNOFF PASS merbabu_tf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS merbabu_tf_strip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    note: not a full proof: 2 of 56090 compare points rest on 20000 random cycles (g_pair[4].g_lane[0].u_lane.distance_squared[16], g_pair[7].g_lane[1].u_lane.distance_squared[16])

The project's checks on the final layouts and sign-off's parasitics:

::

    utilization: utilization   59.78% against 60.00% +/- 1.00
    utilization: utilization   65.99% against 66.00% +/- 1.00
    equivalence: PROVED equal in 18 s
    equivalence: PROVED equal in 17 s
    pin_compare: PASS (251 pins compared, 0 differences)
    clock_report: PASS (3 corners, 1407 rows, 42 region taps, no clock net below a tap crosses a band)
    clock_report: PASS (3 corners, 1401 rows, 41 region taps, no clock net below a tap crosses a band)
    hold_buffers: PASS (183 hold buffers, 1328 um2)
    hold_buffers: PASS (473 hold buffers, 3509 um2)
    clock_slew: PASS (3 corners, 2 modes)
    clock_slew: PASS (3 corners, 2 modes)

.. image:: images/run51_merbabu_tf.png
   :width: 640

.. image:: images/run51_merbabu_tf_trunk.png
   :width: 640

The first picture is the base's final layout with the clock tree's wires in
dark blue, the second its trunk alone: the clk pin below band F's opening
between lanes 14 and 15, the root and the starts of channel 3's halves and
of the corridor above it, the lines along the channels and up the spine,
the pads beside each tap and the memories' feeds. The revision's pictures
are ``images/run51_merbabu_tf_strip.png`` and
``images/run51_merbabu_tf_strip_trunk.png``.

Regions
-------

From ``checks/clock_report`` (late arrivals without derates, ns):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, slow
     - Base, fast
     - Revision, slow
     - Revision, fast
   * - Registers, least, mean, largest
     - 2.08, 2.27, 2.51
     - 0.91, 0.98, 1.10
     - 2.01, 2.18, 2.46
     - 0.85, 0.95, 1.10
   * - Regions' mean arrivals
     - 2.20 (c1_3) to 2.37 (c3_3)
     - 0.95 to 1.02
     - 2.12 (c3_1) to 2.32 (s_3)
     - 0.91 to 1.06
   * - Taps' arrival
     - 0.98 to 1.46
     - 0.45 to 0.65
     - 0.86 to 1.36
     - 0.39 to 0.63
   * - Memory clock pins
     - 1.16 to 1.30
     - 0.51 to 0.57
     - 1.02 to 1.34
     - 0.46 to 0.61
   * - Memories' lead on the mean register
     - 0.96 to 1.11
     - 0.41 to 0.47
     - 0.85 to 1.16
     - 0.34 to 0.50
   * - Cells from tap to register
     - 5 to 11
     - 5 to 11
     - 5 to 11
     - 5 to 11

Every region's table, with its buffers, gates and memory pins, is in
``build/checks/LEVEL/clock/clock_report.txt``. Of the 500 worst hold paths
of ``clk`` at the fast corner, 392 (base) and 351 (revision) cross a region
boundary, the worst at +0.051 ns (base, ``c1_2 -> c1_4``, within the peak
finder) and +0.085 ns (revision). The tree's mending found little to do in
the ECO: 33 and 35 slew misses at the start of its first round, 2 and 8 at
the start of its second, none at its third.

Targets, release 1.1 (run 44) against release 1.2 (run 51)
----------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Base, 1.1 to 1.2
     - Revision, 1.1 to 1.2
     - Met
   * - Register skew on ``clk``, slow
     - at most 0.25 ns
     - 0.89 to 0.42 ns
     - 1.63 to 0.46 ns
     - no
   * - Mean register insertion, slow
     - at most 2.0 ns
     - 2.63 to 2.27 ns
     - 2.82 to 2.18 ns
     - no
   * - Tree buffers (``checks/clock_slew``'s count)
     - at most 3,000
     - 4,342 to 3,788
     - 4,454 to 3,887
     - no
   * - Clock-network power, sign-off, typical
     - at most 11 mW
     - 15.1 to 16.7 mW
     - 15.7 to 16.9 mW
     - no
   * - Slew at every clock-network pin
     - at most 150 ps
     - 147.5 to 147.4 ps
     - 153.9 to 148.9 ps
     - yes
   * - Hold buffers
     - at most 1,200
     - 1,087 to 183
     - 1,032 to 473
     - yes
   * - Power, sign-off, typical, workload
     - at most 27.7 / 28.3 mW
     - 27.7 to 29.2 mW
     - 28.3 to 29.4 mW
     - no
   * - ``make signoff`` from a clean checkout
     - exit 0
     - exit 2 to exit 0
     - (one command for both levels)
     - yes

Other figures of run 51: setup +0.584 / +0.246 ns, hold +0.052 / +0.077 ns,
sign-off's port skew 0.134 / 0.177 ns, read paths' worst slack +1.335 /
+1.066 ns with none under 1 ns, static IR drop 0.11% / 0.15%, utilization
59.78% / 65.99%, dies 4.634 / 4.355 mm2.

Power
-----

The tool's tree costs less than release 1.1's (12.32 against 14.23 mW on the
base, by ``checks/power_groups`` of commit ``cc8bfa4`` on sign-off's power of
each instance; the build's own report, made before that commit, counts the
trunk, pads and taps among the other named cells), but
the trunk, its 90 pads and the 42 taps add 3.27 mW (base) and 2.91 mW
(revision), and the gates and their copies 1.08 mW. The registers' power is
unchanged (10.7 mW). Three ways to cut the clock power were measured on the
tree stage (run 45, and on run 51's placement): building the tree with
``sg13g2_buf_16`` unchanged cost 46% more clock power on the estimate than
sizing it down; leaves of 100 um cost 7% more than leaves of 200 um; and pads
of ``sg13g2_buf_2`` with taps of ``sg13g2_buf_8`` saved 1.6% for 0.16 ns more
insertion, and were not adopted. The power figure went up by 1.5 mW (base)
and 1.1 mW (revision) against release 1.1.

What stays open
---------------

- Mean insertion delay, 2.27 and 2.18 ns: the farthest taps, at channel 1's
  west end, lie five trunk stages and about 2,900 um from the pin (about
  1.2 ns), and a region's tree adds 0.9 to 1.3 ns below its tap, because a
  gate adds a level and the free registers are matched to the deepest
  gate's subtree. Every other region is padded to the latest.
- Register skew, 0.42 and 0.46 ns: the regions' means spread over 0.17 and
  0.21 ns at sign-off against 0.1 ns on the estimate that placed the pads,
  and registers inside a region spread up to 0.3 ns.
- Tree buffers, 3,788 and 3,887: each of the 431 gates and copies needs a
  buffer of its own below it, and the tool's leaves are not all full.
- Clock-network power and the power figure, as above.

``signoff run --release`` on each level of this build gave SIGNOFF PASS on
both (30 passed each). ``make handoff`` on each level wrote the views of both
modes at every corner, and its Liberty views match flat timing within
11.1 ps (base) and 9.5 ps (revision), both at the AHB setup of
``ahb_hsize[0]`` at the slow corner (``runs/handoff_*.rst``; the hand-off
reads its commit as having uncommitted changes because sign-off's record
had rewritten ``runs/signoff.csv`` in the build's checkout).

What was not checked, by sign-off's own notes: DRC without the kit's extra
rules and density, LVS with the SRAMs as black boxes, static IR with ideal
supplies, glitch power left out, and 2 (base) and 3 (revision) of 56,090
compare points of sign-off's RTL equivalence on random cycles only; the
project's equivalence proved every point.
