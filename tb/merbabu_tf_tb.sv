// Merbabu-TF top-level testbench

`timescale 1ns/1ps

module merbabu_tf_tb;

  localparam int LANES = 16;
  localparam int CONFIG_WORDS = 65536;
  localparam int HIT_WORDS = 65536;
  localparam int CAND_WORDS = 16384;
  localparam int EVENT_WORDS = 4096;
  localparam int EXPECT_WORDS = 16;
  localparam int OPS = 64;
  localparam int LOG_ENTRIES = 1024;
  localparam int CANDIDATE_WAIT = 20000;
  localparam int HIT_WAIT = 20000;

  // bounds of the interface specification for the masked figures, which no sign-off goal reads
  localparam int LATENCY_LIMIT = 128;
  localparam int EVENT_CYCLES_LIMIT = 1500;

  // hits taken before the busy probe of the lane mask
  localparam int BUSY_PROBE_HITS = 16;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [2:0] SINGLE = 3'b000;
  localparam logic [2:0] INCR = 3'b001;
  localparam logic [2:0] INCR4 = 3'b011;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_THRESHOLD = 16'h000C;
  localparam logic [15:0] REG_WINDOW = 16'h0010;
  localparam logic [15:0] REG_WEIGHT_CFG = 16'h0020;
  localparam logic [15:0] REG_LANE_MASK = 16'h0030;
  localparam logic [15:0] REG_HIT_COUNT = 16'h0040;
  localparam logic [15:0] REG_EVENT_COUNT = 16'h0044;
  localparam logic [15:0] REG_CAND_COUNT = 16'h0048;
  localparam logic [15:0] REG_SAT_COUNT = 16'h004C;
  localparam logic [15:0] REG_STALL_COUNT = 16'h0050;
  localparam logic [15:0] REG_TABLE = 16'h0100;
  localparam logic [15:0] REG_INTERCEPT = 16'h8000;

  localparam logic [31:0] ID_VALUE = {16'h4D54, 16'(LANES)};
  localparam logic [31:0] STATUS_IDLE_STOPPED = 32'h0000_0002;

  localparam int RESET_NONE = 0;
  localparam int RESET_AHB = 1;
  localparam int RESET_BOTH = 2;

  localparam int THRESHOLD_BEFORE_LAST = 0;
  localparam int THRESHOLD_AFTER_LAST = 1;
  localparam int THRESHOLD_RESTORED = 2;

  // cases run with lanes masked
  localparam string MASKED_TRAFFIC_CASE = "masked";
  localparam string LANE_MASK_CASE = "lane_mask";
  localparam string WORKLOAD_MASKED_CASE = "workload_masked";
  localparam string LATENCY_MASKED_CASE = "latency_masked";
  localparam string SATURATION_MASKED_CASE = "saturation_masked";

  // design ports
  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic hit_valid;
  logic [47:0] hit_data;
  wire hit_ready;
  wire cand_valid;
  wire [63:0] cand_data;
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic ahb_hmastlock;
  wire ahb_hready;
  logic [31:0] ahb_hwdata;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  // Map an unknown HREADYOUT to high, so the bus is not held by X before hresetn has acted.
  assign ahb_hready = ahb_hreadyout !== 1'b0;

  merbabu_tf dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .hit_valid(hit_valid),
    .hit_data(hit_data),
    .hit_ready(hit_ready),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  string case_name;
  string loaded_case;
  string case_dir;
  int seed;
  real clk_period;
  real hclk_period;
  int unsigned max_cycles;
  bit failed;

  // cycle counts
  int unsigned cycle;
  int unsigned hcycle;
  int unsigned rst_edges;
  int unsigned hresetn_edges;

  // case data
  logic [63:0] config_mem [0:CONFIG_WORDS-1];
  logic [63:0] hits_mem [0:HIT_WORDS-1];
  logic [63:0] cands_mem [0:CAND_WORDS-1];
  logic [63:0] events_mem [0:EVENT_WORDS-1];
  logic [63:0] expect_mem [0:EXPECT_WORDS-1];
  int config_total;
  int expect_total;
  int hit_total;
  int cand_total;
  int event_total;
  int event_hit_first [EVENT_WORDS];
  int event_hit_last [EVENT_WORDS];
  int event_cand_first [EVENT_WORDS];
  int event_cand_end [EVENT_WORDS];
  int masked_events;

  // register images
  logic [31:0] shadow [0:95];
  logic [15:0] sample_address [8];
  logic [31:0] sample_data [8];
  int sample_total;

  // hit and candidate progress
  bit play_abort;
  bit stall_mode;
  int burst_first;
  int burst_last;
  bit track_events;
  int hits_sent;
  int events_sent;
  bit event_open;
  int cands_due;
  int cand_next;
  int cand_limit;
  int cand_event;
  bit cands_blocked;
  int unsigned last_cand_cycle;
  int unsigned tb_stalls;
  int unsigned first_hit_edge [EVENT_WORDS];
  int unsigned last_hit_edge [EVENT_WORDS];
  int unsigned last_cand_edge [EVENT_WORDS];
  int event_latency [EVENT_WORDS];

  // lane mask changes and probes
  bit mask_changes;
  bit mask_probes;
  int mask_writes;
  int busy_probes;
  int open_probes;

  // output checks
  bit outputs_checked;
  bit ahb_checked;
  bit ready_low;

  // figures
  int latency_max;
  int queued_latency_max;
  int event_cycles_max;

  // resets in flight
  int unsigned rst_fall_h;
  int unsigned rst_rise_h;

  // AHB operation list
  logic op_sel [OPS];
  logic [1:0] op_trans [OPS];
  logic op_write [OPS];
  logic [15:0] op_addr [OPS];
  logic [2:0] op_size [OPS];
  logic [2:0] op_burst [OPS];
  logic [31:0] op_wdata [OPS];
  logic [31:0] op_rdata [OPS];
  logic op_resp [OPS];
  int op_waits [OPS];
  int unsigned op_start [OPS];
  int unsigned op_start_clk [OPS];
  int unsigned op_end [OPS];
  int unsigned op_end_clk [OPS];
  int op_hits [OPS][2];
  int op_cands [OPS][2];
  int unsigned op_stalls [OPS][2];
  int op_count;
  int last_iterations;

  // AHB polling
  bit poll_stop;
  int log_total;
  bit reset_asserted;
  logic log_write [LOG_ENTRIES];
  logic [15:0] log_addr [LOG_ENTRIES];
  int unsigned log_start [LOG_ENTRIES];
  int unsigned log_end [LOG_ENTRIES];
  logic log_resp [LOG_ENTRIES];
  logic [31:0] log_data [LOG_ENTRIES];
  logic [31:0] counter_seen [5];
  int counter_reads;
  int counts_moved;
  int level_max;
  int unsigned scan_end_clk [EVENT_WORDS];
  int scan_end_total;

  // drive every input from time zero
  initial begin
    rst_n = 1'b1;
    hresetn = 1'b1;
    hit_valid = 1'b0;
    hit_data = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = SINGLE;
    ahb_hprot = 4'b0011;
    ahb_hmastlock = 1'b0;
    ahb_hwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Pull both resets low just after time zero, so that the asynchronous resets see a falling
    // edge even where a random start state had them low already.
    #0.1;
    rst_n = 1'b0;
    hresetn = 1'b0;
  end

  // engine clock
  real clk_half;

  initial begin
    real period;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period)) period = 6.666;
    clk_half = period / 2.0;
    forever #(clk_half) clk = ~clk;
  end

  // AHB clock, about twice the engine period, free-running against it
  initial begin
    real period;
    real phase;
    int start_seed;
    hclk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period)) period = 6.666;
    if (!$value$plusargs("seed=%d", start_seed)) start_seed = 1;
    // The ratio 2 + 1/137 walks the hclk edges across a whole clk period every 136 hclk cycles.
    period = period * (2.0 + 1.0 / 137.0);
    phase = start_seed * 0.6180339887 + 0.137;
    phase = phase - $floor(phase);
    #(phase * period);
    forever #(period / 2.0) hclk = ~hclk;
  end

  initial begin
    cycle = 0;
    hcycle = 0;
    rst_edges = 0;
    hresetn_edges = 0;
  end

  always @(posedge clk) cycle = cycle + 1;

  always @(posedge hclk) hcycle = hcycle + 1;

  // report helpers
  task automatic progress(input string message);
    if (!failed) $display("[%0d] %s", cycle, message);
  endtask

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("[%0d] ERROR %s", cycle, message);
      $display("BENCH FAIL");
    end
    $finish;

    // Hold the caller, so that nothing more is printed before the simulation stops.
    forever #10;
  endtask

  function automatic string pick(input bit condition, input string yes, input string no);
    return condition ? yes : no;
  endfunction

  function automatic string describe(input logic [63:0] c);
    return $sformatf("tag %0d col %0d row %0d x %0d y %0d sum %0d number %0d (%h)",
                     c[11:0], c[16:12], c[21:17], $signed(c[30:22]), $signed(c[39:31]),
                     c[55:40], c[63:56], c);
  endfunction

  // register map facts
  function automatic logic [31:0] reset_value(input logic [15:0] addr);
    if (addr == REG_ID) return ID_VALUE;
    if (addr == REG_THRESHOLD) return 32'h0000_0100;
    if (addr >= REG_WINDOW && addr < REG_WINDOW + 16'd16) return 32'h000B_0000;
    if (addr >= REG_WEIGHT_CFG && addr < REG_WEIGHT_CFG + 16'd16) return 32'h0000_0040;
    return 32'h0;
  endfunction

  function automatic logic [31:0] field_mask(input logic [15:0] addr);
    if (addr == REG_CTRL) return 32'h0000_0001;
    if (addr == REG_THRESHOLD) return 32'h0000_FFFF;
    if (addr >= REG_WINDOW && addr < REG_WINDOW + 16'd16) return 32'h000F_FFFF;
    if (addr >= REG_WEIGHT_CFG && addr < REG_WEIGHT_CFG + 16'd16) return 32'h0000_1FFF;
    if (addr == REG_LANE_MASK) return 32'h0000_FFFF;
    if (addr >= REG_TABLE && addr < REG_TABLE + 16'h80) return 32'h0000_00FF;
    return 32'hFFFF_FFFF;
  endfunction

  // THRESHOLD, WINDOW, WEIGHT_CFG, TABLE and LANE_MASK in order
  localparam int RW_TOTAL = 42;

  function automatic logic [15:0] rw_address(input int index);
    if (index == 0) return REG_THRESHOLD;
    if (index < 5) return REG_WINDOW + 16'(4 * (index - 1));
    if (index < 9) return REG_WEIGHT_CFG + 16'(4 * (index - 5));
    if (index == RW_TOTAL - 1) return REG_LANE_MASK;
    return REG_TABLE + 16'(4 * (index - 9));
  endfunction

  function automatic logic [15:0] counter_address(input int index);
    return REG_HIT_COUNT + 16'(4 * index);
  endfunction

  function automatic logic [15:0] intercept_address(input int lane, input int index);
    return REG_INTERCEPT + 16'(lane * 16'h400) + 16'(4 * index);
  endfunction

  task automatic shadow_write(input logic [15:0] addr, input logic [31:0] data);
    if (addr < 16'h0180) shadow[addr[8:2]] = data & field_mask(addr);
  endtask

  task automatic shadow_reset();
    for (int i = 0; i < 96; i++) shadow[i] = reset_value(16'(4 * i));
  endtask

  // read the case files
  task automatic word_count(input logic [63:0] word, input int limit, input string file, output int count);
    if ($isunknown(word) || word >= 64'(limit))
      fail($sformatf("cannot read %s of case %s (first word %h)", file, case_name, word));
    count = int'(word);
  endtask

  task automatic load_case(input string name);
    string dir;
    int event_index;
    int cand_sum;
    dir = {case_dir, "/", name, "/"};
    loaded_case = name;
    config_mem[0] = '1;
    hits_mem[0] = '1;
    cands_mem[0] = '1;
    events_mem[0] = '1;
    expect_mem[0] = '1;
    $readmemh({dir, "config.hex"}, config_mem);
    $readmemh({dir, "hits.hex"}, hits_mem);
    $readmemh({dir, "cands.hex"}, cands_mem);
    $readmemh({dir, "events.hex"}, events_mem);
    $readmemh({dir, "expect.hex"}, expect_mem);
    word_count(config_mem[0], CONFIG_WORDS, "config.hex", config_total);
    word_count(hits_mem[0], HIT_WORDS, "hits.hex", hit_total);
    word_count(cands_mem[0], CAND_WORDS, "cands.hex", cand_total);
    word_count(events_mem[0], EVENT_WORDS, "events.hex", event_total);
    word_count(expect_mem[0], EXPECT_WORDS, "expect.hex", expect_total);
    if (expect_total < 4) fail("expect.hex has fewer than four counters");

    // split hits and candidates into events
    event_index = 0;
    cand_sum = 0;
    event_hit_first[0] = 0;
    for (int i = 0; i < hit_total; i++) begin
      if (hits_mem[i + 1][46]) begin
        if (event_index >= event_total) fail("hits.hex closes more events than events.hex lists");
        event_hit_last[event_index] = i;
        event_cand_first[event_index] = cand_sum;
        cand_sum += int'(events_mem[event_index + 1][15:0]);
        event_cand_end[event_index] = cand_sum;
        event_index++;
        if (event_index < EVENT_WORDS) event_hit_first[event_index] = i + 1;
      end
    end
    if (event_index != event_total) fail($sformatf("hits.hex closes %0d events, events.hex lists %0d", event_index, event_total));
    if (cand_sum != cand_total) fail($sformatf("events.hex counts %0d candidates, cands.hex holds %0d", cand_sum, cand_total));
    masked_events = 0;
    for (int e = 0; e < event_total; e++) if (event_mask(e) != '0) masked_events++;
    progress($sformatf("case %s: %0d configuration writes, %0d hits, %0d events, %0d candidates, %0d cells voted%s",
                       name, config_total, hit_total, event_total, cand_total, expect_mem[5][31:0],
                       pick(masked_events > 0, $sformatf(", %0d events under a lane mask", masked_events), "")));
  endtask

  // LANE_MASK under which an event is accumulated and scanned
  function automatic logic [15:0] event_mask(input int e);
    return events_mem[e + 1][47:32];
  endfunction

  function automatic int event_of(input int hit);
    for (int e = 0; e < event_total; e++) if (hit <= event_hit_last[e]) return e;
    return event_total;
  endfunction

  // AHB master: operation list
  task automatic op_clear();
    op_count = 0;
  endtask

  task automatic op_add(input logic write, input logic [15:0] addr, input logic [31:0] wdata = 32'h0,
                        input logic [2:0] size = 3'd2, input logic [1:0] trans = NONSEQ,
                        input logic sel = 1'b1, input logic [2:0] burst = SINGLE);
    if (op_count >= OPS) fail("AHB operation list overflows");
    op_sel[op_count] = sel;
    op_trans[op_count] = trans;
    op_write[op_count] = write;
    op_addr[op_count] = addr;
    op_size[op_count] = size;
    op_burst[op_count] = burst;
    op_wdata[op_count] = wdata;
    op_resp[op_count] = 1'b0;
    op_rdata[op_count] = '0;
    op_count++;
  endtask

  task automatic drive_address(input int index);
    if (index < 0) begin
      ahb_hsel = 1'b0;
      ahb_htrans = IDLE;
    end else begin
      ahb_hsel = op_sel[index];
      ahb_htrans = op_trans[index];
      ahb_haddr = op_addr[index];
      ahb_hwrite = op_write[index];
      ahb_hsize = op_size[index];
      ahb_hburst = op_burst[index];
      ahb_hprot = 4'(index);
      ahb_hmastlock = 1'b0;
    end
  endtask

  // Run the operation list as a pipelined master. Inputs change at the falling edge of hclk and
  // outputs are sampled there too, so the bench does not race the design in any simulator.
  task automatic ahb_run(input int abort_at = -1, input int abort_kind = RESET_NONE, input bit start_now = 1'b0);
    int next_op;
    int address_op;
    int data_op;
    int iteration;
    int waits;
    logic ready;
    bit error_first;
    next_op = 0;
    address_op = -1;
    data_op = -1;
    iteration = 0;
    waits = 0;
    error_first = 1'b0;
    if (!start_now) @(negedge hclk);
    if (op_count > 0) begin
      address_op = 0;
      next_op = 1;
    end
    drive_address(address_op);
    forever begin
      // assert a reset in this cycle of the transfer
      if (iteration == abort_at) begin
        hresetn = 1'b0;
        if (abort_kind == RESET_BOTH) begin
          rst_n = 1'b0;
          rst_fall_h = hcycle;
          ready_low = 1'b1;
        end
        drive_address(-1);
        last_iterations = iteration;
        return;
      end

      if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)) fail("ahb_hreadyout or ahb_hresp unknown after hresetn");
      ready = ahb_hreadyout;

      // two-cycle ERROR response
      if (data_op >= 0) begin
        if (ahb_hresp && !ready) begin
          if (error_first) fail($sformatf("ERROR first cycle repeated for %h", op_addr[data_op]));
          error_first = 1'b1;
        end else if (ahb_hresp) begin
          if (!error_first) fail($sformatf("one-cycle ERROR response for %h", op_addr[data_op]));
        end else if (error_first) begin
          fail($sformatf("ERROR response for %h not completed in its second cycle", op_addr[data_op]));
        end
      end else if (ahb_hresp || !ready) begin
        fail("wait state or ERROR without a transfer in its data phase");
      end

      if (ready) begin
        if (data_op >= 0) begin
          op_rdata[data_op] = ahb_hrdata;
          op_resp[data_op] = ahb_hresp;
          op_waits[data_op] = waits;
          op_end[data_op] = hcycle + 1;
          op_end_clk[data_op] = cycle;
          op_hits[data_op][1] = hits_sent;
          op_cands[data_op][1] = cand_next;
          op_stalls[data_op][1] = tb_stalls;
        end
        data_op = address_op;
        if (data_op >= 0) begin
          op_start[data_op] = hcycle + 1;
          op_start_clk[data_op] = cycle;
          op_hits[data_op][0] = hits_sent;
          op_cands[data_op][0] = cand_next;
          op_stalls[data_op][0] = tb_stalls;
        end
        address_op = -1;
        if (next_op < op_count) begin
          address_op = next_op;
          next_op++;
        end
        waits = 0;
        error_first = 1'b0;
        if (data_op < 0 && address_op < 0 && abort_at < 0) begin
          last_iterations = iteration;
          return;
        end
      end else begin
        waits++;
        if (waits > 400) fail($sformatf("AHB transfer to %h has no response after 400 hclk cycles", op_addr[data_op]));
      end

      iteration++;
      @(negedge hclk);
      if (ready) begin
        drive_address(address_op);
        if (data_op >= 0 && op_write[data_op]) ahb_hwdata = op_wdata[data_op];
      end
    end
  endtask

  // AHB master: single transfers
  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data, input bit error = 1'b0,
                           input logic [2:0] size = 3'd2);
    op_clear();
    op_add(1'b1, addr, data, size);
    ahb_run();
    if (op_resp[0] !== error)
      fail($sformatf("write of %h to %h (size %0d) ended with %s", data, addr, size, pick(op_resp[0], "ERROR", "OKAY")));
    if (!error) shadow_write(addr, data);
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data);
    op_clear();
    op_add(1'b0, addr);
    ahb_run();
    if (op_resp[0] !== 1'b0) fail($sformatf("read of %h ended with ERROR", addr));
    if ($isunknown(op_rdata[0])) fail($sformatf("read of %h returned unknown bits %h", addr, op_rdata[0]));
    data = op_rdata[0];
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input string what = "");
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== expected) fail($sformatf("read of %h %s gave %h, expected %h", addr, what, data, expected));
  endtask

  // check every register against its image
  task automatic check_registers(input string what);
    op_clear();
    op_add(1'b0, REG_ID);
    op_add(1'b0, REG_CTRL);
    for (int i = 0; i < 9; i++) op_add(1'b0, rw_address(i));
    ahb_run();
    for (int i = 0; i < op_count; i++) begin
      logic [31:0] expected;
      expected = op_addr[i] == REG_ID ? ID_VALUE : shadow[op_addr[i][8:2]];
      if (op_resp[i] || op_rdata[i] !== expected)
        fail($sformatf("%s: %h reads %h (%s), expected %h", what, op_addr[i], op_rdata[i],
                       pick(op_resp[i], "ERROR", "OKAY"), expected));
    end
    op_clear();
    for (int i = 9; i < RW_TOTAL; i++) op_add(1'b0, rw_address(i));
    ahb_run();
    for (int i = 0; i < op_count; i++) begin
      if (op_resp[i] || op_rdata[i] !== shadow[op_addr[i][8:2]])
        fail($sformatf("%s: %h reads %h (%s), expected %h", what, op_addr[i], op_rdata[i],
                       pick(op_resp[i], "ERROR", "OKAY"), shadow[op_addr[i][8:2]]));
    end
  endtask

  task automatic check_reset_values(input string what);
    shadow_reset();
    check_registers(what);
    for (int i = 0; i < 5; i++) expect_read(counter_address(i), 32'h0, what);
    expect_read(REG_STATUS, STATUS_IDLE_STOPPED, what);
    progress($sformatf("%s: every register at its reset value", what));
  endtask

  // resets
  task automatic release_resets(input int hold);
    repeat (hold) @(negedge hclk);
    hresetn = 1'b1;
    rst_n = 1'b1;
    rst_rise_h = hcycle;
    repeat (5) @(negedge hclk);
    repeat (3) @(negedge clk);
    outputs_checked = 1'b1;
    ahb_checked = 1'b1;
    progress("resets released");
  endtask

  // engine control
  task automatic configure_engine();
    int i;
    int first;
    progress($sformatf("loading %0d configuration writes", config_total));
    i = 1;
    while (i <= config_total) begin
      op_clear();
      first = i;
      while (op_count < 32 && i <= config_total) begin
        op_add(1'b1, config_mem[i][47:32], config_mem[i][31:0]);
        i++;
      end
      ahb_run();
      for (int k = 0; k < op_count; k++) begin
        if (op_resp[k]) fail($sformatf("configuration write %0d to %h ended with ERROR", first + k, op_addr[k]));
        shadow_write(op_addr[k], op_wdata[k]);
      end
    end

    // keep a few intercept words that nothing overwrites later
    sample_total = 0;
    for (int k = config_total; k >= 1 && sample_total < 8; k--) begin
      bit later;
      if (config_mem[k][47:32] < REG_INTERCEPT) continue;
      later = 1'b0;
      for (int j = k + 1; j <= config_total; j++) if (config_mem[j][47:32] == config_mem[k][47:32]) later = 1'b1;
      if (later) continue;
      sample_address[sample_total] = config_mem[k][47:32];
      sample_data[sample_total] = config_mem[k][31:0];
      sample_total++;
    end
    progress("configuration loaded");
  endtask

  task automatic start_engine();
    ready_low = 1'b0;
    ahb_write(REG_CTRL, 32'h1);
    progress("engine running");
  endtask

  task automatic stop_engine();
    ahb_write(REG_CTRL, 32'h0);
    repeat (2) @(negedge clk);
    ready_low = 1'b1;
  endtask

  task automatic wait_status_idle();
    logic [31:0] status;
    for (int tries = 0; tries < 400; tries++) begin
      ahb_read(REG_STATUS, status);
      if (status[1]) return;
    end
    fail($sformatf("STATUS.idle still 0 (STATUS %h)", status));
  endtask

  task automatic wait_event_count(input logic [31:0] expected);
    logic [31:0] count;
    for (int tries = 0; tries < 400; tries++) begin
      ahb_read(REG_EVENT_COUNT, count);
      if (count == expected) return;
      if (count > expected) fail($sformatf("EVENT_COUNT %0d passed the expected %0d", count, expected));
    end
    fail($sformatf("EVENT_COUNT stays at %0d, expected %0d", count, expected));
  endtask

  // hit link
  task automatic reset_play_state();
    play_abort = 1'b0;
    track_events = 1'b1;
    hits_sent = 0;
    events_sent = 0;
    event_open = 1'b0;
    cands_due = 0;
    cand_next = 0;
    cand_limit = cand_total;
    cand_event = 0;
    cands_blocked = 1'b0;
    tb_stalls = 0;
    last_cand_cycle = cycle;
  endtask

  function automatic logic [47:0] junk();
    return 48'({$urandom, $urandom});
  endfunction

  task automatic idle_cycles(input int count);
    hit_valid = 1'b0;
    for (int i = 0; i < count && !play_abort; i++) begin
      if (stall_mode) hit_data = junk();
      @(negedge clk);
    end
  endtask

  // Call at a falling edge of clk only, because the transfer is decided from the values held there.
  task automatic send_hit(input logic [47:0] data);
    int unsigned offered;
    int unsigned edge_taken;
    offered = cycle;
    hit_data = data;
    hit_valid = 1'b1;
    while (hit_ready !== 1'b1) begin
      if (play_abort) begin
        hit_valid = 1'b0;
        return;
      end
      if (cycle - offered > HIT_WAIT) fail($sformatf("hit %0d not taken for %0d cycles", hits_sent, HIT_WAIT));
      tb_stalls++;
      @(negedge clk);

      // withdraw the hit now and then
      if (stall_mode && hit_ready !== 1'b1 && $urandom_range(7, 0) == 0) begin
        idle_cycles($urandom_range(3, 1));
        hit_data = data;
        hit_valid = 1'b1;
      end
    end

    // taken at the coming edge
    edge_taken = cycle + 1;
    hits_sent++;
    if (track_events) begin
      if (!event_open) begin
        first_hit_edge[events_sent] = edge_taken;
        event_open = 1'b1;
      end
      if (data[46]) begin
        last_hit_edge[events_sent] = edge_taken;
        cands_due = event_cand_end[events_sent];
        events_sent++;
        event_open = 1'b0;
      end
    end
    @(negedge clk);
    hit_valid = 1'b0;
  endtask

  task automatic wait_engine_idle();
    hit_valid = 1'b0;
    last_cand_cycle = cycle;
    while (cand_next < cands_due && !play_abort) begin
      if (cycle - last_cand_cycle > CANDIDATE_WAIT)
        fail($sformatf("candidate %0d missing after %0d cycles", cand_next, CANDIDATE_WAIT));
      @(negedge clk);
    end
    idle_cycles(20);
  endtask

  // lane mask between events
  function automatic logic [31:0] present_mask();
    return shadow[REG_LANE_MASK[8:2]];
  endfunction

  // Stop the engine once the event ahead has been scanned, and write the next event's mask
  task automatic change_mask(input int e);
    logic [31:0] mask;
    if (!mask_changes) fail($sformatf("event %0d needs LANE_MASK %h in a run that shares the bus", e, event_mask(e)));
    mask = 32'(event_mask(e));
    stop_engine();
    wait_status_idle();
    op_clear();
    op_add(1'b0, REG_STATUS);
    op_add(1'b1, REG_LANE_MASK, mask);
    op_add(1'b0, REG_LANE_MASK);
    ahb_run();
    if (op_resp[0] || op_rdata[0][19:16] != 4'd0)
      fail($sformatf("STATUS %h after the scan of event %0d, expected no slot in use", op_rdata[0], e - 1));
    if (op_resp[1]) fail($sformatf("LANE_MASK write after the scan of event %0d ended with ERROR", e - 1));
    if (op_resp[2] || op_rdata[2] !== mask) fail($sformatf("LANE_MASK reads %h after a write of %h", op_rdata[2], mask));
    shadow_write(REG_LANE_MASK, mask);
    mask_writes++;
    progress($sformatf("LANE_MASK %h written for event %0d", mask, e));
    start_engine();
    @(negedge clk);
  endtask

  // Stop the engine with hits of the event queued and try the next event's mask
  task automatic probe_busy(input int e);
    stop_engine();
    op_clear();
    op_add(1'b1, REG_LANE_MASK, 32'(event_mask(e + 1)));
    op_add(1'b0, REG_LANE_MASK);
    op_add(1'b0, REG_STATUS);
    ahb_run();
    if (!op_resp[0]) fail($sformatf("LANE_MASK write with CTRL.run 0 and the engine busy in event %0d ended with OKAY", e));
    if (op_resp[1] || op_rdata[1] !== present_mask())
      fail($sformatf("LANE_MASK reads %h after a refused write, expected %h", op_rdata[1], present_mask()));

    // With CTRL.run at 0 the engine only drains, so busy after the write means busy at it.
    if (op_resp[2] || op_rdata[2][1]) fail($sformatf("the engine went idle before the end of the probe in event %0d", e));
    busy_probes++;
    progress($sformatf("LANE_MASK write refused with CTRL.run 0 and the engine busy (STATUS %h)", op_rdata[2]));
    start_engine();
    @(negedge clk);
  endtask

  // Stop the engine before the event's last hit and try the next event's mask
  task automatic probe_open_event(input int e);
    stop_engine();
    wait_status_idle();
    op_clear();
    op_add(1'b0, REG_STATUS);
    op_add(1'b1, REG_LANE_MASK, 32'(event_mask(e + 1)));
    op_add(1'b0, REG_LANE_MASK);
    ahb_run();
    if (op_resp[0] || op_rdata[0][1:0] != 2'b10 || op_rdata[0][19:16] == 4'd0)
      fail($sformatf("STATUS %h with event %0d open, expected idle, stopped and a slot in use", op_rdata[0], e));
    if (!op_resp[1]) fail($sformatf("LANE_MASK write with event %0d open ended with OKAY", e));
    if (op_resp[2] || op_rdata[2] !== present_mask())
      fail($sformatf("LANE_MASK reads %h after a refused write, expected %h", op_rdata[2], present_mask()));
    open_probes++;
    progress($sformatf("LANE_MASK write refused with event %0d open (STATUS %h)", e, op_rdata[0]));
    start_engine();
    @(negedge clk);
  endtask

  task automatic play_hits(input int first, input int last, input int idle_before = -1);
    logic [63:0] word;
    int e;
    e = event_of(first);
    @(negedge clk);
    for (int i = first; i <= last && !play_abort; i++) begin
      word = hits_mem[i + 1];
      if (i == event_hit_first[e] && 32'(event_mask(e)) != present_mask()) change_mask(e);
      if (mask_probes && e + 1 < event_total && event_mask(e + 1) != event_mask(e)) begin
        if (i == event_hit_first[e] + BUSY_PROBE_HITS && event_hit_last[e] - i >= 4) probe_busy(e);
        if (i == event_hit_last[e] && i > event_hit_first[e]) probe_open_event(e);
      end
      if (word[63:48] == 16'hFFFF || i == idle_before) wait_engine_idle();
      else idle_cycles(int'(word[63:48]));
      if (stall_mode && (i < burst_first || i > burst_last) && $urandom_range(3, 0) == 0)
        idle_cycles($urandom_range(6, 1));
      if (!play_abort) send_hit(word[47:0]);
      if (word[46]) e++;
    end
    hit_valid = 1'b0;
  endtask

  task automatic wait_candidates_done();
    last_cand_cycle = cycle;
    while (cand_next < cand_limit) begin
      if (cycle - last_cand_cycle > CANDIDATE_WAIT)
        fail($sformatf("%0d of %0d candidates seen, none for %0d cycles", cand_next, cand_limit, CANDIDATE_WAIT));
      @(negedge clk);
    end
    repeat (200) @(negedge clk);
    progress($sformatf("all %0d candidates seen and matched", cand_next));
  endtask

  // candidate port
  task automatic event_done(input int e);
    int latency;
    last_cand_edge[e] = cycle + 1;
    latency = int'(last_cand_edge[e] - last_hit_edge[e]);
    event_latency[e] = latency;
    if (events_mem[e + 1][16] && latency > latency_max) latency_max = latency;
    if (events_mem[e + 1][17] && latency > queued_latency_max) queued_latency_max = latency;
    if (events_mem[e + 1][18] || event_total <= 40 || e % 50 == 49)
      progress($sformatf("event %0d done: %0d candidates, %0d cycles after its last hit", e,
                         event_cand_end[e] - event_cand_first[e], latency));
  endtask

  task automatic take_candidate();
    logic [63:0] expected;
    int index;
    index = cand_next;
    last_cand_cycle = cycle;
    if (cands_blocked) fail($sformatf("candidate where none may appear: %s", describe(cand_data)));
    if (index >= cand_limit) fail($sformatf("unexpected candidate %0d: %s", index, describe(cand_data)));
    expected = cands_mem[index + 1];
    if (cand_data !== expected) begin
      $display("[%0d] candidate %0d differs", cycle, index);
      $display("    got      %s", describe(cand_data));
      $display("    expected %s", describe(expected));
      fail($sformatf("candidate %0d mismatch", index));
    end
    cand_next++;
    if (track_events) begin
      while (cand_event < event_total && event_cand_end[cand_event] <= index) cand_event++;
      if (cand_event >= events_sent)
        fail($sformatf("candidate %0d of event %0d appeared before the event's last hit was taken", index, cand_event));
      if (index == event_cand_end[cand_event] - 1) event_done(cand_event);
    end
  endtask

  // Judge reset outputs only once a reset has been seen at a clock edge, to avoid a race with
  // a reset that changes in the same time step as the sampling edge.
  always @(posedge clk) rst_edges = rst_n === 1'b0 ? rst_edges + 1 : 0;

  always @(posedge hclk) hresetn_edges = hresetn === 1'b0 ? hresetn_edges + 1 : 0;

  always @(negedge clk) begin
    if (outputs_checked) begin
      if ($isunknown(hit_ready) || $isunknown(cand_valid)) fail("hit_ready or cand_valid unknown after reset");
      if (rst_edges > 0 && rst_n === 1'b0 && (hit_ready !== 1'b0 || cand_valid !== 1'b0)) fail("hit_ready or cand_valid high during rst_n");
      if (ready_low && hit_ready !== 1'b0) fail("hit_ready high while CTRL.run is 0 or the engine is in reset");
      if (cand_valid === 1'b1) take_candidate();
    end
    if (cycle > max_cycles) fail($sformatf("watchdog: run exceeds %0d clk cycles", max_cycles));
  end

  always @(negedge hclk) begin
    if (ahb_checked && hresetn_edges > 0 && hresetn === 1'b0 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail("ahb_hreadyout low or ahb_hresp high during hresetn");
  end

  // final counters against the model
  task automatic check_final_counters(input bit check_stalls = 1'b1);
    logic [31:0] value;
    wait_status_idle();
    wait_event_count(expect_mem[2][31:0]);
    for (int i = 0; i < 4; i++) begin
      ahb_read(counter_address(i), value);
      if (value !== expect_mem[i + 1][31:0])
        fail($sformatf("counter %h reads %0d, expected %0d", counter_address(i), value, expect_mem[i + 1][31:0]));
    end
    if (hits_sent != int'(expect_mem[1][31:0]))
      fail($sformatf("%0d hits sent, expect.hex counts %0d", hits_sent, expect_mem[1][31:0]));
    if (check_stalls) begin
      ahb_read(REG_STALL_COUNT, value);
      if (value !== tb_stalls) fail($sformatf("STALL_COUNT reads %0d, the link stalled %0d cycles", value, tb_stalls));
    end
    progress($sformatf("counters match: %0d hits, %0d events, %0d candidates, %0d saturated updates, %0d stall cycles",
                       expect_mem[1][31:0], expect_mem[2][31:0], expect_mem[3][31:0], expect_mem[4][31:0], tb_stalls));
  endtask

  // A run with the bus to itself lets the case change LANE_MASK between events.
  task automatic run_case();
    configure_engine();
    reset_play_state();
    start_engine();
    mask_changes = 1'b1;
    play_hits(0, hit_total - 1);
    mask_changes = 1'b0;
    wait_candidates_done();
    check_final_counters();
  endtask

  // both resets between the phases of a run, so that the next case starts from reset values and zero counts
  task automatic restart_case(input string name);
    @(negedge hclk);
    ready_low = 1'b1;
    cands_blocked = 1'b1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    rst_fall_h = hcycle;
    release_resets(5);
    shadow_reset();
    load_case(name);
  endtask

  // workload: EVENT_COUNT read back to back marks the end of each scan
  task automatic poll_event_count();
    int unsigned seen;
    seen = 0;
    scan_end_total = 0;
    while (!poll_stop) begin
      op_clear();
      repeat (4) op_add(1'b0, REG_EVENT_COUNT);
      ahb_run();
      for (int k = 0; k < op_count; k++) begin
        if (op_resp[k]) fail("EVENT_COUNT read ended with ERROR");
        if (op_rdata[k] < seen) fail($sformatf("EVENT_COUNT fell from %0d to %0d", seen, op_rdata[k]));
        while (seen < op_rdata[k]) begin
          seen++;
          if (seen < EVENT_WORDS) scan_end_clk[seen] = op_end_clk[k];
        end
      end
    end
    scan_end_total = int'(seen);
  endtask

  // the whole case back to back, with the largest intervals between scan ends and between last candidates
  task automatic play_sustained(output int scan_interval, output int candidate_interval);
    int interval;
    int previous;
    configure_engine();
    reset_play_state();
    start_engine();
    poll_stop = 1'b0;
    fork
      begin
        play_hits(0, hit_total - 1);
        wait_candidates_done();
        poll_stop = 1'b1;
      end
      poll_event_count();
    join
    check_final_counters();
    if (scan_end_total < 2 || scan_end_total >= EVENT_WORDS) fail($sformatf("%0d scan ends seen, need two or more", scan_end_total));
    scan_interval = 0;
    for (int k = 2; k <= scan_end_total; k++) begin
      interval = int'(scan_end_clk[k] - scan_end_clk[k - 1]);
      if (interval > scan_interval) scan_interval = interval;
    end
    candidate_interval = 0;
    previous = -1;
    for (int e = 0; e < event_total; e++) begin
      if (event_cand_end[e] == event_cand_first[e]) continue;
      if (previous >= 0 && int'(last_cand_edge[e] - last_cand_edge[previous]) > candidate_interval)
        candidate_interval = int'(last_cand_edge[e] - last_cand_edge[previous]);
      previous = e;
    end
    progress($sformatf("largest interval between scan ends %0d cycles, between last candidates %0d cycles",
                       scan_interval, candidate_interval));
  endtask

  task automatic test_workload();
    int candidate_interval;
    release_resets(6);
    play_sustained(event_cycles_max, candidate_interval);
    $display("FIGURE event_cycles %0d", event_cycles_max);
  endtask

  // one 160-hit event on an idle engine
  task automatic test_event();
    int e;
    e = -1;
    for (int i = 0; i < event_total && e < 0; i++) if (events_mem[i + 1][18]) e = i;
    if (e < 0) fail("the case has no 160-hit event");
    if (event_cand_end[e] == event_cand_first[e]) fail("the 160-hit event has no candidate to time");
    release_resets(6);
    configure_engine();
    reset_play_state();
    cand_limit = event_cand_end[e];
    start_engine();
    play_hits(0, event_hit_last[e], event_hit_first[e]);
    wait_candidates_done();
    wait_status_idle();
    wait_event_count(32'(e + 1));
    expect_read(REG_HIT_COUNT, 32'(event_hit_last[e] + 1), "(HIT_COUNT)");
    expect_read(REG_CAND_COUNT, 32'(event_cand_end[e]), "(CAND_COUNT)");
    event_cycles_max = int'(last_cand_edge[e] - first_hit_edge[e]);
    progress($sformatf("event %0d: %0d hits, %0d cycles from its first hit to its last candidate", e,
                       event_hit_last[e] - event_hit_first[e] + 1, event_cycles_max));
    $display("FIGURE event_cycles %0d", event_cycles_max);
    test_event_masked();
  endtask

  // the workload with a lane masked: its first event on an idle engine, the others back to back
  task automatic test_event_masked();
    int single;
    int interval;
    int candidate_interval;
    int largest;
    restart_case(WORKLOAD_MASKED_CASE);
    if (masked_events != event_total || !events_mem[1][18]) fail("the masked workload must mask every event and open with a 160-hit event");
    play_sustained(interval, candidate_interval);
    single = int'(last_cand_edge[0] - first_hit_edge[0]);
    largest = single > interval ? single : interval;
    progress($sformatf("LANE_MASK %h: event 0 takes %0d cycles from its first hit on an idle engine to its last candidate, scans end at most %0d cycles apart",
                       present_mask(), single, interval));
    if (largest > EVENT_CYCLES_LIMIT) fail($sformatf("%0d cycles with a lane masked, more than %0d", largest, EVENT_CYCLES_LIMIT));
    $display("FIGURE masked_event_cycles %0d", largest);
  endtask

  task automatic test_latency();
    int plain [EVENT_WORDS];
    int plain_total;
    release_resets(6);
    run_case();
    if (latency_max < 0) fail("the case flags no single-track latency event");
    $display("FIGURE latency_cycles %0d", latency_max);
    if (queued_latency_max >= 0) $display("FIGURE queued_latency_cycles %0d", queued_latency_max);

    // Mask lanes far from every track: each event must then take the same cycles.
    plain_total = event_total;
    for (int e = 0; e < event_total; e++) plain[e] = event_latency[e];
    restart_case(LATENCY_MASKED_CASE);
    if (event_total != plain_total || masked_events != event_total) fail("the masked latency case must mask every event of the latency case");
    latency_max = -1;
    queued_latency_max = -1;
    run_case();
    for (int e = 0; e < event_total; e++)
      if (event_latency[e] != plain[e])
        fail($sformatf("event %0d takes %0d cycles with LANE_MASK %h and %0d without", e, event_latency[e], present_mask(), plain[e]));
    progress($sformatf("LANE_MASK %h: all %0d events take the same cycles as without a mask", present_mask(), event_total));
    if (latency_max > LATENCY_LIMIT) fail($sformatf("latency %0d with a lane masked, more than %0d", latency_max, LATENCY_LIMIT));
    $display("FIGURE masked_latency_cycles %0d", latency_max);
    if (queued_latency_max >= 0) $display("FIGURE masked_queued_latency_cycles %0d", queued_latency_max);
    sweep_mask_write_at_event_end(0);
  endtask

  // Replay a single-track event and write LANE_MASK later each time, across the event's end. Lanes 0 and 15
  // lie far from the track, so the write may toggle lane 15. It must be refused until the last candidate has
  // left and the engine is idle: a taken write must end after the candidate's edge, and a refused one must
  // start within a few cycles of it, before the idle flag can have risen.
  // The clk period is stretched to 1.4 hclk periods, so that the response crosses back in fewer clk cycles
  // than the candidate takes to leave after the scan, and a write taken too early ends before the candidate.
  task automatic sweep_mask_write_at_event_end(input int e);
    real saved_half;
    logic [31:0] mask;
    logic refused_now;
    int unsigned start;
    int unsigned finish;
    int unsigned leave;
    int refused;
    int taken;
    int latest_refused;
    int earliest_taken;
    refused = 0;
    taken = 0;
    latest_refused = -1000;
    earliest_taken = 1000;
    track_events = 1'b0;
    saved_half = clk_half;
    @(negedge clk);
    clk_half = 0.7 * hclk_period;
    for (int delay = 30; delay <= 70; delay++) begin
      cand_next = event_cand_first[e];
      cand_limit = event_cand_end[e];
      start_engine();
      @(negedge clk);
      for (int i = event_hit_first[e]; i <= event_hit_last[e]; i++) send_hit(hits_mem[i + 1][47:0]);
      hit_valid = 1'b0;
      stop_engine();
      repeat (delay) @(negedge clk);
      mask = present_mask() ^ 32'h0000_8000;
      op_clear();
      op_add(1'b1, REG_LANE_MASK, mask);
      ahb_run();
      refused_now = op_resp[0];
      start = op_start_clk[0];
      finish = op_end_clk[0];
      while (cand_next < cand_limit) begin
        if (cycle - last_cand_cycle > CANDIDATE_WAIT) fail($sformatf("candidate %0d of the replayed event missing", cand_next));
        @(negedge clk);
      end
      leave = last_cand_cycle;
      wait_status_idle();
      if (refused_now) begin
        if (start > leave + 4) fail($sformatf("LANE_MASK write refused though it started %0d cycles after the last candidate", start - leave));
        refused++;
        if (int'(start - leave) > latest_refused) latest_refused = int'(start - leave);
      end else begin
        if (finish <= leave) fail($sformatf("LANE_MASK write taken %0d cycles before the event's last candidate left", leave - finish));
        taken++;
        if (int'(finish - leave) < earliest_taken) earliest_taken = int'(finish - leave);
        shadow_write(REG_LANE_MASK, mask);
      end
      expect_read(REG_LANE_MASK, present_mask(), "after a write at the end of an event");
    end
    @(negedge clk);
    clk_half = saved_half;
    track_events = 1'b1;
    if (refused == 0 || taken == 0) fail($sformatf("the LANE_MASK writes never crossed the end of the event: %0d refused, %0d taken", refused, taken));
    progress($sformatf("LANE_MASK written across the end of event %0d: %0d refused, the last starting %0d cycles from its candidate, %0d taken, the first ending %0d cycles after it",
                       e, refused, latest_refused, taken, earliest_taken));
  endtask

  task automatic test_vectors();
    release_resets(6);
    run_case();
  endtask

  // Masked cases after a vector run. In lane_mask the bench also tries each new mask early, with hits of
  // the event ahead queued and with that event open, and both writes must end with ERROR.
  task automatic test_masked_vectors(input string name);
    restart_case(name);
    mask_writes = 0;
    busy_probes = 0;
    open_probes = 0;
    mask_probes = name == LANE_MASK_CASE;
    run_case();
    mask_probes = 1'b0;
    if (name == LANE_MASK_CASE && (mask_writes == 0 || busy_probes == 0 || open_probes == 0))
      fail($sformatf("case %s gave %0d mask changes, %0d busy probes and %0d open-event probes", name, mask_writes, busy_probes, open_probes));
    progress($sformatf("case %s: %0d LANE_MASK changes between events, %0d writes refused with the engine busy, %0d with an event open",
                       name, mask_writes, busy_probes, open_probes));
  endtask

  // random link stalls, a burst that fills the FIFO, and a stop in mid-stream
  task automatic test_stalls();
    int stop_at;
    logic [31:0] status;
    release_resets(6);
    configure_engine();
    reset_play_state();
    stall_mode = 1'b1;
    burst_first = hit_total / 3;
    burst_last = burst_first + 63;
    stop_at = (2 * hit_total) / 3;
    if (hit_total < 120) fail("the stalls case needs at least 120 hits");
    start_engine();
    for (int i = 0; i < 5; i++) counter_seen[i] = 0;
    counter_reads = 0;
    counts_moved = 0;
    level_max = 0;
    poll_stop = 1'b0;
    fork
      begin
        play_hits(0, hit_total - 1);
        poll_stop = 1'b1;
        wait_candidates_done();
      end
      begin
        while (!poll_stop) begin
          read_counters_once();

          // stop the engine once in mid-stream
          if (stop_at >= 0 && hits_sent >= stop_at) begin
            int events_taken;
            progress("clearing CTRL.run with hits flowing");
            stop_engine();
            events_taken = events_sent;
            last_cand_cycle = cycle;
            while (cand_next < (events_taken > 0 ? event_cand_end[events_taken - 1] : 0)) begin
              if (cycle - last_cand_cycle > CANDIDATE_WAIT) fail("events taken before the stop did not finish");
              @(negedge clk);
            end
            wait_status_idle();
            ahb_read(REG_STATUS, status);
            if (status[0] || status[13:8] != 0) fail($sformatf("STATUS %h after the stop, expected run 0 and an empty FIFO", status));
            if (events_sent != events_taken) fail("an event was taken while CTRL.run was 0");
            progress($sformatf("engine drained with CTRL.run at 0 after %0d events", events_taken));
            start_engine();
            stop_at = -1;
          end
        end
      end
    join
    if (stop_at >= 0) fail("the case ended before the engine could be stopped in mid-stream");
    check_final_counters();
    if (tb_stalls == 0) fail("hit_ready never fell while a hit was offered");
    if (level_max < 30) fail($sformatf("the burst filled the FIFO to %0d only", level_max));
    progress($sformatf("hit link stalled %0d cycles, FIFO level reached %0d, counters read %0d times (%0d counts had moved during their read)",
                       tb_stalls, level_max, counter_reads, counts_moved));
  endtask

  // AHB transfers not taken get a zero-wait OKAY
  task automatic check_idle_transfers();
    logic [31:0] threshold;
    threshold = shadow[REG_THRESHOLD[8:2]];
    op_clear();
    op_add(1'b1, REG_THRESHOLD, 32'h0000_1357, 3'd2, IDLE);
    op_add(1'b1, REG_THRESHOLD, 32'h0000_2468, 3'd2, NONSEQ, 1'b0);
    op_add(1'b0, REG_TABLE, 32'h0, 3'd2, NONSEQ, 1'b1, INCR);
    op_add(1'b0, REG_TABLE + 16'd4, 32'h0, 3'd2, BUSY, 1'b1, INCR);
    op_add(1'b0, REG_TABLE + 16'd4, 32'h0, 3'd2, SEQ, 1'b1, INCR);
    op_add(1'b0, REG_THRESHOLD, 32'h0, 3'd2, IDLE);
    op_add(1'b0, REG_THRESHOLD, 32'h0, 3'd2, BUSY, 1'b0);
    op_add(1'b0, REG_THRESHOLD);
    ahb_run();
    for (int i = 0; i < op_count; i++) begin
      if (op_trans[i][1] && op_sel[i]) continue;
      if (op_resp[i] || op_waits[i] != 0)
        fail($sformatf("operation %0d (htrans %b, hsel %b) got %0d wait states and %s", i, op_trans[i], op_sel[i],
                       op_waits[i], pick(op_resp[i], "ERROR", "OKAY")));
    end
    if (op_resp[2] || op_rdata[2] !== shadow[REG_TABLE[8:2]]) fail("burst read of TABLE[0] around BUSY failed");
    if (op_resp[4] || op_rdata[4] !== shadow[REG_TABLE[8:2] + 1]) fail("burst read of TABLE[1] after BUSY failed");
    if (op_resp[7] || op_rdata[7] !== threshold) fail($sformatf("THRESHOLD reads %h after IDLE writes, expected %h", op_rdata[7], threshold));
    progress("IDLE, BUSY and unselected transfers get a zero-wait OKAY");
  endtask

  // writes and read-back of every RW register
  task automatic check_rw_registers();
    logic [31:0] patterns [3];
    logic [15:0] addr;
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'hA5A5_A5A5;
    patterns[2] = 32'h5A5A_5A5A;
    for (int i = 0; i < RW_TOTAL; i++) begin
      addr = rw_address(i);
      op_clear();
      for (int p = 0; p < 3; p++) begin
        op_add(1'b1, addr, patterns[p]);
        op_add(1'b0, addr);
      end
      op_add(1'b1, addr, reset_value(addr));
      op_add(1'b0, addr);
      ahb_run();
      for (int k = 0; k < op_count; k += 2) begin
        logic [31:0] expected;
        expected = op_wdata[k] & field_mask(addr);
        if (op_resp[k] || op_resp[k + 1] || op_rdata[k + 1] !== expected)
          fail($sformatf("%h written with %h reads %h, expected %h", addr, op_wdata[k], op_rdata[k + 1], expected));
      end
    end

    // CTRL: run reads back, clear reads 0
    op_clear();
    op_add(1'b1, REG_CTRL, 32'hFFFF_FFFE);
    op_add(1'b0, REG_CTRL);
    op_add(1'b1, REG_CTRL, 32'h0000_0003);
    op_add(1'b0, REG_CTRL);
    op_add(1'b1, REG_CTRL, 32'h0000_0000);
    op_add(1'b0, REG_CTRL);
    ready_low = 1'b0;
    ahb_run();
    repeat (2) @(negedge clk);
    ready_low = 1'b1;
    if (op_rdata[1] !== 32'h0 || op_rdata[3] !== 32'h1 || op_rdata[5] !== 32'h0)
      fail($sformatf("CTRL reads %h %h %h, expected 0 1 0", op_rdata[1], op_rdata[3], op_rdata[5]));
    for (int k = 0; k < op_count; k++) if (op_resp[k]) fail("CTRL transfer ended with ERROR");
    progress($sformatf("%0d RW registers and CTRL read back as written", RW_TOTAL));
  endtask

  // lengths of transfers alone and back to back, at hclk phases spread over a clk period
  task automatic check_transfer_lengths();
    int length;
    int kind;
    int longest [3];
    int shortest [3];
    int limit [3];
    string kinds [3];
    kinds = '{"read alone", "write alone", "transfer after another"};
    limit = '{7, 8, 11};
    for (int k = 0; k < 3; k++) begin
      longest[k] = 0;
      shortest[k] = 1000;
    end
    for (int i = 0; i < 32; i++) begin
      // Leave the previous handshake time to close, so that the next transfer is alone.
      repeat (8 + i % 3) @(negedge hclk);
      op_clear();
      op_add(i % 2 == 1, REG_THRESHOLD, shadow[REG_THRESHOLD[8:2]]);
      op_add(1'b0, REG_THRESHOLD);
      op_add(1'b1, REG_THRESHOLD, shadow[REG_THRESHOLD[8:2]]);
      ahb_run(-1, RESET_NONE, 1'b1);
      for (int k = 0; k < op_count; k++) begin
        if (op_resp[k]) fail($sformatf("transfer %0d to THRESHOLD ended with ERROR", k));
        length = int'(op_end[k] - op_start[k]) + 1;
        kind = k > 0 ? 2 : int'(op_write[k]);
        if (length > longest[kind]) longest[kind] = length;
        if (length < shortest[kind]) shortest[kind] = length;
      end
    end
    for (int k = 0; k < 3; k++) begin
      progress($sformatf("%s: %0d to %0d hclk cycles", kinds[k], shortest[k], longest[k]));
      if (longest[k] > limit[k]) fail($sformatf("a %s takes %0d hclk cycles, more than %0d", kinds[k], longest[k], limit[k]));
    end
    if (shortest[2] < 9) fail($sformatf("a transfer after another takes %0d hclk cycles, fewer than 9", shortest[2]));
  endtask

  // transfers that must end with ERROR and change nothing
  task automatic check_errors(input bit running);
    logic [15:0] unmapped [14];
    logic [15:0] lanes_end;
    lanes_end = REG_INTERCEPT + 16'(LANES * 16'h400);
    unmapped = '{16'h0038, 16'h0034, 16'h003C, 16'h0054, 16'h0058, 16'h0080, 16'h00FC, 16'h0180,
                 16'h01FC, 16'h0400, 16'h4000, 16'h7FFC, 16'hFFFC, 16'h0200};
    if (lanes_end != 16'h0000) unmapped[13] = lanes_end;

    op_clear();
    for (int size = 0; size < 4; size++) begin
      if (size == 2) continue;
      op_add(1'b1, REG_THRESHOLD, 32'h0000_7777, 3'(size));
      op_add(1'b0, REG_THRESHOLD, 32'h0, 3'(size));
      op_add(1'b1, REG_TABLE + 16'd8, 32'h0000_0077, 3'(size));
      op_add(1'b1, REG_LANE_MASK, 32'h0000_0F0F, 3'(size));
    end
    op_add(1'b1, REG_THRESHOLD + 16'd2, 32'h0000_7777);
    op_add(1'b1, REG_LANE_MASK + 16'd2, 32'h0000_0F0F);
    op_add(1'b0, REG_ID + 16'd1);
    op_add(1'b1, REG_TABLE + 16'd10, 32'h0000_0077);
    op_add(1'b0, REG_INTERCEPT + 16'd3);
    op_add(1'b1, REG_WINDOW + 16'd1, 32'h0000_7777);
    for (int i = 0; i < 14; i++) begin
      op_add(1'b1, unmapped[i], 32'h1234_5678);
      op_add(1'b0, unmapped[i]);
    end
    op_add(1'b1, REG_ID, 32'h0000_0000);
    op_add(1'b1, REG_STATUS, 32'hFFFF_FFFF);
    for (int i = 0; i < 5; i++) op_add(1'b1, counter_address(i), 32'h0000_00FF);
    ahb_run();
    for (int k = 0; k < op_count; k++)
      if (op_resp[k] !== 1'b1)
        fail($sformatf("%s of %h (size %0d) ended with OKAY, expected ERROR", pick(op_write[k], "write", "read"),
                       op_addr[k], op_size[k]));

    // engine resources while running
    if (running) begin
      op_clear();
      op_add(1'b0, intercept_address(0, 0));
      op_add(1'b1, intercept_address(0, 0), 32'h1111_2222);
      op_add(1'b0, intercept_address(LANES - 1, 255));
      op_add(1'b1, intercept_address(LANES - 1, 255), 32'h3333_4444);
      for (int layer = 0; layer < 4; layer++) begin
        op_add(1'b1, REG_WINDOW + 16'(4 * layer), 32'h0003_0123);
        op_add(1'b1, REG_WEIGHT_CFG + 16'(4 * layer), 32'h0000_0321);
      end
      op_add(1'b1, REG_TABLE, 32'h0000_00EE);
      op_add(1'b1, REG_TABLE + 16'h7C, 32'h0000_00EE);
      op_add(1'b1, REG_LANE_MASK, ~present_mask() & 32'hFFFF);
      ahb_run();
      for (int k = 0; k < op_count; k++)
        if (op_resp[k] !== 1'b1)
          fail($sformatf("%s of %h while running ended with OKAY, expected ERROR", pick(op_write[k], "write", "read"), op_addr[k]));
    end
    check_registers(pick(running, "after ERROR transfers while running", "after ERROR transfers"));
    expect_read(REG_ID, ID_VALUE, "(ID)");
    progress($sformatf("ERROR responses for sizes, alignment, unmapped and read-only addresses%s",
                       pick(running, ", and engine resources while running", "")));
  endtask

  task automatic check_intercepts_stopped();
    logic [31:0] value;
    op_clear();
    op_add(1'b1, intercept_address(0, 0), 32'h0123_4567);
    op_add(1'b1, intercept_address(LANES - 1, 255), 32'h89AB_CDEF);
    op_add(1'b1, intercept_address(5, 156), 32'hFFFF_0000);
    op_add(1'b0, intercept_address(0, 0));
    op_add(1'b0, intercept_address(LANES - 1, 255));
    op_add(1'b0, intercept_address(5, 156));
    ahb_run();
    for (int k = 0; k < 3; k++) begin
      if (op_resp[k] || op_resp[k + 3] || op_rdata[k + 3] !== op_wdata[k])
        fail($sformatf("INTERCEPT %h written with %h reads %h", op_addr[k], op_wdata[k], op_rdata[k + 3]));
    end
    progress("INTERCEPT write and read-back with the engine stopped");
  endtask

  task automatic check_intercept_samples();
    op_clear();
    for (int k = 0; k < sample_total; k++) op_add(1'b0, sample_address[k]);
    if (op_count == 0) return;
    ahb_run();
    for (int k = 0; k < op_count; k++)
      if (op_resp[k] || op_rdata[k] !== sample_data[k])
        fail($sformatf("INTERCEPT %h reads %h, configured %h", op_addr[k], op_rdata[k], sample_data[k]));
  endtask

  // counters read while counting
  task automatic check_count_window(input string name, input logic [31:0] value, input int unsigned low, input int unsigned high);
    if (value < low || value > high)
      fail($sformatf("%s reads %0d while the link counted %0d at its address phase and %0d at its end", name, value, low, high));
    if (value > low) counts_moved++;
  endtask

  task automatic read_counters_once();
    op_clear();
    for (int i = 0; i < 5; i++) op_add(1'b0, counter_address(i));
    op_add(1'b0, REG_STATUS);
    op_add(1'b0, REG_THRESHOLD, 32'h0, 3'd2, IDLE);
    if (counter_reads % 4 == 3) begin
      op_add(1'b0, REG_LANE_MASK);
      op_add(1'b1, REG_LANE_MASK, ~present_mask() & 32'hFFFF);
    end
    ahb_run();
    for (int i = 0; i < 5; i++) begin
      if (op_resp[i]) fail($sformatf("counter %h read ended with ERROR while counting", op_addr[i]));
      if (op_rdata[i] < counter_seen[i]) fail($sformatf("counter %h fell from %0d to %0d", op_addr[i], counter_seen[i], op_rdata[i]));
      if (i < 4 && op_rdata[i] > expect_mem[i + 1][31:0])
        fail($sformatf("counter %h reads %0d, above its final %0d", op_addr[i], op_rdata[i], expect_mem[i + 1][31:0]));
      counter_seen[i] = op_rdata[i];
    end

    // The read is performed in a clk cycle between its address phase and its end, so the counts seen
    // on the link at those two times bound it.
    check_count_window("HIT_COUNT", op_rdata[0], op_hits[0][0], op_hits[0][1]);
    check_count_window("CAND_COUNT", op_rdata[2], op_cands[2][0], op_cands[2][1]);
    check_count_window("STALL_COUNT", op_rdata[4], op_stalls[4][0], op_stalls[4][1]);
    if (counter_seen[1] > 32'(events_sent)) fail($sformatf("EVENT_COUNT %0d ahead of %0d events sent", counter_seen[1], events_sent));
    if (op_resp[5] || !op_rdata[5][0] || op_rdata[5][13:8] > 32) fail($sformatf("STATUS %h while running", op_rdata[5]));
    if (int'(op_rdata[5][13:8]) > level_max) level_max = int'(op_rdata[5][13:8]);
    if (op_resp[6] || op_waits[6] != 0) fail("IDLE transfer while running did not get a zero-wait OKAY");
    if (op_count > 7) begin
      if (op_resp[7] || op_rdata[7] !== present_mask())
        fail($sformatf("LANE_MASK reads %h while running, expected %h", op_rdata[7], present_mask()));
      if (!op_resp[8]) fail("LANE_MASK write while running ended with OKAY");
    end
    counter_reads++;
  endtask

  task automatic poll_counters();
    for (int i = 0; i < 5; i++) counter_seen[i] = 0;
    counter_reads = 0;
    counts_moved = 0;
    level_max = 0;
    while (!poll_stop) read_counters_once();
    progress($sformatf("counters read %0d times while counting, never falling and always within the link's counts (%0d counts had moved during their read)",
                       counter_reads, counts_moved));
  endtask

  // replay one event around a THRESHOLD change
  task automatic replay_event(input int e, input int mode);
    logic [31:0] events_before;
    int got;
    int expected;
    ahb_read(REG_EVENT_COUNT, events_before);
    track_events = 1'b0;
    play_abort = 1'b0;
    cand_next = event_cand_first[e];
    expected = event_cand_end[e] - event_cand_first[e];
    cand_limit = mode == THRESHOLD_BEFORE_LAST ? cand_next : event_cand_end[e];
    @(negedge clk);
    for (int i = event_hit_first[e]; i < event_hit_last[e]; i++) send_hit(hits_mem[i + 1][47:0]);
    hit_valid = 1'b0;
    if (mode == THRESHOLD_BEFORE_LAST) ahb_write(REG_THRESHOLD, 32'h0000_FFFF);
    @(negedge clk);
    send_hit(hits_mem[event_hit_last[e] + 1][47:0]);
    if (mode == THRESHOLD_AFTER_LAST) ahb_write(REG_THRESHOLD, 32'h0000_FFFF);
    wait_event_count(events_before + 1);
    repeat (100) @(negedge clk);
    got = cand_next - event_cand_first[e];
    case (mode)
      THRESHOLD_BEFORE_LAST:
        if (got != 0) fail($sformatf("THRESHOLD written before the last hit: %0d candidates, expected none", got));
      THRESHOLD_AFTER_LAST:
        if (got != 0 && got != expected)
          fail($sformatf("THRESHOLD written after the last hit: %0d candidates, expected none or %0d", got, expected));
      default:
        if (got != expected) fail($sformatf("THRESHOLD restored: %0d candidates, expected %0d", got, expected));
    endcase
    progress($sformatf("event %0d replayed, THRESHOLD case %0d: %0d of %0d candidates", e, mode, got, expected));
  endtask

  task automatic check_threshold_change();
    int e;
    bit saturated;
    logic [31:0] threshold;
    e = -1;
    for (int i = 0; i < event_total && e < 0; i++) begin
      if (event_cand_end[i] == event_cand_first[i] || event_hit_last[i] == event_hit_first[i]) continue;
      saturated = 1'b0;
      for (int c = event_cand_first[i]; c < event_cand_end[i]; c++) if (cands_mem[c + 1][55:40] == 16'hFFFF) saturated = 1'b1;
      if (!saturated) e = i;
    end
    if (e < 0) fail("the case has no event of two or more hits with unsaturated candidates for the THRESHOLD test");
    threshold = shadow[REG_THRESHOLD[8:2]];
    replay_event(e, THRESHOLD_BEFORE_LAST);
    replay_event(e, THRESHOLD_AFTER_LAST);
    ahb_write(REG_THRESHOLD, threshold);
    replay_event(e, THRESHOLD_RESTORED);
  endtask

  task automatic check_back_to_back();
    op_clear();
    op_add(1'b1, REG_THRESHOLD, 32'h0000_1234);
    op_add(1'b0, REG_THRESHOLD);
    op_add(1'b1, REG_TABLE + 16'd12, 32'h0000_005A);
    op_add(1'b1, REG_TABLE + 16'd16, 32'h0000_00A5);
    op_add(1'b0, REG_TABLE + 16'd12);
    op_add(1'b0, REG_TABLE + 16'd16);
    op_add(1'b0, REG_ID);
    op_add(1'b1, REG_WINDOW + 16'd8, 32'h0004_0ABC);
    op_add(1'b0, REG_WINDOW + 16'd8);
    op_add(1'b1, REG_TABLE + 16'd32, 32'h0000_0011, 3'd2, NONSEQ, 1'b1, INCR4);
    op_add(1'b1, REG_TABLE + 16'd36, 32'h0000_0022, 3'd2, SEQ, 1'b1, INCR4);
    op_add(1'b1, REG_TABLE + 16'd40, 32'h0000_0033, 3'd2, SEQ, 1'b1, INCR4);
    op_add(1'b1, REG_TABLE + 16'd44, 32'h0000_0044, 3'd2, SEQ, 1'b1, INCR4);
    op_add(1'b0, REG_TABLE + 16'd32, 32'h0, 3'd2, NONSEQ, 1'b1, INCR);
    op_add(1'b0, REG_TABLE + 16'd36, 32'h0, 3'd2, SEQ, 1'b1, INCR);
    op_add(1'b0, REG_TABLE + 16'd36, 32'h0, 3'd2, BUSY, 1'b1, INCR);
    op_add(1'b0, REG_TABLE + 16'd40, 32'h0, 3'd2, SEQ, 1'b1, INCR);
    op_add(1'b0, REG_TABLE + 16'd44, 32'h0, 3'd2, SEQ, 1'b1, INCR);
    ahb_run();
    for (int k = 0; k < op_count; k++) if (op_resp[k]) fail($sformatf("back-to-back transfer %0d to %h ended with ERROR", k, op_addr[k]));
    if (op_rdata[1] !== 32'h1234 || op_rdata[4] !== 32'h5A || op_rdata[5] !== 32'hA5 || op_rdata[6] !== ID_VALUE ||
        op_rdata[8] !== 32'h0004_0ABC || op_rdata[13] !== 32'h11 || op_rdata[14] !== 32'h22 ||
        op_rdata[16] !== 32'h33 || op_rdata[17] !== 32'h44)
      fail("back-to-back or burst read-back differs");
    for (int k = 0; k < op_count; k++) if (op_write[k] && op_trans[k][1]) shadow_write(op_addr[k], op_wdata[k]);
    check_registers("after back-to-back transfers");
    progress("back-to-back transfers and bursts served as single transfers");
  endtask

  task automatic test_ahb();
    release_resets(6);
    check_reset_values("after reset");
    check_idle_transfers();
    check_rw_registers();
    check_transfer_lengths();
    check_errors(1'b0);
    check_intercepts_stopped();
    configure_engine();
    check_registers("after configuration");
    check_intercept_samples();
    reset_play_state();
    start_engine();
    expect_read(REG_STATUS, 32'h0000_0003, "(STATUS running and idle)");
    check_errors(1'b1);
    check_idle_transfers();
    poll_stop = 1'b0;
    fork
      begin
        play_hits(0, hit_total - 1);
        wait_candidates_done();
        poll_stop = 1'b1;
      end
      poll_counters();
    join
    if (counter_reads < 16 || counts_moved == 0)
      fail($sformatf("counters read %0d times while counting, %0d counts moved during a read: the case is too short", counter_reads, counts_moved));
    check_final_counters();
    check_threshold_change();

    // clear bit
    ahb_write(REG_CTRL, 32'h0000_0003);
    expect_read(REG_CTRL, 32'h1, "(CTRL after clear)");
    for (int i = 0; i < 5; i++) expect_read(counter_address(i), 32'h0, "(counter after clear)");
    progress("CTRL.clear sets every counter to 0");

    stop_engine();
    wait_status_idle();
    check_intercept_samples();
    check_back_to_back();
  endtask

  // rst_n alone in mid-traffic, then a reload
  task automatic poll_log(input logic [15:0] addr);
    int turn;
    log_total = 0;
    turn = 0;
    while (!poll_stop) begin
      // Write too until rst_n falls: a write abandoned by the reset must not land after it.
      // One transfer a call, so that no write is started once the reset is seen.
      op_clear();
      if (reset_asserted || turn % 3 == 0) op_add(1'b0, addr);
      else if (turn % 3 == 1) op_add(1'b1, REG_CTRL, 32'h1);
      else op_add(1'b1, REG_TABLE + 16'd20, 32'h77);
      turn++;
      ahb_run();
      for (int k = 0; k < op_count && log_total < LOG_ENTRIES; k++) begin
        log_write[log_total] = op_write[k];
        log_addr[log_total] = op_addr[k];
        log_start[log_total] = op_start[k];
        log_end[log_total] = op_end[k];
        log_resp[log_total] = op_resp[k];
        log_data[log_total] = op_rdata[k];
        log_total++;
      end
    end
  endtask

  function automatic logic [15:0] pick_probe();
    logic [15:0] addr;
    for (int i = 0; i < RW_TOTAL; i++) begin
      addr = rw_address(i);
      if (shadow[addr[8:2]] !== reset_value(addr)) return addr;
    end
    return REG_THRESHOLD;
  endfunction

  // check the responses logged around an rst_n pulse
  task automatic check_reset_log(input logic [15:0] addr, input logic [31:0] value_before, input logic [31:0] value_after);
    int must_error;
    int served;
    string what;
    must_error = 0;
    served = 0;
    for (int k = 0; k < log_total; k++) begin
      what = $sformatf("%s of %h taken at hclk edge %0d and ended at %0d (rst_n from %0d to %0d)", pick(log_write[k], "write", "read"),
                       log_addr[k], log_start[k], log_end[k], rst_fall_h, rst_rise_h);
      if (log_addr[k] >= REG_TABLE && log_resp[k] !== 1'b1) fail({what, " ended with OKAY while the engine was running or in reset"});
      if (log_addr[k] >= REG_TABLE) continue;

      // before, during and after the reset
      if (log_end[k] <= rst_fall_h) begin
        if (log_resp[k] || (!log_write[k] && log_data[k] !== value_before)) fail({what, $sformatf(" gave %h", log_data[k])});
      end else if (log_start[k] <= rst_rise_h && (log_start[k] > rst_fall_h + 4 || log_end[k] > rst_fall_h + 6)) begin
        if (!log_resp[k]) fail({what, " ended with OKAY"});
        must_error++;
      end else if (log_start[k] > rst_rise_h + 4) begin
        if (log_resp[k] || log_data[k] !== value_after) fail({what, $sformatf(" gave %h, expected %h", log_data[k], value_after)});
        served++;
      end else if (!log_resp[k] && !log_write[k] && log_data[k] !== value_before && log_data[k] !== value_after) begin
        fail({what, $sformatf(" gave %h", log_data[k])});
      end
    end
    if (must_error == 0) fail("no transfer was taken in the part of rst_n that must answer ERROR");
    if (served == 0) fail("no transfer served after rst_n");
    progress($sformatf("%0d transfers around rst_n: %0d that the reset must stop ended with ERROR, %0d after it were served",
                       log_total, must_error, served));
  endtask

  // rst_n falling from 3.25 hclk cycles before a read's address phase to 0.25 after it
  task automatic sweep_reset_around_read();
    real lead;
    for (int step = 0; step < 8; step++) begin
      lead = 3.25 - 0.5 * step;
      repeat (8) @(negedge hclk);
      op_clear();
      op_add(1'b0, REG_THRESHOLD);
      fork
        begin
          repeat (4) @(negedge hclk);
          ahb_run(-1, RESET_NONE, 1'b1);
        end
        begin
          #((4.5 - lead) * hclk_period);
          rst_n = 1'b0;
          rst_fall_h = hcycle;
          #(5.0 * hclk_period);
          rst_n = 1'b1;
          rst_rise_h = hcycle;
        end
      join
      if (!op_resp[0] && (op_rdata[0] !== 32'h100 || op_end[0] > rst_fall_h + 6))
        fail($sformatf("read with rst_n falling %0.2f hclk cycles before its address phase gave %h, ending at hclk edge %0d of the reset",
                       lead, op_rdata[0], op_end[0] - rst_fall_h));

      // A handshake left open by the abandoned read would hold this one.
      repeat (5) @(negedge hclk);
      expect_read(REG_THRESHOLD, 32'h100, $sformatf("after rst_n fell %0.2f hclk cycles before a read", lead));
    end
    progress("rst_n swept around the address phase of a read, every later read served");
  endtask

  // STALL_COUNT counts from the first clk edge out of reset, the third after rst_n rises
  task automatic check_stalls_after_reset();
    localparam int OFFERED = 6;
    @(negedge clk);
    hit_data = hits_mem[1][47:0];
    hit_valid = 1'b1;
    rst_n = 1'b0;
    rst_fall_h = hcycle;

    // hold just over 5 hclk periods
    repeat (11) @(negedge clk);

    // Release at a falling edge of clk, so that no edge of the synchronizer is in doubt.
    rst_n = 1'b1;
    rst_rise_h = hcycle;
    repeat (2 + OFFERED) @(negedge clk);
    hit_valid = 1'b0;
    repeat (5) @(negedge hclk);
    expect_read(REG_STALL_COUNT, OFFERED, "after a hit offered across the release of rst_n");
    progress($sformatf("hit offered across the release of rst_n: STALL_COUNT %0d from the third clk edge on", OFFERED));
  endtask

  // LANE_MASK from the first hclk cycle after rst_n rises: ERROR within the four-cycle allowance, else served.
  // Read first, the second read falls after the allowance and shows the cleared mask before the write.
  task automatic check_mask_after_reset(input bit write_first, input logic [31:0] value, input string what);
    logic [31:0] expected;
    op_clear();
    if (!write_first) repeat (2) op_add(1'b0, REG_LANE_MASK);
    op_add(1'b1, REG_LANE_MASK, value);
    repeat (5) op_add(1'b0, REG_LANE_MASK);
    ahb_run(-1, RESET_NONE, 1'b1);
    if (op_start[0] != rst_rise_h + 1) fail($sformatf("first transfer taken at hclk edge %0d, rst_n rose after edge %0d", op_start[0], rst_rise_h));
    expected = 32'h0;
    for (int k = 0; k < op_count; k++) begin
      if (op_resp[k]) begin
        if (op_start[k] > rst_rise_h + 4)
          fail($sformatf("LANE_MASK %s %0d hclk cycles after %s ended with ERROR", pick(op_write[k], "write", "read"),
                         op_start[k] - rst_rise_h, what));
      end else if (op_write[k]) begin
        expected = value & 32'hFFFF;
      end else if (op_rdata[k] !== expected) begin
        fail($sformatf("LANE_MASK reads %h %0d hclk cycles after %s, expected %h", op_rdata[k], op_start[k] - rst_rise_h, what, expected));
      end
    end
    shadow_write(REG_LANE_MASK, expected);
    progress($sformatf("LANE_MASK %s first after %s: %s, and %h at the end", pick(write_first, "written", "read"), what,
                       pick(op_resp[0], "ERROR", "OKAY"), expected));
  endtask

  task automatic test_reset_clk();
    logic [15:0] probe;
    logic [31:0] value;
    release_resets(6);
    configure_engine();
    reset_play_state();
    start_engine();
    probe = present_mask() != '0 ? REG_LANE_MASK : pick_probe();
    poll_stop = 1'b0;
    fork
      play_hits(0, hit_total - 1);
      poll_log(probe);
      begin
        while (!(cand_next >= 1 && hits_sent >= 4)) begin
          if (hits_sent >= hit_total) fail("the case ends before traffic is flowing");
          @(negedge clk);
        end
        if (hits_sent >= hit_total) fail("the case has no hits left after its first candidate");
        repeat ($urandom_range(20, 0)) @(negedge clk);
        #(clk_period * (0.1 + 0.3 * $urandom_range(1000, 0) / 1000.0));
        rst_n = 1'b0;
        rst_fall_h = hcycle;
        reset_asserted = 1'b1;
        ready_low = 1'b1;
        cands_blocked = 1'b1;
        progress($sformatf("rst_n asserted after %0d hits and %0d candidates", hits_sent, cand_next));

        // Hold it for twice the minimum, so that for any seed the polling takes some transfer in the part of
        // the reset that must answer ERROR.
        #(10.0 * hclk_period);

        // Withdraw the hit on offer, so that no stall is counted after the reset.
        play_abort = 1'b1;
        rst_n = 1'b1;
        rst_rise_h = hcycle;
        progress("rst_n released");
        repeat (24) @(negedge hclk);
        poll_stop = 1'b1;
      end
    join
    check_reset_log(probe, shadow[probe[8:2]], reset_value(probe));
    check_reset_values("after rst_n");

    // rst_n in the middle of a write, which must not land after the reset
    op_clear();
    op_add(1'b1, REG_THRESHOLD, 32'h0000_0BAD);
    fork
      ahb_run();
      begin
        repeat (3) @(negedge hclk);
        #(hclk_period * (0.05 + 0.4 * $urandom_range(1000, 0) / 1000.0));
        rst_n = 1'b0;
        rst_fall_h = hcycle;
        #(5.0 * hclk_period);
        rst_n = 1'b1;
        rst_rise_h = hcycle;
      end
    join
    if (op_start[0] > rst_fall_h || op_end[0] <= rst_fall_h) fail("the write was not in progress when rst_n fell");
    if (!op_resp[0] && op_end[0] > rst_fall_h + 6)
      fail($sformatf("write in progress when rst_n fell ended with OKAY at hclk edge %0d of the reset", op_end[0] - rst_fall_h));
    repeat (5) @(negedge hclk);
    expect_read(REG_THRESHOLD, 32'h100, "after a write abandoned by rst_n");
    progress($sformatf("write abandoned by rst_n ended with %s and did not land", pick(op_resp[0], "ERROR", "OKAY")));

    // rst_n again: a read taken more than four hclk cycles into it must end with ERROR
    @(negedge hclk);
    #(hclk_period * (0.05 + 0.4 * $urandom_range(1000, 0) / 1000.0));
    rst_n = 1'b0;
    rst_fall_h = hcycle;
    fork
      begin
        #(5.0 * hclk_period);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(negedge hclk);
        op_clear();
        op_add(1'b0, REG_THRESHOLD);
        ahb_run(-1, RESET_NONE, 1'b1);
        if (op_start[0] != rst_fall_h + 5 || !op_resp[0])
          fail($sformatf("read at hclk edge %0d of rst_n ended with %s", op_start[0] - rst_fall_h, pick(op_resp[0], "ERROR", "OKAY")));
      end
    join
    repeat (6) @(negedge hclk);
    progress("read inside rst_n ended with ERROR");
    sweep_reset_around_read();
    check_stalls_after_reset();

    // rst_n once more, with a write and a read in the first hclk cycle after it
    @(negedge hclk);
    #(hclk_period * (0.05 + 0.4 * $urandom_range(1000, 0) / 1000.0));
    rst_n = 1'b0;
    rst_fall_h = hcycle;
    #(5.0 * hclk_period);
    rst_n = 1'b1;
    rst_rise_h = hcycle;
    op_clear();
    op_add(1'b1, REG_THRESHOLD, 32'h0000_0ABC);
    for (int k = 0; k < 7; k++) op_add(1'b0, REG_THRESHOLD);
    op_add(1'b1, REG_THRESHOLD, 32'h0000_0DEF);
    op_add(1'b0, REG_THRESHOLD);
    ahb_run(-1, RESET_NONE, 1'b1);
    if (op_start[0] != rst_rise_h + 1) fail($sformatf("first transfer taken at hclk edge %0d, rst_n rose after edge %0d", op_start[0], rst_rise_h));
    value = op_resp[0] ? 32'h100 : 32'h0ABC;
    for (int k = 1; k < 8; k++) begin
      if (op_start[k] > rst_rise_h + 4 && op_resp[k]) fail($sformatf("read %0d hclk cycles after rst_n ended with ERROR", op_start[k] - rst_rise_h));
      if (!op_resp[k] && op_rdata[k] !== value) fail($sformatf("THRESHOLD reads %h after rst_n, expected %h", op_rdata[k], value));
    end
    if (op_resp[8] || op_resp[9] || op_rdata[9] !== 32'h0DEF) fail("write and read after the rst_n allowance not served");
    progress($sformatf("first transfer after rst_n: %s; served from the fifth hclk cycle on", pick(op_resp[0], "ERROR", "OKAY")));
    ahb_write(REG_THRESHOLD, 32'h100);

    // rst_n with lanes masked, then LANE_MASK from the first hclk cycle after it, written first and read first
    for (int order = 0; order < 2; order++) begin
      ahb_write(REG_LANE_MASK, 32'h0000_8421);
      @(negedge hclk);
      #(hclk_period * (0.05 + 0.4 * $urandom_range(1000, 0) / 1000.0));
      rst_n = 1'b0;
      rst_fall_h = hcycle;
      #(5.0 * hclk_period);
      rst_n = 1'b1;
      rst_rise_h = hcycle;
      check_mask_after_reset(order == 0, 32'h0000_1248, "rst_n");
      ahb_write(REG_LANE_MASK, 32'h0);
    end
    reset_in_traffic(1'b0);

    // reload and rerun
    shadow_reset();
    latency_max = -1;
    queued_latency_max = -1;
    run_case();
  endtask

  // hresetn alone, swept over the cycles of a read or a write
  task automatic sweep_hresetn(input logic write, input int span, input bit table_mode);
    logic [15:0] target;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [15:0] next_target;
    logic [31:0] next_value;
    int unsigned released;
    for (int offset = 0; offset <= span + 1; offset++) begin
      target = table_mode ? REG_TABLE + 16'(4 * (offset % 32)) : REG_THRESHOLD;
      old_value = shadow[target[8:2]];
      new_value = table_mode ? (~old_value & 32'hFF) : old_value;
      op_clear();
      if (write) op_add(1'b1, target, new_value);
      else op_add(1'b0, REG_CAND_COUNT);
      ahb_run(offset, RESET_AHB);
      repeat (4) @(negedge hclk);
      hresetn = 1'b1;
      released = hcycle;

      // write and read in the first address phase after hresetn, then registers nobody wrote
      next_target = table_mode ? REG_TABLE + 16'(4 * ((offset + 1) % 32)) : REG_THRESHOLD;
      next_value = table_mode ? 32'(offset * 7 + 3) & 32'hFF : shadow[REG_THRESHOLD[8:2]];
      op_clear();
      op_add(1'b1, next_target, next_value);
      op_add(1'b0, next_target);
      op_add(1'b0, REG_ID);
      op_add(1'b0, target);
      op_add(1'b0, REG_CTRL);
      op_add(1'b0, REG_WINDOW + 16'(4 * (offset % 4)));
      op_add(1'b0, REG_WEIGHT_CFG + 16'(4 * (offset % 4)));
      op_add(1'b0, REG_TABLE + 16'(4 * ((offset + 16) % 32)));
      ahb_run(-1, RESET_NONE, 1'b1);
      if (op_start[0] != released + 1) fail($sformatf("first transfer after hresetn taken at hclk edge %0d, not %0d", op_start[0], released + 1));
      if (op_resp[0] || op_resp[1] || op_rdata[1] !== next_value || op_resp[2] || op_rdata[2] !== ID_VALUE)
        fail($sformatf("after hresetn at offset %0d: write %s, read %h (%s), ID %h", offset, pick(op_resp[0], "ERROR", "OKAY"),
                       op_rdata[1], pick(op_resp[1], "ERROR", "OKAY"), op_rdata[2]));

      // the abandoned write is all or nothing
      if (target != next_target) begin
        if (op_resp[3] || (op_rdata[3] !== old_value && op_rdata[3] !== new_value))
          fail($sformatf("%h reads %h after an abandoned write of %h over %h", target, op_rdata[3], new_value, old_value));
        shadow_write(target, op_rdata[3]);
      end
      shadow_write(next_target, next_value);
      for (int k = 4; k < op_count; k++)
        if (op_resp[k] || op_rdata[k] !== shadow[op_addr[k][8:2]])
          fail($sformatf("%h reads %h after hresetn at offset %0d, expected %h", op_addr[k], op_rdata[k], offset,
                         shadow[op_addr[k][8:2]]));
    end
    check_registers($sformatf("after the hresetn sweep over a %s", pick(write, "write", "read")));
    progress($sformatf("hresetn swept over %0d cycles of a %s%s", span + 2, pick(write, "write", "read"),
                       pick(table_mode, " to TABLE", "")));
  endtask

  // hresetn over an INTERCEPT access with the clk period stretched to 1.2 hclk periods, so that the next
  // transfer reaches the clk domain before the abandoned one has had its response
  task automatic sweep_hresetn_slow_clk();
    logic [15:0] target;
    logic [31:0] old_value;
    logic [31:0] new_value;
    real saved_half;
    int span;
    int unsigned released;
    if (sample_total == 0) fail("the case writes no INTERCEPT word to probe");
    target = sample_address[0];
    old_value = sample_data[0];
    saved_half = clk_half;
    @(negedge clk);
    clk_half = 0.6 * hclk_period;
    op_clear();
    op_add(1'b0, target);
    ahb_run();
    span = last_iterations;
    if (op_resp[0] || op_rdata[0] !== old_value) fail($sformatf("INTERCEPT %h reads %h with clk slowed, expected %h", target, op_rdata[0], old_value));
    progress($sformatf("clk slowed to %0.1f ns, an INTERCEPT read takes %0d hclk cycles", 2.0 * clk_half, span));
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset <= span + 1; offset++) begin
        new_value = ~old_value;
        op_clear();
        if (kind == 1) op_add(1'b1, target, new_value);
        else op_add(1'b0, target);
        ahb_run(offset, RESET_AHB);
        repeat (4) @(negedge hclk);
        hresetn = 1'b1;
        released = hcycle;

        // The first read must get its own response, never the one of the abandoned access.
        op_clear();
        op_add(1'b0, REG_ID);
        op_add(1'b0, target);
        op_add(1'b0, REG_THRESHOLD);
        ahb_run(-1, RESET_NONE, 1'b1);
        if (op_start[0] != released + 1) fail($sformatf("first transfer after hresetn taken at hclk edge %0d, not %0d", op_start[0], released + 1));
        if (op_resp[0] || op_rdata[0] !== ID_VALUE)
          fail($sformatf("ID reads %h (%s) after hresetn at offset %0d of an INTERCEPT %s", op_rdata[0], pick(op_resp[0], "ERROR", "OKAY"),
                         offset, pick(kind == 1, "write", "read")));
        if (op_resp[1] || (op_rdata[1] !== old_value && (kind == 0 || op_rdata[1] !== new_value)))
          fail($sformatf("INTERCEPT %h reads %h after hresetn at offset %0d, expected %h%s", target, op_rdata[1], offset, old_value,
                         pick(kind == 1, $sformatf(" or %h", new_value), "")));
        if (op_resp[2] || op_rdata[2] !== shadow[REG_THRESHOLD[8:2]]) fail($sformatf("THRESHOLD reads %h after hresetn", op_rdata[2]));
        old_value = op_rdata[1];
      end
    end
    @(negedge clk);
    clk_half = saved_half;
    ahb_write(target, sample_data[0]);
    progress($sformatf("hresetn swept over %0d cycles of an INTERCEPT read and write with clk slowed", span + 2));
  endtask

  // hresetn over a LANE_MASK write, then LANE_MASK in the first address phase after it
  task automatic check_mask_after_hresetn(input bit running);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] next_value;
    logic [31:0] value;
    int unsigned released;
    old_value = present_mask();
    new_value = ~old_value & 32'hFFFF;
    next_value = old_value ^ 32'h0000_0101;
    op_clear();
    op_add(1'b1, REG_LANE_MASK, new_value);
    ahb_run(3, RESET_AHB);
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    released = hcycle;
    op_clear();
    op_add(1'b0, REG_LANE_MASK);
    op_add(1'b1, REG_LANE_MASK, next_value);
    op_add(1'b0, REG_LANE_MASK);
    ahb_run(-1, RESET_NONE, 1'b1);
    if (op_start[0] != released + 1) fail($sformatf("first transfer after hresetn taken at hclk edge %0d, not %0d", op_start[0], released + 1));

    // A running engine refuses both writes, a stopped one may have taken the abandoned write.
    if (op_resp[0] || (op_rdata[0] !== old_value && (running || op_rdata[0] !== new_value)))
      fail($sformatf("LANE_MASK reads %h (%s) in the first address phase after hresetn, expected %h%s", op_rdata[0],
                     pick(op_resp[0], "ERROR", "OKAY"), old_value, pick(running, "", $sformatf(" or %h", new_value))));
    if (op_resp[1] !== running)
      fail($sformatf("LANE_MASK write after hresetn with the engine %s ended with %s", pick(running, "running", "stopped"),
                     pick(op_resp[1], "ERROR", "OKAY")));
    value = running ? old_value : next_value;
    if (op_resp[2] || op_rdata[2] !== value) fail($sformatf("LANE_MASK reads %h after hresetn, expected %h", op_rdata[2], value));
    progress($sformatf("hresetn over a LANE_MASK write with the engine %s: LANE_MASK read %h in the first address phase, the next write %s",
                       pick(running, "running", "stopped"), op_rdata[0], pick(running, "refused", "taken")));
    shadow_write(REG_LANE_MASK, value);
    if (!running) ahb_write(REG_LANE_MASK, old_value);
  endtask

  task automatic test_reset_ahb();
    int span;
    release_resets(6);
    configure_engine();
    reset_play_state();
    start_engine();

    // length of one transfer in hclk cycles
    op_clear();
    op_add(1'b0, REG_CAND_COUNT);
    ahb_run();
    span = last_iterations;
    progress($sformatf("a read takes %0d hclk cycles", span));
    fork
      begin
        play_hits(0, hit_total - 1);
        wait_candidates_done();
      end
      begin
        sweep_hresetn(1'b0, span, 1'b0);
        sweep_hresetn(1'b1, span, 1'b0);
        check_mask_after_hresetn(1'b1);
        if (cand_next >= cand_limit) fail("the traffic ended before the hresetn sweep did, so choose a longer case");
        progress($sformatf("sweep done with %0d of %0d hits sent and %0d of %0d candidates seen", hits_sent, hit_total,
                           cand_next, cand_limit));
      end
    join
    check_final_counters();

    // abandoned TABLE writes with the engine stopped
    stop_engine();
    wait_status_idle();
    sweep_hresetn(1'b1, span, 1'b1);
    check_mask_after_hresetn(1'b0);
    sweep_hresetn_slow_clk();
  endtask

  // rst_n, alone or with hresetn, in mid-traffic with a lane masked, then LANE_MASK from the first hclk cycle
  // after the release. Both resets abandon a LANE_MASK read.
  task automatic reset_in_traffic(input bit both);
    string what;
    what = both ? "both resets" : "rst_n";
    configure_engine();
    reset_play_state();
    start_engine();
    if (present_mask() == '0) fail($sformatf("case %s masks no lane", loaded_case));
    fork
      play_hits(0, hit_total - 1);
      begin
        while (!(cand_next >= 1 && hits_sent >= 4)) begin
          if (hits_sent >= hit_total) fail("the case ends before traffic is flowing");
          @(negedge clk);
        end
        expect_read(REG_LANE_MASK, present_mask(), "while the traffic flows");
        if (hits_sent >= hit_total) fail($sformatf("the case has no hits left for %s", what));
        if (both) begin
          op_clear();
          op_add(1'b0, REG_LANE_MASK);
          ahb_run(2, RESET_BOTH);
        end else begin
          @(negedge hclk);
          rst_n = 1'b0;
          rst_fall_h = hcycle;
          ready_low = 1'b1;
        end
        cands_blocked = 1'b1;
        play_abort = 1'b1;
        progress($sformatf("%s asserted after %0d hits and %0d candidates", what, hits_sent, cand_next));
        repeat (5) @(negedge hclk);
        hresetn = 1'b1;
        rst_n = 1'b1;
        rst_rise_h = hcycle;
        check_mask_after_reset(1'b0, 32'h0000_0A5A, what);
      end
    join
    ahb_write(REG_LANE_MASK, 32'h0);
    check_reset_values($sformatf("after %s in mid-traffic", what));
  endtask

  // both resets, swept over the cycles of a transfer, then a full case
  task automatic test_reset_both();
    int span;
    logic [31:0] value;
    release_resets(5);
    check_reset_values("after the first reset");
    op_clear();
    op_add(1'b1, REG_THRESHOLD, 32'h0000_0777);
    ahb_run();
    span = last_iterations;
    progress($sformatf("a write takes %0d hclk cycles", span));
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset <= span + 1; offset++) begin
        op_clear();
        if (kind == 1) op_add(1'b1, REG_THRESHOLD, 32'h0000_0ACE);
        else op_add(1'b0, REG_THRESHOLD);
        ahb_run(offset, RESET_BOTH);
        repeat (5) @(negedge hclk);
        hresetn = 1'b1;
        rst_n = 1'b1;
        rst_rise_h = hcycle;

        // first address phase: ERROR or correct
        op_clear();
        op_add(1'b1, REG_WINDOW, 32'h000C_1234);
        op_add(1'b0, REG_WINDOW);
        op_add(1'b0, REG_THRESHOLD);
        ahb_run(-1, RESET_NONE, 1'b1);
        value = op_resp[0] ? 32'h000B_0000 : 32'h000C_1234;
        if (!op_resp[1] && op_rdata[1] !== value) fail($sformatf("WINDOW[0] reads %h after both resets, expected %h", op_rdata[1], value));
        if (!op_resp[2] && op_rdata[2] !== 32'h100) fail($sformatf("THRESHOLD reads %h after both resets", op_rdata[2]));
        for (int k = 0; k < 3; k++)
          if (op_resp[k] && op_start[k] > rst_rise_h + 4) fail("transfer after the rst_n allowance ended with ERROR");

        // served from the fifth cycle on
        repeat (4) @(negedge hclk);
        ahb_write(REG_WINDOW, 32'h000B_0000);
        ready_low = 1'b1;
        check_reset_values($sformatf("after both resets at offset %0d of a %s", offset, pick(kind == 1, "write", "read")));
      end
    end
    progress($sformatf("both resets swept over %0d cycles of a read and of a write", span + 2));
    load_case(MASKED_TRAFFIC_CASE);
    reset_in_traffic(1'b1);
    load_case(case_name);
    run_case();
  endtask

  initial begin : main
    failed = 1'b0;
    outputs_checked = 1'b0;
    ahb_checked = 1'b0;
    ready_low = 1'b1;
    stall_mode = 1'b0;
    burst_first = -1;
    burst_last = -1;
    track_events = 1'b1;
    play_abort = 1'b0;
    cands_blocked = 1'b0;
    cand_next = 0;
    cand_limit = 0;
    last_iterations = 0;
    latency_max = -1;
    queued_latency_max = -1;
    event_cycles_max = -1;
    rst_fall_h = 0;
    rst_rise_h = 0;
    reset_asserted = 1'b0;
    mask_changes = 1'b0;
    mask_probes = 1'b0;
    shadow_reset();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 6.666;
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 3000000;
    hclk_period = clk_period * (2.0 + 1.0 / 137.0);
    void'($urandom(seed));
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("case=%s", case_name)) begin
      case (test_name)
        "event": case_name = "workload";
        "reset_clk": case_name = MASKED_TRAFFIC_CASE;
        "reset_ahb": case_name = WORKLOAD_MASKED_CASE;
        "reset_both": case_name = "edges";
        default: case_name = test_name;
      endcase
    end
    progress($sformatf("test %s, case %s, seed %0d, clk %0.3f ns, hclk %0.3f ns", test_name, case_name, seed,
                       clk_period, hclk_period));
    load_case(case_name);

    case (test_name)
      "workload": test_workload();
      "event": test_event();
      "latency": test_latency();
      "overlap", "many_peaks": test_vectors();
      "saturation": begin
        test_vectors();
        test_masked_vectors(SATURATION_MASKED_CASE);
      end
      "edges": begin
        test_vectors();
        test_masked_vectors(LANE_MASK_CASE);
      end
      "stalls": test_stalls();
      "ahb": test_ahb();
      "reset_clk": test_reset_clk();
      "reset_ahb": test_reset_ahb();
      "reset_both": test_reset_both();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    progress($sformatf("test %s finished at %0d clk cycles", test_name, cycle));
    $display("BENCH PASS");
    $finish;
  end

endmodule
