Runs 20 to 33: layouts of the clock-gated netlist
=================================================

The clock-gated RTL (commit ``3e712fb``: 387 gates, 724 flip-flops left on the
free ``clk``, 63,988 cells and 1.304 mm2 of standard cells against 81,331 and
1.435 mm2) was laid out on both levels with the tree of run 18's choice, each
SRAM port clocked through its own gate about 1.0 ns ahead of its registers,
and the 150 ps clock-path and data-path slew limits in the constraints. Each
run changed one thing or a few that one diagnosis asked for.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result (base unless named)
   * - 20
     - clock pin on the west edge, memory gates free to tap any upper tree
       net, ECO gives a larger driver to clock nets over 135 ps
     - routed before the ECO: mean arrival 2.51 ns, register skew 0.60 ns,
       4,275 tree buffers, 11 to 14 levels; the ECO lost setup round by round
       (+0.29, -0.22, -1.12 ns on the banks' gate enables) and was stopped
   * - 20, tree by levels
     - own tree builder on run 20's placement (specification, section Clock
       tree)
     - 19 levels, 5,070 buffers, 2,606 hold buffers after the tree; not
       adopted
   * - 21
     - tree aims at 120 ps, ECO mends only clock nets over 150 ps
     - memory gates tapped nets up to 1 mm away, 0.42 to 0.48 ns at their
       clock pins; the ECO's data-slew repairs strung buffers whose edges
       reached 2.3 ns, and setup fell to -0.42 ns on ``u_csr.resp_rdata``
   * - 22, 23
     - memory taps within 300 um, then buffers of their own for taps up to
       1,200 um; the ECO keeps its best round; margins of 5% in the ECO
     - leads of 0.34 to 1.08 ns on all 32 ports; the ECO still lost 0.47 ns
       (base) and 0.61 ns (revision) in its first round, buffering 95 and 459
       nets for the 600 ps data limit
   * - 24
     - data-path limit 1.0 ns, clock nets mended on the global routes at
       130 ps (larger driver, or half the loads on a new buffer), 464 rows
     - ECO converged in three rounds; sign-off slack, electrical, clocks and
       power passed on both levels (below); 10 clock pins over 150 ps
   * - 26
     - 463 rows, each gate moved beside its one buffer, split buffers placed
       halfway
     - mean 2.84 ns, skew 1.34 ns, 14 to 25 levels: the gates' clock inputs
       now reached far, and the mending split the long nets again; not adopted
   * - 27
     - as 26, clock nets on Metal4 and Metal5
     - routed before the ECO: mean 2.65 ns, skew 0.81 ns; the tree stage's
       estimate read 1.74 to 2.04 ns, since it prices the upper layers
   * - 28
     - as 24 with 463 rows, a split allowed on a net of one load; Metal2 to
       Metal5 (28a) or Metal4 and Metal5 (28b) for clock nets
     - the global-route mending split 198 and 227 nets, mostly single gate
       outputs, and the tree grew to 16 to 27 levels: mean 3.04 and 3.21 ns,
       skew 1.43 and 1.41 ns
   * - 28, no mending
     - clock nets left as built, Metal2 to Metal5 (x1) or Metal4 and Metal5
       (x2)
     - routed before the ECO: mean 2.69 ns, skew 0.47 ns (x1); 47 and 138
       pins over their slew limits at the ECO's first reading, so the upper
       layers were not kept
   * - 29, 30
     - splits only over 150 ps; a gate's buffers made smaller instead of
       larger
     - a buffer under a gate was made smaller and then larger again in
       turn, 27 times a round; such a buffer is no longer made larger
   * - 31, 32
     - read registers at their memory's pins; taps sought among all tree
       nets
     - 703 of 768 read registers moved; a bank whose taps gave only 0.12 ns
       of lead missed setup on its read path by 6 ps; run 32's workload
       failed on the netlist in sign-off's power check, since the search
       could take a tap below another gate or on the ``hclk`` tree (run 33
       showed the second)
   * - 33
     - taps among nets of the free tree only, feeds up to 1,200 um, 460 rows
     - sign-off caught four memory ports clocked from the hclk tree
       (crossings, equivalence); the base's eighth ECO round left one
       routing violation and stopped the stage; utilization 60.69% (base)
       and 67.27% (revision)

Run 20's ECO was traced to two causes. A larger driver on a tree net moves
the arrival of the whole branch behind it, so setup and hold moved by more
than the round could mend, and the 600 ps data limit with the stages' 20%
margin had the ECO buffer about 250 routed nets a round, whose new buffers
cost long paths such as the register interface's read data (``u_csr.
resp_rdata``, whose 16-way multiplexer spans the die) more than the round won
back. With the data limit at 1.0 ns (about 15% of the period, specification
section Clock tree) and the clock nets mended on the global routes before
detailed routing, the ECO converged.

Run 24, sign-off's checks on both levels (``--only
slack,electrical,clocks,power``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   figures: power_mw=28.019 period_ns=6.666 setup_slack_ns=0.23071 hold_slack_ns=0.071604
   figures: power_mw=27.019 period_ns=6.666 setup_slack_ns=0.35275 hold_slack_ns=0.076963   (revision)

.. list-table::
   :header-rows: 1

   * - Figure (base)
     - Release 1.0 (run 16)
     - Run 24
   * - Power, typical corner, workload (mW)
     - 67.9
     - 28.0
   * - Register power (mW)
     - 45.6
     - 10.7
   * - Clock network power (mW)
     - 20.3
     - 15.5
   * - Logic and macros (mW)
     - 1.0 and 0.9
     - 0.93 and 0.86
   * - Mean register arrival, slow corner (ns)
     - 2.53
     - 2.47
   * - Register skew, slow corner (ns)
     - 0.38
     - 1.10
   * - Tree buffers
     - 3,849
     - 4,500
   * - Utilization (own check)
     - 59.53% (468 rows)
     - 59.36% (464 rows), 1.826 mm2 of cells

The power fell as planned: the registers now take 1,502 clock edges a cycle
against 7,025 (the RTL's activity count). The tree did not: its mean arrival
is where release 1.0's was, its skew is larger and it has more buffers. The
387 gates each need a buffer under them, since a gate passes the slew limit
on more than about 20 fF, and the registers of one gate spread over two or
three channels (a lane over channels 1 and 2, the finder's window over all
three), so each subtree crosses bands, and the mending then splits the
detoured nets, each split putting a buffer's delay on half of a branch
(bank 0's registers reach 3.30 ns against a mean of 2.47). The own clock-slew
check failed on 10 pins of the base at the slow corner: seven tree buffer
inputs up to 180.8 ps and three gate outputs up to 163.2 ps, each a net with
one load, which the mending then left alone.

Runs 28 to 33 fixed what run 24 left. A split puts a buffer's delay on half
a branch, so splitting every slow net on the global routes made the tree
deeper than any other change; only nets over the limit are split now, and a
gate's slow edge is mended by the smaller buffers under it. Taps for the
memories must reach the ``clk`` pin through buffers alone: a net below
another gate gates the memory twice, and a net of the ``hclk`` tree is
another clock. The ECO now falls back to its best clean round when a
round's routes are not clean. The outline was derived again from run 33's
base (1.819 mm2), at 462 rows, since its revision routed 0.6% more.

