// Register file

module csr #(
  parameter int LANES = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,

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
  logic                  mapped;
  logic                  read_only;
  logic                  engine_free;
  logic                  request_error;
  logic                  accepted_write;
  logic                  clear_counters;
  logic [31:0]           read_value;

  logic                  intercept_waiting;
  logic [1:0]            wait_count;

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

  assign mapped = select_id | select_control | select_status | select_threshold | select_window | select_weight | select_counter | select_table | select_intercept;
  assign read_only = select_id | select_status | select_counter;
  assign engine_free = !run && idle;

  // Errors: unmapped, read-only, or settings and intercepts of a running engine
  assign request_error = !mapped
                      || (req_write && read_only)
                      || (req_write && (select_window || select_weight || select_table) && !engine_free)
                      || (select_intercept && !engine_free);

  assign accepted_write = req_valid && req_write && !request_error;
  assign clear_counters = accepted_write && select_control && req_wdata[1];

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
  end

  // Settings.
  // A reset clears run but leaves the intercept memories as they are: the host
  // reloads them before it sets run again.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      run <= 1'b0;
      threshold <= 16'h0100;
      window_offset <= '0;
      window_shift <= {4{4'd11}};
      weight_scale <= {4{8'd64}};
      dist_shift <= '0;
      table_write <= 1'b0;
      table_index <= '0;
      table_data <= '0;
    end else begin
      table_write <= accepted_write && select_table;
      if (accepted_write && select_control)
        run <= req_wdata[0];
      if (accepted_write && select_threshold)
        threshold <= req_wdata[15:0];
      if (accepted_write && select_window) begin
        window_offset[layer] <= req_wdata[15:0];
        window_shift[layer] <= req_wdata[19:16];
      end
      if (accepted_write && select_weight) begin
        weight_scale[layer] <= req_wdata[7:0];
        dist_shift[layer] <= req_wdata[12:8];
      end
      if (accepted_write && select_table) begin
        table_index <= req_addr[6:2];
        table_data <= req_wdata[7:0];
      end
    end

  // Counters
  assign counter_increment = {hit_stalled, update_saturated, candidate_sent, event_done, hit_taken};

  for (genvar i = 0; i < 5; i++) begin : g_counter
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        counter[i] <= '0;
      else if (clear_counters)
        counter[i] <= '0;
      else if (counter_increment[i])
        counter[i] <= counter[i] + 32'd1;
  end

  // Intercept access through the lanes
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      intercept_valid <= 1'b0;
      intercept_waiting <= 1'b0;
      wait_count <= '0;
    end else begin
      intercept_valid <= req_valid && select_intercept && !request_error;
      if (req_valid && select_intercept && !request_error) begin
        intercept_waiting <= 1'b1;
        wait_count <= INTERCEPT_WAIT;
      end else if (wait_count != '0) begin
        wait_count <= wait_count - 2'd1;
      end else begin
        intercept_waiting <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (req_valid) begin
      intercept_lane <= req_addr[13:10];
      intercept_write <= req_write;
      intercept_index <= req_addr[9:2];
      intercept_data <= req_wdata;
    end

  // Response, one for every request
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      resp_valid <= 1'b0;
      resp_error <= 1'b0;
      resp_rdata <= '0;
    end else if (intercept_waiting && wait_count == '0) begin
      resp_valid <= 1'b1;
      resp_error <= 1'b0;
      resp_rdata <= intercept_write ? 32'd0 : intercept_read_data[intercept_lane];
    end else if (req_valid && !(select_intercept && !request_error)) begin
      resp_valid <= 1'b1;
      resp_error <= request_error;
      resp_rdata <= request_error || req_write ? 32'd0 : read_value;
    end else begin
      resp_valid <= 1'b0;
    end

endmodule
