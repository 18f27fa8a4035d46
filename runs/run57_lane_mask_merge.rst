Run 57: the lane mask merged into the RTL
=========================================

Commit ``5b00f98`` applies release 1.3's patches of the RTL, the reference
model and the testbench to ``rtl/``, ``model/``, ``tb/`` and ``tests/``, and
takes the ECO levels and their scripts out of main. The model regenerates
the five masked cases (``masked``, ``lane_mask``, ``workload_masked``,
``latency_masked``, ``saturation_masked``); the model check passes 18 of 18.

On the main checkout, beside the lock of limits, sign-off's lock, design and
bench checks passed at this commit::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 68 s
   figures: bench_event_cycles=1403 bench_masked_event_cycles=1418 bench_latency_cycles=82
     bench_queued_latency_cycles=125 bench_masked_latency_cycles=82 bench_masked_queued_latency_cycles=125

CI (``.ci/run``) on a fresh clone of the commit, with an empty home folder,
exited with 0 after 1,206 s. It ran beside the first placement trials of
run 58 (8 threads), so the time is not a figure alone on the machine. Its
clone stood apart from the lock, so its lock check reads N/A. Both levels
routed with no router violation and both final netlists were proved equal to
the merged RTL::

   PASS  coverage     3 of 3 items passed, 82 s
   PASS  mutants      2 of 2 items passed, 256 s
   route_result: merbabu_tf: worst setup slack 0.364 ns, worst hold slack 0.080 ns
   route_result: merbabu_tf_strip: worst setup slack 0.326 ns, worst hold slack 0.047 ns
   equivalence: PROVED equal in 25 s
   equivalence: PROVED equal in 24 s
   pin_compare: PASS (251 pins compared, 0 differences)

The slacks are CI's, after three rounds of the routed ECO, not sign-off's.
The bench figures equal run 56's for the ECO levels: 1,403 cycles between
scan ends for the sustained 160-hit events, 1,418 with a lane masked, and a
single-track latency of 82 cycles either way.

A first CI of the same clone was started with an emptied environment and
failed in the own checks' bad inputs (``can't read "::env(FLOW_HOME)"``),
because the environment held none of the machine's tool variables; it is
not a result of the design.
