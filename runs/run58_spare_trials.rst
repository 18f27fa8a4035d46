Run 58: spare groups and the clock tree on the merged RTL
=========================================================

Trials of release 1.4's flow on both levels, each a full build from the
merged RTL (run 57's netlist) to the final layout, judged at the tree stage
and on sign-off's extraction. Each trial kept what the one before had
shown. Figures are sign-off's and the project's clock reports unless the
line names the tree stage, whose arrivals are the placement estimate.

Trial A: spare groups with the release 1.2 flow
-----------------------------------------------

The groups went in after the stitch as the specification gives them. The
revision's first placement stopped: with 9 general groups in each channel
and the budget spent, a register at band D's pin front lay 340 um from every
group. The channels now share their groups by height (14, 7 and 6 on the
base's channels 2, 1 and 3), and both levels placed: 47 groups and 0.594
point on the base, 42 and 0.591 on the revision, the farthest cell 313 and
298 um from a group centre.

The tree stage stopped on the first try (``ODB-0370``: the tree builder may
not move the clock pin of a dont_touch cell), so the spare clock gates are
left free like the spare flip-flops. Sign-off of the base then passed every
check but the figure record, with setup +0.151 ns, over release 1.3's target
of +0.15 by 1 ps, and hold +0.083 ns. The worst path was one read-data
register, ``u_csr.resp_rdata[31]``, whose address decode's AND gate drove
0.265 pF at 0.856 ns of slew; the routed ECO had stopped repairing at its
margin of 0.05 ns. The clock figures missed release 1.3's by far::

   slow   clk   all      17560  16936  15-20  2.23  2.41  2.69  0.47
   clock_slew: slow func: 1 memory clock pins over the limit, worst 160.9 ps at g_pair[5].g_lane[1].u_lane.u_memory.u_macro/A_CLK
   power_groups: clock tree buffers | 3736 | 14.121 | 0.000      (release 1.3: 3641 | 12.337)
   power_mw=31.102                                                 (release 1.3: 29.228)

At the tree stage the spine's second region arrived last, 0.14 ns after the
next region, and every other region was padded to it (aim 2.468 ns against
release 1.2's 2.379).

Trial B: the ECO's setup target, spine regions of 500
-----------------------------------------------------

The routed ECO now counts a round as met only at +0.15 ns of setup and
repairs towards +0.20 ns; the revision reached +0.455 ns at its third
round. Regions of about 500 registers in the spine gave four spine regions
on the revision, but the latest, ``s_2`` with 479 registers, came at 2.461 ns
at the tree stage against 2.408 ns with three. Its nine hit FIFO gates sat
4 to 6 buffers below the tap, and their registers 10 below, against 7 in the
other regions. The spine's region size went back to 700.

Diagnosis C: the spare gates off the tree
-----------------------------------------

The tree stage was run again on trial A's placed base with the 47 spare
gates' clock pins cut: the aim was 2.469 ns against 2.468 with them, so the
spares did not make the late spine region. The hit FIFO entries did: their
52 registers follow the hit pins along the west edge and spanned 1,201 um
on average in the new placement, against 975 um in release 1.2's::

   release 1.2:  FIFO gates 32, mean y span 975 um
   release 1.4:  FIFO gates 32, mean y span 1201 um

Trial D: FIFO entries cut along the spine
-----------------------------------------

A gate whose registers stay in the spine now gets a copy for each part of
about 600 um of the spine that they span (33 copies on the base). The
latest region came earlier at the tree stage, 2.347 ns on the base and 2.276
ns on the revision. Sign-off and the clock reports::

   base      slow clk all  17593 16936 13-18  2.10  2.26  2.44  0.34   power 32.179 mW, tree buffers 3,958
   revision  slow clk all  17586 16936 13-18  2.04  2.19  2.44  0.40   power 31.888 mW
   clock_slew: slow func: 1 gate GCLKs over the limit, worst 162.5 ps at spare_reg_slgcp_0/GCLK (revision)
   clock_slew: slow func: 1 memory clock pins over the limit, worst 151.0 ps at g_pair[5].g_lane[1].u_lane.u_memory.u_macro/A_CLK (base)

Skew and mean insertion now met release 1.3's plus 0.02 ns on both levels,
but the power did not. Per buffer of the tool's trees, sign-off's power
rose by a fifth, and the count of buffers at full clock activity told why
(revision, ``sg13g2_buf_8`` of the trees, by power per buffer)::

   release 1.3:  1,918 buffers under 0.5 uW (gated), 577 at 6 uW and more
   trial D:      1,822 buffers under 0.5 uW (gated), 731 at 6 uW and more

Diagnosis E: the spare gates' own branches
------------------------------------------

Counted from the taps down to the first gate, the trees above the gates held
565 buffers on release 1.2's revision and 717 on trial D's; 89 of the 717
(77 of 737 on the base) served spare gates alone. Each spare gate, sorted
into its region like a register, got a branch of its own balanced down to
the registers' depth, and those buffers run on every cycle. The register
group's gate drove two ``sg13g2_buf_8`` inputs, 16 fF, and read 162.5 ps.
The memory gate over the limit stood 98 um from its macro's clock pin
(at most 44 um in release 1.2's placement), because the placement moves
every gate but a memory's among its loads.

Trials F and G: spare gates on free leaves, memory gates at their pins
----------------------------------------------------------------------

Each spare gate now takes the nearest net of its region's tree above the
gates that drives registers or gates and has a load to spare (two on the
base and one on the revision lie 200 to 329 um from their leaf's driver),
the register group's leaves are ``sg13g2_buf_4``, and each memory's gate
stands just outside its macro's clock pin. The trees above the gates came
back to release 1.2's size on the revision, not on the base (buffers from
the taps down to the first gate, final layouts)::

   release 1.2:  base 520, revision 565
   trial G:      base 647, revision 559

Trial G, judged in full (sign-off passed every check but the figure
record, which ``--record`` writes in the release build)::

   base      setup +0.546  hold +0.094  power 30.933 mW  clock 18.277 mW  skew 0.45  mean 2.25 ns  tree buffers 3,861
   revision  setup +0.264  hold +0.071  power 29.467 mW  clock 16.822 mW  skew 0.43  mean 2.20 ns  tree buffers 3,779
   clock_slew: slow func: 1 tree buffer inputs over the limit, worst 150.1 ps at clkbuf_2_0__f__001054_/A (revision)

The revision met every clock and power target of the release. The base
missed its power (release 1.3's 29.228 mW plus 0.4), its clock-network
power, its tree buffers (3,793 plus 1%) and its register skew (0.424 plus
0.02 ns). Its extra always-running buffers sit in the spine, whose regions
now take 75 gates and copies against 42 in release 1.2, and in the east end
of channel 3 (87 buffers above 88 free registers, against 31 above 66):
the tree builder balances a region's free registers against its deepest
gate with chains of buffers, and runs them on every cycle.

The revision's clock pin at 150.1 ps had been left by the ECO, which split a
clock net only over 150 ps on its own reading. The ECO now splits from
145 ps (``c280d7b``).
