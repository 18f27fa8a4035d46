Run 6: a clock trunk to a root in channel 2, not adopted
========================================================

The plan puts the ``clk`` root at the centre of channel 2, fed up the west
spine by a trunk. This was tried on the base level in a separate work tree,
against the tree that the flow builds from the south pin.

The trunk was nine ``sg13g2_buf_16`` placed every 300 um from the pin up the
spine and along channel 2 to (1434.7, 869.6) um, where the middle channel
was found by merging the macro rows' y-spans. ``hclk`` got its own trunk to
the centre of its 90 registers. Building the gated branches and the root in
one call left them unbalanced (1,842 ps between ``clk`` registers, 4,637
hold buffers in the tree stage), so the second version built the 25 gated
branches first and then the root nets.

.. list-table::
   :header-rows: 1

   * - Figure (base level)
     - Tree from the pin (run 5)
     - Trunk to the centre
   * - ``clk`` latency, slow corner
     - 2.08 to 2.35 ns
     - 3.15 to 3.44 ns
   * - Clock buffers
     - 3,142
     - 3,925
   * - Hold buffers, tree / route / ECO
     - 1,644 / 1,433 / 1,366
     - 1,841 / 2,569 / 2,553
   * - ECO starts at (setup / hold)
     - -0.742 / +0.057 ns
     - -0.379 / +0.024 ns
   * - Sign-off setup / hold
     - +0.053 / +0.107 ns
     - +0.173 / +0.107 ns
   * - Clock skew (sign-off)
     - 0.80 ns
     - 1.35 ns
   * - Standard-cell area
     - 1.888 mm2
     - 1.969 mm2
   * - Utilization
     - 61.4%
     - 65.1% (outside 60 +/- 3)

Slack, electrical limits and clocks passed at sign-off with the trunk. It
was not adopted: the trunk alone takes 1.36 ns to reach the centre, the
gated trees below the root are as deep as before (the peak finder's gate
drives 3,771 sinks over 8 levels), and the wider spread of arrivals costs
about 2,500 more hold buffers, which put the base outside its utilization
target. The setup gained may come from the larger lead of the memory clock
pins (0.35 to 0.54 ns on most lanes, against 0.14 to 0.35) rather than from
the root's place; building the gated trees first with the root left at the
pin would test that. The revision was not run.
