Runs 3 and 4: the ECO stage and closure at both levels
======================================================

Run 3 took the RTL with the grouped comparisons and the prefix tree through
the flow as it stood. The base missed setup by 0.162 ns at five endpoints and
the capacitance limit on one buffer; the revision missed by 2.010 ns, with a
3.556 ns slew and 365.7 fF on an intercept read register.

.. code-block:: text

   merbabu_tf        setup -0.162 ns (5 endpoints)   310 fF on load_slew40365/X
   merbabu_tf_strip  setup -2.010 ns (9 endpoints)   3.556 ns slew on _121010_/Y,
                                                     365.7 fF on intercept[28]/Q

Diagnosis
---------

- The flow timed with nominal capacitance, while sign-off's SPEF scales it by
  1.12 at the slow corner and 0.88 at the fast one. Scaled the same way, the
  flow read -0.101 ns on the base's worst path against sign-off's -0.147; the
  gap between the two is 0.05 to 0.08 ns, not the 0.25 ns assumed before.
- The electrical misses were wires that detailed routing made longer than the
  global routes that the repairs had seen, such as the 400 fF net of a lane's
  ``table_index[3]``, which reaches its pair's weight table about 1 mm away.
- Hold repair spent setup slack: the revision had three delay cells on a
  critical weight path.

Fixes
-----

- A scripted ECO stage on the routed database (``flow/eco.tcl``) extracts the
  wires with the sign-off scaling, repairs capacitance, slew, setup (0.1 ns
  margin) and hold at the fast corner, legalizes, reroutes the touched nets
  and stops on any router or antenna violation; a second round runs only if
  something still fails (run 3e on run 3's routes, then part of run 4).
- Every hold repair keeps a setup margin.
- After the tree, each memory clock pin is moved up its gated branch to the
  buffer output nearest 0.5 ns earlier that has room under the fanout limit
  of 8; the branches are three buffers deep, so the pins end 0.14 to 0.35 ns
  ahead. Setup after the tree rose from +0.44 to +0.65 ns in the flow, and the
  tree step added 1,644 hold buffers instead of 1,895.

.. list-table::
   :header-rows: 1

   * - Level
     - Run 3 setup / hold
     - Run 3e setup / hold
     - Run 4 setup / hold
     - Run 4 cell area
   * - ``merbabu_tf``
     - -0.162 / +0.049
     - -0.147 / +0.100
     - +0.053 / +0.107
     - 1.855 mm2
   * - ``merbabu_tf_strip``
     - -2.010 / +0.059
     - -0.191 / +0.098
     - +0.080 / +0.107
     - 1.891 mm2

Global-route overflow was 0 and no run left a router or antenna violation.
Run 4 was checked for slack and electrical limits only.

Left open
---------

- The ``clk`` root is still at the south pin: 14 levels, 2.08 to 2.35 ns of
  latency, 264 ps of skew and 3,123 buffers. The plan's root at the centre of
  channel 2 was not tried.
- Two RTL structures carry long nets that the ECO closes by sizing only: a
  lane's weight-table index crossing the channel to its pair's table, and the
  register interface's 16-to-1 multiplexer of all lanes' intercept read data.
