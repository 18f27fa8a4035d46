// Bridge testbench with a csr stand-in

`timescale 1ps/1ps

module bridge_tb;

  localparam int HHALF = 6667;
  localparam int HCLK  = 2 * HHALF;
  localparam int CHALF = 3333;

  // Clocks
  logic hclk = 1'b0;
  logic clk  = 1'b0;
  int   clk_stretch = 0;

  always #HHALF hclk = ~hclk;

  initial begin
    #1234;
    forever begin
      clk = 1'b1;
      #CHALF;
      clk = 1'b0;
      #(CHALF + clk_stretch);
      clk_stretch = 0;
    end
  end

  // Design
  logic        hresetn = 1'b1;
  logic        rst_n   = 1'b1;
  logic        hsel    = 1'b0;
  logic [15:0] haddr   = '0;
  logic [1:0]  htrans  = '0;
  logic        hwrite  = 1'b0;
  logic [2:0]  hsize   = 3'd2;
  logic [31:0] hwdata  = '0;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         rst_n_sync;
  wire         req_valid;
  wire         req_write;
  wire  [15:0] req_addr;
  wire  [31:0] req_wdata;
  logic        resp_valid = 1'b0;
  logic        resp_error = 1'b0;
  logic [31:0] resp_rdata = '0;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (rst_n_sync)
  );

  cdc_bridge dut (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hready     (hreadyout),
    .hwdata     (hwdata),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .resp_valid (resp_valid),
    .resp_error (resp_error),
    .resp_rdata (resp_rdata)
  );

  // Failure count
  int failures = 0;
  int checks   = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 40)
      $display("FAIL %0t: %s", $time, text);
  endfunction

  // csr stand-in
  typedef struct {
    bit          write;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          error;
    time         at;
  } performed_t;

  performed_t  performed[$];
  logic [31:0] registers[16];
  int          latency_min = 1;
  int          latency_max = 4;
  int          latency;
  int          hreset_cycles = 4;
  int          rst_cycles = 5;
  bit          pending = 1'b0;
  int          countdown;
  performed_t  current;

  always @(posedge clk or negedge rst_n_sync)
    if (!rst_n_sync) begin
      pending    <= 1'b0;
      resp_valid <= 1'b0;
      for (int i = 0; i < 16; i++)
        registers[i] <= 32'h5A5A_0000 + i;
    end else begin
      resp_valid <= 1'b0;
      resp_error <= 1'($urandom_range(1));
      resp_rdata <= $urandom;

      if (pending) begin
        if (req_valid)
          fail("req_valid before the response");
        if (req_write != current.write || req_addr != current.addr || req_wdata != current.wdata)
          fail("request word changed before the response");
        if (countdown == 0) begin
          pending    <= 1'b0;
          resp_valid <= 1'b1;
          resp_error <= current.error;
          resp_rdata <= current.rdata;
        end else begin
          countdown <= countdown - 1;
        end
      end else if (req_valid) begin
        current.write = req_write;
        current.addr  = req_addr;
        current.wdata = req_wdata;
        current.error = req_addr[15];
        current.rdata = current.error ? 32'hDEAD_0000 : registers[req_addr[5:2]];
        current.at    = $time;
        if (req_write && !current.error)
          registers[req_addr[5:2]] <= req_wdata;
        performed.push_back(current);
        // answer latency cycles after req_valid
        latency = $urandom_range(latency_max, latency_min);
        if (latency == 1) begin
          resp_valid <= 1'b1;
          resp_error <= current.error;
          resp_rdata <= current.rdata;
        end else begin
          pending   <= 1'b1;
          countdown <= latency - 2;
        end
      end
    end

  // AHB protocol monitor
  logic hreadyout_last = 1'b1;
  logic hresp_last     = 1'b0;
  logic hresetn_last   = 1'b0;

  always @(posedge hclk) begin
    if (!hresetn && (!hreadyout || hresp))
      fail("hreadyout low or hresp high during hresetn");
    if (hresetn && hresetn_last) begin
      if (hresp_last && !hreadyout_last && !(hresp && hreadyout))
        fail("ERROR response not two cycles");
      if (hresp && hreadyout && !(hresp_last && !hreadyout_last))
        fail("ERROR second cycle without a first");
    end
    hreadyout_last <= hreadyout;
    hresp_last     <= hresp;
    hresetn_last   <= hresetn;
  end

  // Transfers
  typedef struct {
    bit          sel;
    logic [1:0]  trans;
    bit          write;
    logic [15:0] addr;
    logic [2:0]  size;
    logic [31:0] tag;
    int          gap;
    bit          taken;
    time         take_at;
    bit          done;
    bit          error;
    logic [31:0] rdata;
    time         done_at;
    bit          abandoned;
    time         stale_after;
    bit          may_error;
    bit          must_error;
    bit          matched;
  } xfer_t;

  xfer_t xfers[$];
  int    next_tag = 1;
  int    data_cycles[$];
  bit    data_write[$];

  function automatic int add(bit write, logic [15:0] addr, int gap = 0, logic [2:0] size = 3'd2,
                             bit sel = 1'b1, logic [1:0] trans = 2'b10);
    xfer_t x;
    x = '{default: '0};
    x.sel   = sel;
    x.trans = trans;
    x.write = write;
    x.addr  = addr;
    x.size  = size;
    x.tag   = {next_tag[15:0], 16'($urandom)};
    x.gap   = gap;
    next_tag++;
    xfers.push_back(x);
    return xfers.size() - 1;
  endfunction

  function automatic bit is_transfer(int i);
    return xfers[i].sel && xfers[i].trans[1];
  endfunction

  function automatic bit local_error(int i);
    return xfers[i].size != 3'd2 || xfers[i].addr[1:0] != 2'b00;
  endfunction

  task automatic drive_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
    haddr  = 16'($urandom);
    hwrite = 1'($urandom_range(1));
    hsize  = 3'($urandom);
  endtask

  // Run transfers first to last, pipelined where gap is 0
  task automatic run(int first, int last);
    int  address = first;
    int  data    = -1;
    int  idle    = xfers[first].gap;
    int  cycles  = 0;
    bit  present;

    while (address <= last || data >= 0) begin
      #1;
      present = address <= last && idle == 0;
      if (present) begin
        hsel   = xfers[address].sel;
        htrans = xfers[address].trans;
        hwrite = xfers[address].write;
        haddr  = xfers[address].addr;
        hsize  = xfers[address].size;
      end else begin
        drive_idle();
      end
      hwdata = data >= 0 ? xfers[data].tag : $urandom;

      @(posedge hclk);
      cycles++;
      if (hreadyout) begin
        if (data >= 0) begin
          xfers[data].done    = 1'b1;
          xfers[data].error   = hresp;
          xfers[data].rdata   = hrdata;
          xfers[data].done_at = $time;
          data_cycles.push_back(cycles);
          data_write.push_back(xfers[data].write);
        end else if (hresp) begin
          fail("hresp without a transfer");
        end
        data   = -1;
        cycles = 0;
        if (present) begin
          if (is_transfer(address)) begin
            xfers[address].taken   = 1'b1;
            xfers[address].take_at = $time;
            data = address;
          end
          address++;
          if (address <= last)
            idle = xfers[address].gap;
        end else if (idle > 0) begin
          idle--;
        end
      end else if (data < 0) begin
        fail("wait state without a transfer");
      end
    end
    #1;
    drive_idle();
  endtask

  // Mark what a reset cut off
  task automatic abandon(time stale_after);
    foreach (xfers[i])
      if (xfers[i].taken && !xfers[i].done && !xfers[i].abandoned) begin
        xfers[i].abandoned   = 1'b1;
        xfers[i].stale_after = stale_after;
      end
  endtask

  // Check results against the performed requests
  int checked_xfer = 0;
  int checked_perf = 0;

  task automatic check_results(string name);
    int p = checked_xfer;
    int failures_before = failures;

    for (int r = checked_perf; r < performed.size(); r++) begin
      int j = -1;
      // Prefer a transfer in its own time, then look for a stale one
      for (int pass = 0; pass < 2 && j < 0; pass++)
        for (int k = p; k < xfers.size(); k++)
          if (xfers[k].taken && is_transfer(k) && xfers[k].take_at < performed[r].at &&
              (!xfers[k].done || xfers[k].done_at > performed[r].at) &&
              (pass == 1 || xfers[k].stale_after == 0 || performed[r].at <= xfers[k].stale_after) &&
              xfers[k].write == performed[r].write && xfers[k].addr == performed[r].addr &&
              (!xfers[k].write || xfers[k].tag == performed[r].wdata)) begin
            j = k;
            break;
          end
      if (j < 0) begin
        fail($sformatf("%s: request %0d (w%0d %h %h) matches no waiting transfer", name, r,
                       performed[r].write, performed[r].addr, performed[r].wdata));
        continue;
      end
      for (int k = p; k < j; k++)
        if (xfers[k].taken && is_transfer(k) && xfers[k].done && !xfers[k].error)
          fail($sformatf("%s: transfer %0d ended OKAY and was never performed", name, k));
      xfers[j].matched = 1'b1;
      if (local_error(j))
        fail($sformatf("%s: transfer %0d with a size or alignment error was performed", name, j));
      if (xfers[j].stale_after != 0 && performed[r].at > xfers[j].stale_after)
        fail($sformatf("%s: transfer %0d performed after its reset ended (stale)", name, j));
      if (xfers[j].done && !xfers[j].error && performed[r].error)
        fail($sformatf("%s: transfer %0d OKAY but the csr answered ERROR", name, j));
      if (xfers[j].done && xfers[j].error && !performed[r].error && !xfers[j].may_error)
        fail($sformatf("%s: transfer %0d ERROR but the csr answered OKAY", name, j));
      if (xfers[j].done && !xfers[j].error && !xfers[j].write && xfers[j].rdata != performed[r].rdata)
        fail($sformatf("%s: transfer %0d read %h, csr gave %h", name, j, xfers[j].rdata, performed[r].rdata));
      p = j + 1;
    end

    for (int k = checked_xfer; k < xfers.size(); k++) begin
      if (!xfers[k].taken || !is_transfer(k))
        continue;
      checks++;
      if (k >= p && xfers[k].done && !xfers[k].error)
        fail($sformatf("%s: transfer %0d ended OKAY and was never performed", name, k));
      if (!xfers[k].done && !xfers[k].abandoned)
        fail($sformatf("%s: transfer %0d never ended", name, k));
      if (xfers[k].done && local_error(k) && !xfers[k].error)
        fail($sformatf("%s: transfer %0d with a size or alignment error ended OKAY", name, k));
      if (xfers[k].done && xfers[k].addr[15] && !xfers[k].error)
        fail($sformatf("%s: transfer %0d to an error address ended OKAY", name, k));
      if (xfers[k].must_error && !xfers[k].error)
        fail($sformatf("%s: transfer %0d during the clk reset ended OKAY", name, k));
      if (xfers[k].done && xfers[k].error && !local_error(k) && !xfers[k].addr[15] && !xfers[k].may_error)
        fail($sformatf("%s: transfer %0d ended ERROR", name, k));
    end
    checked_xfer = xfers.size();
    checked_perf = performed.size();
    $display("%-12s %s", name, failures == failures_before ? "pass" : "FAIL");
  endtask

  // Settle and move the clk phase
  task automatic settle();
    repeat (12) @(posedge hclk);
    clk_stretch = $urandom_range(2 * CHALF);
    repeat (2) @(posedge hclk);
  endtask

  // Read back one register through the bus
  task automatic read_back(logic [15:0] addr, logic [31:0] expected, string name);
    int i = add(1'b0, addr);
    run(i, i);
    checks++;
    if (xfers[i].error || xfers[i].rdata !== expected)
      fail($sformatf("%s: read back %h gave %h, expected %h", name, addr, xfers[i].rdata, expected));
  endtask

  // Tests
  task automatic test_single();
    int written[16];
    for (int r = 0; r < 16; r++) begin
      written[r] = add(1'b1, 16'(r * 4), 2);
      run(written[r], written[r]);
    end
    for (int r = 0; r < 16; r++)
      read_back(16'(r * 4), xfers[written[r]].tag, "single");
    check_results("single");
  endtask

  task automatic test_back_to_back(int count);
    int first = xfers.size();
    logic [15:0] addr;
    for (int n = 0; n < count; n++) begin
      addr = 16'($urandom_range(15) * 4);
      case ($urandom_range(9))
        0: addr = 16'h8000 | addr;
        1: void'(add(1'b1, addr, 0, 3'($urandom_range(7))));
        2: void'(add(1'b0, addr | 16'($urandom_range(3)), 0));
        3: void'(add(1'b0, addr, 0, 3'd2, 1'b0));
        4: void'(add(1'b0, addr, 0, 3'd2, 1'b1, 2'($urandom_range(1))));
        default: ;
      endcase
      void'(add(1'($urandom_range(1)), addr, $urandom_range(3) == 0 ? $urandom_range(3) : 0));
    end
    run(first, xfers.size() - 1);
    check_results("back2back");
  endtask

  task automatic test_errors();
    int first = xfers.size();
    for (int s = 0; s < 8; s++)
      if (s != 2)
        void'(add(1'($urandom_range(1)), 16'h0008, 0, 3'(s)));
    for (int a = 1; a < 4; a++)
      void'(add(1'($urandom_range(1)), 16'(8 + a), 0));
    void'(add(1'b1, 16'h8004, 0));
    void'(add(1'b0, 16'h8004, 0));
    run(first, xfers.size() - 1);
    check_results("errors");
  endtask

  // hresetn in cycle offset of a transfer, next transfer in the first cycle after it
  task automatic test_hresetn(bit write, int offset, int length, string name);
    int a;
    int b;
    time release_at;
    settle();
    a = add(write, 16'h0010 + 16'($urandom_range(3) * 4));
    b = add(1'b1, xfers[a].addr);
    fork
      run(a, a);
    join_none
    repeat (offset) @(posedge hclk);
    #1;
    hresetn = 1'b0;
    disable fork;
    drive_idle();
    repeat (length) @(posedge hclk);
    release_at = $time;
    abandon(release_at);
    #1;
    hresetn = 1'b1;
    run(b, b);
    read_back(xfers[a].addr, xfers[b].tag, name);
    check_results(name);
  endtask

  // rst_n at an offset of a transfer, with traffic all through
  task automatic test_rst_n(bit write, int offset, int length, bit with_hresetn, string name);
    int a;
    int first;
    time fall_at;
    time rise_at;
    settle();
    a = add(write, 16'h0020 + 16'($urandom_range(3) * 4));
    first = xfers.size();
    for (int n = 0; n < 24; n++)
      void'(add(1'($urandom_range(1)), 16'($urandom_range(15) * 4), $urandom_range(1)));
    fork
      begin
        run(a, a);
        run(first, xfers.size() - 1);
      end
    join_none
    repeat (offset) @(posedge hclk);
    #($urandom_range(HCLK - 1));
    fall_at = $time;
    rst_n = 1'b0;
    if (with_hresetn) begin
      hresetn = 1'b0;
      disable fork;
      drive_idle();
    end
    #(length * HCLK);
    rise_at = $time;
    rst_n = 1'b1;
    if (with_hresetn) begin
      abandon(fall_at);
      @(posedge hclk);
      #1;
      hresetn = 1'b1;
      first = xfers.size();
      for (int n = 0; n < 12; n++)
        void'(add(1'($urandom_range(1)), 16'($urandom_range(15) * 4), 0));
      fork
        run(first, xfers.size() - 1);
      join_none
    end
    wait fork;

    // Allow ERROR from the fall to 4 cycles after the rise, and demand it inside the reset
    foreach (xfers[i])
      if (i >= a && xfers[i].taken) begin
        bit cut = xfers[i].abandoned || xfers[i].done_at > fall_at;
        if (cut && xfers[i].take_at - HCLK < rise_at + 4 * HCLK)
          xfers[i].may_error = 1'b1;
        if (cut && xfers[i].take_at <= rise_at && xfers[i].stale_after == 0)
          xfers[i].stale_after = fall_at;
        if (xfers[i].take_at >= fall_at + 3 * HCLK && xfers[i].done && xfers[i].done_at <= rise_at)
          xfers[i].must_error = 1'b1;
      end
    read_back(16'h0020, registers[8], name);
    check_results(name);
  endtask

  // Long csr answers, so that hresetn falls while the clk side waits
  task automatic slow_csr(bit on);
    latency_min = on ? 20 : 1;
    latency_max = on ? 40 : 4;
  endtask

  int sweep_cases = 0;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    void'($value$plusargs("hreset_cycles=%d", hreset_cycles));
    void'($value$plusargs("rst_cycles=%d", rst_cycles));
    $display("hresetn %0d cycles, rst_n %0d cycles", hreset_cycles, rst_cycles);
    $display("bridge testbench, seed %0d", seed);

    drive_idle();
    #1;
    hresetn = 1'b0;
    rst_n   = 1'b0;
    #(5 * HCLK + 321);
    rst_n = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    repeat (8) @(posedge hclk);

    test_single();
    test_errors();
    test_back_to_back(300);

    // Data phase length for a fixed csr latency
    for (int latency = 1; latency <= 3; latency++) begin
      automatic int first = xfers.size();
      latency_min = latency;
      latency_max = latency;
      data_cycles.delete();
      data_write.delete();
      for (int n = 0; n < 200; n++)
        void'(add(1'($urandom_range(1)), 16'($urandom_range(15) * 4), n % 2 ? 8 : 0));
      run(first, xfers.size() - 1);
      for (int kind = 0; kind < 4; kind++) begin
        automatic int low = 1000;
        automatic int high = 0;
        automatic int sum = 0;
        automatic int count = 0;
        foreach (data_cycles[i])
          if (data_write[i] == kind[0] && i % 2 == (kind[1] ? 0 : 1)) begin
            low = data_cycles[i] < low ? data_cycles[i] : low;
            high = data_cycles[i] > high ? data_cycles[i] : high;
            sum += data_cycles[i];
            count++;
          end
        $display("csr latency %0d, %s %s: data phase %0d to %0d hclk cycles, mean %0.2f", latency,
                 kind[0] ? "write" : "read ", kind[1] ? "back to back" : "alone       ", low, high, real'(sum) / count);
      end
      check_results("latency");
    end
    slow_csr(0);

    // hresetn of 4 cycles in every cycle of a transfer
    for (int slow = 0; slow < 2; slow++) begin
      slow_csr(slow);
      for (int write = 0; write < 2; write++)
        for (int offset = 0; offset < (slow ? 24 : 12); offset++)
          for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
            test_hresetn(1'(write), offset, hreset_cycles, $sformatf("hresetn%0s w%0d @%0d", slow ? "-slow" : "", write, offset));
            sweep_cases++;
          end
    end
    slow_csr(0);

    // rst_n of 5 cycles, alone and with hresetn
    for (int both = 0; both < 2; both++)
      for (int write = 0; write < 2; write++)
        for (int offset = 0; offset < 12; offset++)
          for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
            test_rst_n(1'(write), offset, rst_cycles, 1'(both), $sformatf("%0s w%0d @%0d", both ? "both" : "rst_n", write, offset));
            sweep_cases++;
          end

    // Transfer in the first cycle after a lone hresetn while idle
    for (int n = 0; n < 8; n++) begin
      settle();
      test_hresetn(1'b0, 0, hreset_cycles, "hresetn idle");
    end

    $display("%0d reset cases, %0d transfers, %0d requests performed", sweep_cases, xfers.size(), performed.size());
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd5_000_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
