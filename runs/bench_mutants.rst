Testbench mutant runs
=====================

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic, and the testbench must catch 26 and 14 of them.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - First passing testbench
     - 26 of 30
     - 18 of 20
     - 6
   * - After the better tests
     - 29 of 30
     - 19 of 20
     - 2

The first run left these survivors, and each got a better test or a written
argument:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - ``u_bridge.dropped`` inverted
     - caught by ``reset_ahb``, which now sweeps ``hresetn`` over intercept
       transfers with ``clk`` at 1.2 ``hclk`` periods
   * - read launch in the address phase stuck at 0
     - caught by ``reset_clk``, which pulses ``rst_n`` around a read's address
       phase; the mutant leaves the request high and hangs the bus
   * - ``req_addr[13]`` inverted in the lane decode
     - equivalent: with 16 lanes only ``haddr[14]`` decides whether the lane
       number is below 16; survives
   * - touched bit 56 cleared at the wrong time
     - caught by ``workload``, which now runs eight events, twice round the
       four slots
   * - reset synchronizer released one edge early
     - caught by ``reset_clk``, which counts stall cycles to the exact edge
       at which the ``clk`` domain leaves reset
   * - ``update_valid`` without reset
     - cannot show at the ports: its input is held at 0 through reset, and
       every register that reads it is held in reset until it has loaded 0;
       survives
