Run 16: both levels signed off from a clean checkout
====================================================

``make signoff`` was run once, as one command, from a clean checkout of commit
``bedba6d`` whose build folder was an empty link. It ran the model check, the
bridge sweep and the own checks' bad inputs, then synthesis. Each level was
built to GDS with the ECO stage, and the own checks followed: utilization
within one point, the accumulate path, delay-pin ties, TopMetal2, a scan shift
through all 16 chains, the four-state reset simulation of the RTL and of each
final netlist, and equivalence of each final netlist with the RTL. The pin
comparison of the two levels came next. Then, for each level, came the full
sign-off with ``--record``, the comparison of the ECO's last endpoint slacks
with sign-off's, and the clock and hold-buffer reports. The final DEFs are
identical to run 15's.

.. code-block:: text

   utilization: PASS (59.53%)                  utilization: PASS (65.19%)
   accumulate_path: PASS (256 of 256 write-data pins within one cycle)
   dly_ties: PASS (32 of 32 delay pins tied high)
   topmetal2: PASS (0 TopMetal2 shapes, 0 spacing violations)
   scan_shift: PASS (16 of 16 chains shift correctly)
   reset_sim: PASS (netlist, 276 checks)
   equivalence: PROVED equal in 16 s
   pin_compare: PASS (251 pins compared, 0 differences)
   SIGNOFF PASS merbabu_tf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS merbabu_tf_strip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   timing_correlation: slow setup: 100 endpoints, mean |diff| 0.0000 ns, worst |diff| 0.0000 ns
   timing_correlation: fast hold: 100 endpoints, mean |diff| 0.0000 ns, worst |diff| 0.0000 ns

Every check passed on both levels; ``signoff/pending`` lists nothing. The
figures are in ``runs/signoff.csv``. The command took 3,092 s. The tree now
has about 700 more buffers than in run 5, from the bound on leaf clusters.
The own clock report finds the memories' clock pins slower than the
registers' (up to 319 ps at the slow corner and 247 ps at the typical one
on the base). Sign-off's clock-slew check covers register clock pins only,
and the macros' Liberty limits pass.

.. list-table:: Classes of violation, run 5 against run 16
   :header-rows: 1

   * - Figure
     - Base, run 5
     - Base, run 16
     - Revision, run 5
     - Revision, run 16
   * - Verdict
     - PASS
     - PASS
     - OPEN (2 items)
     - PASS
   * - Die (um)
     - 2,664.48 x 1,776.60
     - 2,687.52 x 1,791.72
     - 2,664.48 x 1,666.98
     - 2,687.52 x 1,682.10
   * - Utilization
     - 61.39%
     - 59.53%
     - 69.07%
     - 65.19%
   * - Setup / hold (ns)
     - +0.053 / +0.107
     - +0.055 / +0.055
     - +0.080 / +0.107
     - +0.122 / +0.046
   * - Worst register clock-pin slew, typical (sign-off)
     - 69 ps
     - 56.0 ps
     - 259.1 ps
     - 54.1 ps
   * - Sign-off clock skew, ``clk``
     - 0.80 ns
     - 0.38 ns
     - not read
     - 0.47 ns
   * - Hold buffers (area)
     - 4,443 (47,365 um2)
     - 2,491 (26,851 um2)
     - 6,829 (77,428 um2)
     - 1,735 (17,881 um2)
   * - Tree buffers (clock nets)
     - 3,142
     - 3,849
     - not read
     - 3,908
   * - Flow's last reading against sign-off, 100 worst endpoints
     - up to 0.204 ns apart
     - 0.0000 ns
     - not compared
     - 0.0000 ns
   * - IR drop, VDD / VSS
     - 0.20% / -
     - 0.26% / 0.15%
     - 0.23% / -
     - 0.18% / 0.17%
   * - Power, typical, workload
     - 67.5 mW
     - 67.9 mW
     - 67.2 mW
     - 67.8 mW

Clock arrivals from ``checks/clock_report`` (ns, late arrivals without
derates; the lead is that of the memories' clock pins on their own branch).
The slew lines come from the same report at a later commit, which added them,
run on run 16's final layouts and sign-off parasitics.

.. code-block:: text

   base, slow corner
   corner clock branch                                 gate  sinks   regs levels   min  mean   max  skew mems        lead
   slow   clk   all                                       -  16977  16920  13-15  2.38  2.53  2.76  0.38   32           -
   slow   clk   port registers                            -    115    115  14-14  2.43  2.51  2.65  0.22    0           -
   slow   clk   free                                      -   6270   6245  14-14  2.39  2.51  2.75  0.36    0           -
   slow   clk   g_pair[0].g_lane[0].u_lane          1.71 L9    353    352  14-14  2.58  2.63  2.69  0.11    1   0.52/0.52
   slow   clk   g_pair[0].g_lane[1].u_lane          1.71 L9    353    352  14-14  2.58  2.60  2.63  0.05    1   0.49/0.49
   slow   clk   g_pair[0].u_bank                   1.86 L10    161    159  14-14  2.61  2.63  2.65  0.04    2   0.32/0.32
   slow   clk   g_pair[1].g_lane[0].u_lane          1.70 L9    353    352  14-14  2.58  2.61  2.66  0.07    1   0.51/0.51
   slow   clk   g_pair[1].g_lane[1].u_lane          1.70 L9    353    352  14-14  2.59  2.64  2.72  0.12    1   0.47/0.47
   slow   clk   g_pair[1].u_bank                   1.74 L10    161    159  14-14  2.50  2.52  2.56  0.06    2   0.33/0.33
   slow   clk   g_pair[2].g_lane[0].u_lane          1.58 L9    353    352  14-14  2.45  2.50  2.60  0.15    1   0.50/0.50
   slow   clk   g_pair[2].g_lane[1].u_lane          1.54 L9    353    352  14-14  2.48  2.51  2.58  0.10    1   0.55/0.55
   slow   clk   g_pair[2].u_bank                   1.73 L10    161    159  14-14  2.49  2.49  2.50  0.01    2   0.30/0.30
   slow   clk   g_pair[3].g_lane[0].u_lane          1.59 L9    353    352  14-14  2.47  2.50  2.56  0.08    1   0.49/0.49
   slow   clk   g_pair[3].g_lane[1].u_lane          1.56 L9    353    352  14-14  2.44  2.51  2.54  0.10    1   0.54/0.54
   slow   clk   g_pair[3].u_bank                   1.70 L10    161    159  15-15  2.54  2.56  2.59  0.05    2   0.45/0.45
   slow   clk   g_pair[4].g_lane[0].u_lane          1.57 L9    353    352  14-14  2.47  2.52  2.57  0.10    1   0.54/0.54
   slow   clk   g_pair[4].g_lane[1].u_lane          1.62 L9    353    352  14-14  2.58  2.64  2.70  0.12    1   0.58/0.58
   slow   clk   g_pair[4].u_bank                   1.65 L10    161    159  15-15  2.42  2.49  2.52  0.10    2   0.47/0.47
   slow   clk   g_pair[5].g_lane[0].u_lane          1.56 L9    353    352  14-14  2.47  2.51  2.57  0.10    1   0.54/0.54
   slow   clk   g_pair[5].g_lane[1].u_lane          1.56 L9    353    352  14-14  2.51  2.56  2.61  0.10    1   0.53/0.53
   slow   clk   g_pair[5].u_bank                   1.83 L10    161    159  14-14  2.59  2.61  2.68  0.09    2   0.17/0.32
   slow   clk   g_pair[6].g_lane[0].u_lane          1.55 L9    353    352  14-14  2.51  2.59  2.75  0.24    1   0.56/0.56
   slow   clk   g_pair[6].g_lane[1].u_lane          1.51 L9    353    352  14-14  2.42  2.52  2.62  0.20    1   0.59/0.59
   slow   clk   g_pair[6].u_bank                   1.72 L10    161    159  14-14  2.50  2.51  2.52  0.02    2   0.33/0.33
   slow   clk   g_pair[7].g_lane[0].u_lane          1.39 L8    353    352  14-14  2.49  2.55  2.60  0.11    1   0.70/0.70
   slow   clk   g_pair[7].g_lane[1].u_lane          1.53 L9    353    352  14-14  2.46  2.51  2.55  0.09    1   0.50/0.50
   slow   clk   g_pair[7].u_bank                   1.86 L10    161    159  14-14  2.64  2.67  2.76  0.12    2   0.36/0.36
   slow   clk   u_finder                            1.10 L6   3771   3771  13-14  2.38  2.51  2.61  0.23    0           -

   revision, slow corner
   corner clock branch                                 gate  sinks   regs levels   min  mean   max  skew mems        lead
   slow   clk   all                                       -  16977  16920  12-14  2.32  2.47  2.79  0.47   32           -
   slow   clk   port registers                            -    115    115  13-13  2.35  2.41  2.57  0.22    0           -
   slow   clk   free                                      -   6270   6245  12-13  2.33  2.46  2.62  0.29    0           -
   slow   clk   g_pair[0].g_lane[0].u_lane          1.49 L8    353    352  13-13  2.39  2.47  2.56  0.17    1   0.54/0.54
   slow   clk   g_pair[0].g_lane[1].u_lane          1.49 L8    353    352  13-13  2.44  2.50  2.71  0.27    1   0.56/0.56
   slow   clk   g_pair[0].u_bank                    1.65 L9    161    159  13-13  2.42  2.43  2.45  0.02    2   0.32/0.32
   slow   clk   g_pair[1].g_lane[0].u_lane          1.51 L7    353    352  12-12  2.39  2.44  2.47  0.09    1   0.50/0.50
   slow   clk   g_pair[1].g_lane[1].u_lane          1.51 L7    353    352  12-12  2.42  2.47  2.61  0.19    1   0.52/0.52
   slow   clk   g_pair[1].u_bank                   1.68 L10    161    159  14-14  2.41  2.43  2.58  0.17    2   0.34/0.34
   slow   clk   g_pair[2].g_lane[0].u_lane          1.51 L7    353    352  12-12  2.42  2.47  2.52  0.09    1   0.51/0.51
   slow   clk   g_pair[2].g_lane[1].u_lane          1.36 L7    353    352  13-13  2.48  2.51  2.55  0.07    1   0.72/0.72
   slow   clk   g_pair[2].u_bank                    1.70 L8    161    159  12-12  2.39  2.41  2.44  0.05    2   0.19/0.33
   slow   clk   g_pair[3].g_lane[0].u_lane          1.52 L8    353    352  13-13  2.44  2.47  2.53  0.09    1   0.48/0.48
   slow   clk   g_pair[3].g_lane[1].u_lane          1.44 L7    353    352  12-12  2.39  2.41  2.45  0.06    1   0.49/0.49
   slow   clk   g_pair[3].u_bank                    1.52 L8    161    159  13-13  2.41  2.44  2.47  0.06    2   0.48/0.48
   slow   clk   g_pair[4].g_lane[0].u_lane          1.51 L8    353    352  13-13  2.49  2.56  2.72  0.23    1   0.58/0.58
   slow   clk   g_pair[4].g_lane[1].u_lane          1.48 L8    353    352  13-13  2.46  2.55  2.71  0.25    1   0.60/0.60
   slow   clk   g_pair[4].u_bank                    1.54 L8    161    159  13-13  2.42  2.56  2.79  0.37    2   0.57/0.58
   slow   clk   g_pair[5].g_lane[0].u_lane          1.52 L8    353    352  13-13  2.48  2.54  2.58  0.10    1   0.57/0.57
   slow   clk   g_pair[5].g_lane[1].u_lane          1.52 L8    353    352  13-13  2.50  2.52  2.64  0.13    1   0.54/0.54
   slow   clk   g_pair[5].u_bank                    1.72 L9    161    159  13-13  2.41  2.42  2.44  0.03    2   0.32/0.32
   slow   clk   g_pair[6].g_lane[0].u_lane          1.54 L8    353    352  13-13  2.44  2.49  2.55  0.12    1   0.52/0.52
   slow   clk   g_pair[6].g_lane[1].u_lane          1.39 L7    353    352  13-13  2.46  2.49  2.57  0.11    1   0.69/0.69
   slow   clk   g_pair[6].u_bank                    1.71 L9    161    159  13-13  2.46  2.48  2.53  0.07    2   0.18/0.35
   slow   clk   g_pair[7].g_lane[0].u_lane          1.44 L7    353    352  12-12  2.42  2.46  2.50  0.08    1   0.54/0.54
   slow   clk   g_pair[7].g_lane[1].u_lane          1.52 L8    353    352  13-13  2.45  2.51  2.57  0.12    1   0.54/0.54
   slow   clk   g_pair[7].u_bank                    1.71 L9    161    159  13-13  2.50  2.52  2.56  0.05    2   0.34/0.34
   slow   clk   u_finder                            1.14 L6   3771   3771  12-13  2.32  2.46  2.59  0.27    0           -

.. code-block:: text

   base, every corner
   corner clock branch                                 gate  sinks   regs levels   min  mean   max  skew mems        lead
   slow   clk   all                                       -  16977  16920  13-15  2.38  2.53  2.76  0.38   32           -
   slow   clk   port registers                            -    115    115  14-14  2.43  2.51  2.65  0.22    0           -
   slow   hclk  all                                       -     90     90    5-5  0.76  0.76  0.77  0.00    0           -
   slow   hclk  port registers                            -     86     86    5-5  0.76  0.76  0.77  0.00    0           -
   typ    clk   all                                       -  16977  16920  13-15  1.52  1.63  1.82  0.31   32           -
   typ    clk   port registers                            -    115    115  14-14  1.56  1.63  1.75  0.19    0           -
   typ    hclk  all                                       -     90     90    5-5  0.51  0.51  0.51  0.00    0           -
   typ    hclk  port registers                            -     86     86    5-5  0.51  0.51  0.51  0.00    0           -
   fast   clk   all                                       -  16977  16920  13-15  1.03  1.12  1.28  0.25   32           -
   fast   clk   port registers                            -    115    115  14-14  1.06  1.13  1.23  0.16    0           -
   fast   hclk  all                                       -     90     90    5-5  0.36  0.36  0.36  0.00    0           -
   fast   hclk  port registers                            -     86     86    5-5  0.36  0.36  0.36  0.00    0           -

   revision, every corner
   corner clock branch                                 gate  sinks   regs levels   min  mean   max  skew mems        lead
   slow   clk   all                                       -  16977  16920  12-14  2.32  2.47  2.79  0.47   32           -
   slow   clk   port registers                            -    115    115  13-13  2.35  2.41  2.57  0.22    0           -
   slow   hclk  all                                       -     90     90    5-5  0.78  0.79  0.79  0.01    0           -
   slow   hclk  port registers                            -     86     86    5-5  0.78  0.79  0.79  0.01    0           -
   typ    clk   all                                       -  16977  16920  12-14  1.51  1.61  1.88  0.37   32           -
   typ    clk   port registers                            -    115    115  13-13  1.52  1.57  1.70  0.18    0           -
   typ    hclk  all                                       -     90     90    5-5  0.51  0.51  0.51  0.01    0           -
   typ    hclk  port registers                            -     86     86    5-5  0.51  0.51  0.51  0.01    0           -
   fast   clk   all                                       -  16977  16920  12-14  1.05  1.12  1.34  0.30   32           -
   fast   clk   port registers                            -    115    115  13-13  1.05  1.09  1.20  0.15    0           -
   fast   hclk  all                                       -     90     90    5-5  0.35  0.36  0.36  0.01    0           -
   fast   hclk  port registers                            -     86     86    5-5  0.35  0.36  0.36  0.01    0           -

   worst clock-pin slew (derates off), base
   slow   clk   register   86.9 ps at g_pair[4].g_lane[0].u_lane.intercept[3]$_DFF_P_/CLK (16920 pins)
   slow   clk   memory    318.5 ps at g_pair[6].g_lane[0].u_lane.u_memory.u_macro/A_CLK (32 pins)
   slow   hclk  register   46.6 ps at u_bridge.u_slave.request_word_addr[10]$_DFFE_PP_/CLK (90 pins)
   typ    clk   register   56.0 ps at g_pair[4].g_lane[0].u_lane.intercept[3]$_DFF_P_/CLK (16920 pins)
   typ    clk   memory    246.6 ps at g_pair[6].g_lane[0].u_lane.u_memory.u_macro/A_CLK (32 pins)
   typ    hclk  register   30.0 ps at u_bridge.u_slave.request_word_addr[10]$_DFFE_PP_/CLK (90 pins)
   fast   clk   register   37.3 ps at g_pair[4].g_lane[0].u_lane.intercept[3]$_DFF_P_/CLK (16920 pins)
   fast   clk   memory    200.3 ps at g_pair[6].g_lane[0].u_lane.u_memory.u_macro/A_CLK (32 pins)
   fast   hclk  register   20.3 ps at u_bridge.u_slave.hrdata[25]$_DFFE_PN0P_/CLK (90 pins)
   worst clock-pin slew (derates off), revision
   slow   clk   register   83.9 ps at u_intake.fifo_entry[1209]$_DFFE_PP_/CLK (16920 pins)
   slow   clk   memory    255.5 ps at g_pair[4].g_lane[0].u_lane.u_memory.u_macro/A_CLK (32 pins)
   slow   hclk  register   45.1 ps at u_bridge.u_slave.request_word_wdata[13]$_DFFE_PP_/CLK (90 pins)
   typ    clk   register   54.1 ps at u_intake.fifo_entry[1209]$_DFFE_PP_/CLK (16920 pins)
   typ    clk   memory    191.7 ps at g_pair[4].g_lane[0].u_lane.u_memory.u_macro/A_CLK (32 pins)
   typ    hclk  register   29.3 ps at u_bridge.u_slave.request_word_wdata[13]$_DFFE_PP_/CLK (90 pins)
   fast   clk   register   36.2 ps at u_intake.fifo_entry[1209]$_DFFE_PP_/CLK (16920 pins)
   fast   clk   memory    153.8 ps at g_pair[4].g_lane[1].u_lane.u_memory.u_macro/A_CLK (32 pins)
   fast   hclk  register   19.9 ps at u_bridge.u_slave.request_word_wdata[13]$_DFFE_PP_/CLK (90 pins)

Hold buffers from ``checks/hold_buffers`` (fast corner, by the stage that
added them and the class of endpoint they delay):

.. code-block:: text

   base
   class of endpoint they serve
   
   Area in um2. Slack and skew (capture less launch clock arrival, derated, before the common-path credit) of the
   worst hold path through each buffer at the fast corner, mean over the class, in ns. Across: buffers
   whose path launches in another gated branch.
   
   class               tree   route     eco     all      area   slack    skew  across
   ----------------------------------------------------------------------------------
   memory inputs        741     150     252    1143     12581   0.112  -0.090       0
   across branches       71     570      41     682      7288   0.313   0.199     682
   within a branch        0     295       0     295      3288   0.373   0.192       0
   ports                 30      55      29     114       846   0.135  -0.002       0
   scan shift             5     207      43     255      2818   0.277   0.182       0
   other                  0       2       0       2        31   0.552   0.240       0
   total                847    1279     365    2491     26851   0.216   0.057     682

   revision
   class of endpoint they serve
   
   Area in um2. Slack and skew (capture less launch clock arrival, derated, before the common-path credit) of the
   worst hold path through each buffer at the fast corner, mean over the class, in ns. Across: buffers
   whose path launches in another gated branch.
   
   class               tree   route     eco     all      area   slack    skew  across
   ----------------------------------------------------------------------------------
   memory inputs        744     135      68     947     11004   0.104  -0.106       0
   across branches       46     364      16     426      4050   0.264   0.172     426
   within a branch        0      17       6      23       174   0.196   0.153       0
   ports                  2     138       0     140      1034   0.250   0.040       0
   scan shift             0     180      19     199      1618   0.185   0.169       0
   other                  0       0       0       0         0       -       -       0
   total                792     834     109    1735     17881   0.166   0.008     426

The scan-shift class, the largest in run 5, came from chains that stepped
between gated branches; it fell once the chains kept each gate's flip-flops
together. Memory inputs are now the largest class: the memories' clock taps
lead their branch by 0.17 to 0.70 ns at the slow corner, but by less than the
macros' hold time at the fast one. Paths between branches follow, because the
gated branches' mean arrivals still differ by up to 0.18 ns at the slow corner. Neither class
fails a check.

.. image:: images/run15_merbabu_tf.png
   :width: 49%

.. image:: images/run15_merbabu_tf_strip.png
   :width: 49%

The pictures of run 15 show these layouts, whose DEFs run 16 reproduced.

Run 17, the release build
-------------------------

Run 17 repeated ``make signoff`` from a clean checkout of the release commit
``65c21ec`` with an empty build folder, and then ran ``signoff run
--release`` on each level of that build. The final DEFs were byte-identical
to run 16's, and so were the verdicts.

.. code-block:: text

   make signoff: 3134.08 s, exit 0
   SIGNOFF PASS merbabu_tf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS merbabu_tf_strip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   timing_correlation: PASS (both levels)
   signoff run --release
   SIGNOFF PASS merbabu_tf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS merbabu_tf_strip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The first ``--release`` runs of this build stopped with "No space left on
device", because the trial runs' build folders had filled the disk. Those
folders were removed, and both ``--release`` runs were made again from the
start. The lines above are from the second runs, which took 1,124 s and
1,113 s. Run 16's build also passed ``--release`` on both levels (30 passed
each).
