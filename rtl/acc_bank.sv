// Accumulator bank

module acc_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        update_valid,
  input  logic [7:0]  update_address,
  input  logic        update_first_touch,
  input  logic        scan_valid,
  input  logic [7:0]  scan_address,

  input  logic [9:0]  vote_low,
  input  logic [9:0]  vote_high,

  output logic [31:0] read_data,
  output logic        saturated,
  output logic        busy
);

  logic        gated_clk;
  logic        gate_enable;

  logic        read_enable;
  logic        read_update;
  logic [7:0]  read_address;
  logic        read_first_touch;

  logic        access_read;
  logic        access_update;
  logic [7:0]  access_address;
  logic        access_first_touch;

  logic        data_update;
  logic [7:0]  data_address;
  logic        match_second;
  logic        use_second;
  logic        use_memory;
  logic [9:0]  low_vote;
  logic [9:0]  high_vote;

  logic [31:0] write_data;
  logic        last_valid;
  logic [7:0]  last_address;
  logic [31:0] last_data;
  logic [31:0] second_data;

  logic [31:0] memory_read_data;
  logic [31:0] base;
  logic [16:0] total_low;
  logic [16:0] total_high;
  logic [15:0] sum_low;
  logic [15:0] sum_high;

  // Clock gate
  assign busy = read_enable | access_read | data_update | last_valid;
  assign gate_enable = update_valid | scan_valid | busy;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Port B request (A0)
  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_update <= 1'b0;
    end else begin
      read_enable <= update_valid | scan_valid;
      read_update <= update_valid;
    end

  always_ff @(posedge gated_clk) begin
    read_address <= update_valid ? update_address : scan_address;
    read_first_touch <= update_first_touch;
  end

  // SRAM access (A1)
  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n) begin
      access_read <= 1'b0;
      access_update <= 1'b0;
    end else begin
      access_read <= read_enable;
      access_update <= read_update;
    end

  always_ff @(posedge gated_clk) begin
    access_address <= read_address;
    access_first_touch <= read_first_touch;
  end

  // Read data register (A2), straight from the macro pins
  always_ff @(posedge gated_clk)
    read_data <= memory_read_data;

  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n)
      data_update <= 1'b0;
    else
      data_update <= access_update;

  // Match the write two updates ahead, one stage early.
  // It lands on this read's own edge, where the macro gives no defined value.
  // Consecutive updates alternate the row bit, so the update just ahead never
  // writes the same word; an assertion below holds that.
  assign match_second = last_valid && last_address == access_address;

  always_ff @(posedge gated_clk) begin
    data_address <= access_address;
    use_second <= !access_first_touch && match_second;
    use_memory <= !access_first_touch && !match_second;
  end

  // Votes, registered beside the adder
  always_ff @(posedge gated_clk) begin
    low_vote <= vote_low;
    high_vote <= vote_high;
  end

  // Select the base value, zero on a first touch
  assign base = ({32{use_second}} & second_data)
              | ({32{use_memory}} & read_data);

  // Add and saturate, straight into the write port (A3)
  assign total_low = {1'b0, base[15:0]} + {7'd0, low_vote};
  assign total_high = {1'b0, base[31:16]} + {7'd0, high_vote};
  assign sum_low = total_low[16] ? 16'hFFFF : total_low[15:0];
  assign sum_high = total_high[16] ? 16'hFFFF : total_high[15:0];
  assign write_data = {sum_high, sum_low};

  // Forwarding history
  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n) begin
      last_valid <= 1'b0;
      saturated <= 1'b0;
    end else begin
      last_valid <= data_update;
      saturated <= data_update & (total_low[16] | total_high[16]);
    end

  always_ff @(posedge gated_clk) begin
    last_address <= data_address;
    last_data <= write_data;
    second_data <= last_data;
  end

  // Accumulator memory
  sram_tp u_memory (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (data_update),
    .write_address (data_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (memory_read_data)
  );

  // Consecutive updates never share a word
  assert property (@(posedge clk) disable iff (!rst_n) !(data_update && access_update && data_address == access_address));

  // Port B has one requester a cycle
  assert property (@(posedge clk) disable iff (!rst_n) !(update_valid && scan_valid));

  // A scan read comes after every update of its slot has been written.
  // An update in A2 writes at the end of this cycle, one edge before the
  // scan's read; one still in A0 or A1 would write on or after that edge.
  assert property (@(posedge clk) disable iff (!rst_n)
    !scan_valid || !((read_update && read_address[7:6] == scan_address[7:6])
                  || (access_update && access_address[7:6] == scan_address[7:6])));

endmodule
