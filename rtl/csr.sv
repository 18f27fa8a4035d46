// Register file

module csr #(
  parameter int LANES = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   req_valid,
  input  logic                   req_write,
  input  logic [15:0]            req_addr,
  input  logic [31:0]            req_wdata,
  output logic                   resp_valid,
  output logic                   resp_error,
  output logic [31:0]            resp_rdata,

  input  logic                   idle,
  input  logic [5:0]             fifo_level,
  input  logic [3:0]             slots_busy,

  input  logic                   hit_taken,
  input  logic                   event_done,
  input  logic                   candidate_sent,
  input  logic                   update_saturated,
  input  logic                   hit_stalled,

  output logic                   run,
  output logic [15:0]            threshold,
  output logic [3:0][15:0]       window_offset,
  output logic [3:0][3:0]        window_shift,
  output logic [3:0][7:0]        weight_scale,
  output logic [3:0][4:0]        dist_shift,
  output logic [LANES-1:0]       lane_mask,

  output logic                   table_write,
  output logic [4:0]             table_index,
  output logic [7:0]             table_data,
  output logic [4:0]             table_read_index,
  input  logic [7:0]             table_read_data,

  output logic                   intercept_valid,
  output logic [3:0]             intercept_lane,
  output logic                   intercept_write,
  output logic [7:0]             intercept_index,
  output logic [31:0]            intercept_data,
  input  logic [LANES-1:0][31:0] intercept_read_data
);

  localparam logic [15:0] ID_CODE = 16'h4D54;

  // Intercept reads return from the lane's read register four cycles after the request
  localparam logic [1:0] INTERCEPT_WAIT = 2'd3;

  logic                  aligned;
  logic [1:0]            layer;
  logic                  select_id;
  logic                  select_control;
  logic                  select_status;
  logic                  select_threshold;
  logic                  select_window;
  logic                  select_weight;
  logic                  select_counter;
  logic                  select_table;
  logic                  select_intercept;
  logic                  select_mask;
  logic                  mapped;
  logic                  read_only;
  logic                  engine_free;
  logic                  mask_free;
  logic                  request_error;
  logic                  accepted_write;
  logic                  settings_write;
  logic                  clear_counters;
  logic [31:0]           read_value;
  logic                  threshold_clk;
  logic                  table_clk;
  logic                  mask_clk;

  logic                  intercept_accepted;
  logic                  intercept_waiting;
  logic [1:0]            wait_count;
  logic                  intercept_clk;
  logic                  intercept_ready;
  logic                  respond;
  logic                  response_clk;

  logic [4:0]            counter_increment;
  logic [4:0][31:0]      counter;

  // Address decode
  assign aligned = req_addr[1:0] == 2'b00;
  assign layer = req_addr[3:2];
  assign select_id = req_addr == 16'h0000;
  assign select_control = req_addr == 16'h0004;
  assign select_status = req_addr == 16'h0008;
  assign select_threshold = req_addr == 16'h000C;
  assign select_window = aligned && req_addr[15:4] == 12'h001;
  assign select_weight = aligned && req_addr[15:4] == 12'h002;
  assign select_counter = aligned && req_addr[15:5] == 11'h002 && req_addr[4:2] <= 3'd4;
  assign select_table = aligned && req_addr[15:7] == 9'h002;
  assign select_intercept = aligned && req_addr[15] && {27'd0, req_addr[14:10]} < LANES;
  assign select_mask = req_addr == 16'h0030;

  assign mapped = select_id | select_control | select_status | select_threshold | select_window | select_weight | select_counter | select_table | select_intercept | select_mask;
  assign read_only = select_id | select_status | select_counter;
  assign engine_free = !run && idle;
  assign mask_free = engine_free && slots_busy == '0;

  // Errors: unmapped, read-only, or settings and intercepts of a running engine
  assign request_error = !mapped
                      || (req_write && read_only)
                      || (req_write && (select_window || select_weight || select_table) && !engine_free)
                      || (select_intercept && !engine_free)
                      || (req_write && select_mask && !mask_free);

  assign accepted_write = req_valid && req_write && !request_error;

  // Spell out the terms of request_error that apply to each selected target.
  // These feed clock-gate enables, which must stay a short decode of the
  // request registers.
  assign settings_write = req_valid && req_write && engine_free;
  assign clear_counters = req_valid && req_write && select_control && req_wdata[1];
  assign intercept_accepted = req_valid && select_intercept && engine_free;

  // Read data
  assign table_read_index = req_addr[6:2];

  always_comb begin
    read_value = '0;
    if (select_id)
      read_value = {ID_CODE, 16'(LANES)};
    if (select_control)
      read_value = {31'd0, run};
    if (select_status)
      read_value = {12'd0, slots_busy, 2'd0, fifo_level, 6'd0, idle, run};
    if (select_threshold)
      read_value = {16'd0, threshold};
    if (select_window)
      read_value = {12'd0, window_shift[layer], window_offset[layer]};
    if (select_weight)
      read_value = {19'd0, dist_shift[layer], weight_scale[layer]};
    if (select_counter)
      case (req_addr[4:2])
        3'd0:
          read_value = counter[0];
        3'd1:
          read_value = counter[1];
        3'd2:
          read_value = counter[2];
        3'd3:
          read_value = counter[3];
        default:
          read_value = counter[4];
      endcase
    if (select_table)
      read_value = {24'd0, table_read_data};
    if (select_mask)
      read_value = {16'd0, lane_mask};
  end

  // Settings.
  // A reset clears run but leaves the intercept memories as they are: the host
  // reloads them before it sets run again.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      run <= 1'b0;
      table_write <= 1'b0;
    end else begin
      table_write <= accepted_write && select_table;
      if (accepted_write && select_control)
        run <= req_wdata[0];
    end

  // Settings words, one clock gate each.
  // The gates of reset flip-flops stay open while the reset is asserted. A
  // reset that is already low at power-up gives the flip-flops no falling
  // edge, so a two-state simulation resets them only at a clock edge.
  clock_gate u_threshold_clock_gate (
    .clk       (clk),
    .enable    ((req_valid && req_write && select_threshold) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n)
    if (!rst_n)
      threshold <= 16'h0100;
    else
      threshold <= req_wdata[15:0];

  for (genvar l = 0; l < 4; l++) begin : g_layer
    logic        window_clk;
    logic        weight_clk;
    logic [15:0] offset;
    logic [3:0]  shift;
    logic [7:0]  scale;
    logic [4:0]  distance_shift;

    clock_gate u_window_clock_gate (
      .clk       (clk),
      .enable    ((settings_write && select_window && layer == 2'(l)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (window_clk)
    );

    always_ff @(posedge window_clk or negedge rst_n)
      if (!rst_n) begin
        offset <= '0;
        shift <= 4'd11;
      end else begin
        offset <= req_wdata[15:0];
        shift <= req_wdata[19:16];
      end

    clock_gate u_weight_clock_gate (
      .clk       (clk),
      .enable    ((settings_write && select_weight && layer == 2'(l)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (weight_clk)
    );

    always_ff @(posedge weight_clk or negedge rst_n)
      if (!rst_n) begin
        scale <= 8'd64;
        distance_shift <= '0;
      end else begin
        scale <= req_wdata[7:0];
        distance_shift <= req_wdata[12:8];
      end

    assign window_offset[l] = offset;
    assign window_shift[l] = shift;
    assign weight_scale[l] = scale;
    assign dist_shift[l] = distance_shift;
  end

  clock_gate u_table_clock_gate (
    .clk       (clk),
    .enable    ((settings_write && select_table) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n)
    if (!rst_n) begin
      table_index <= '0;
      table_data <= '0;
    end else begin
      table_index <= req_addr[6:2];
      table_data <= req_wdata[7:0];
    end

  // Lane mask.
  // Writes wait for an empty engine with no open event, so that every event
  // is accumulated and scanned under one mask.
  clock_gate u_mask_clock_gate (
    .clk       (clk),
    .enable    ((req_valid && req_write && select_mask && mask_free) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (mask_clk)
  );

  always_ff @(posedge mask_clk or negedge rst_n)
    if (!rst_n)
      lane_mask <= '0;
    else
      lane_mask <= req_wdata[LANES-1:0];

  // Counters, one clock gate each
  assign counter_increment = {hit_stalled, update_saturated, candidate_sent, event_done, hit_taken};

  for (genvar i = 0; i < 5; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (clear_counters || counter_increment[i] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n)
      if (!rst_n)
        count <= '0;
      else if (clear_counters)
        count <= '0;
      else
        count <= count + 32'd1;

    assign counter[i] = count;
  end

  // Intercept access through the lanes
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      intercept_valid <= 1'b0;
      intercept_waiting <= 1'b0;
      wait_count <= '0;
    end else begin
      intercept_valid <= intercept_accepted;
      if (intercept_accepted) begin
        intercept_waiting <= 1'b1;
        wait_count <= INTERCEPT_WAIT;
      end else if (wait_count != '0) begin
        wait_count <= wait_count - 2'd1;
      end else begin
        intercept_waiting <= 1'b0;
      end
    end

  clock_gate u_intercept_clock_gate (
    .clk       (clk),
    .enable    (req_valid),
    .scan_en   (scan_en),
    .gated_clk (intercept_clk)
  );

  always_ff @(posedge intercept_clk) begin
    intercept_lane <= req_addr[13:10];
    intercept_write <= req_write;
    intercept_index <= req_addr[9:2];
    intercept_data <= req_wdata;
  end

  // Response, one for every request
  assign intercept_ready = intercept_waiting && wait_count == '0;
  assign respond = intercept_ready || (req_valid && !intercept_accepted);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      resp_valid <= 1'b0;
    else
      resp_valid <= respond;

  clock_gate u_response_clock_gate (
    .clk       (clk),
    .enable    (respond || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n)
    if (!rst_n) begin
      resp_error <= 1'b0;
      resp_rdata <= '0;
    end else if (intercept_ready) begin
      resp_error <= 1'b0;
      resp_rdata <= intercept_write ? 32'd0 : intercept_read_data[intercept_lane];
    end else begin
      resp_error <= request_error;
      resp_rdata <= request_error || req_write ? 32'd0 : read_value;
    end

endmodule
