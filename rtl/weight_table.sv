// Weight table copy

module weight_table (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       write_valid,
  input  logic [4:0] write_index,
  input  logic [7:0] write_data,

  input  logic [4:0] low_index,
  output logic [7:0] low_weight,
  input  logic [4:0] high_index,
  output logic [7:0] high_weight,
  input  logic [4:0] host_index,
  output logic [7:0] host_weight
);

  logic [31:0][7:0] entries;

  // Broadcast write, one clock gate an entry.
  // The gates stay open while the reset is asserted. A reset that is already
  // low at power-up gives the flip-flops no falling edge, so a two-state
  // simulation resets them only at a clock edge.
  for (genvar i = 0; i < 32; i++) begin : g_entry
    logic       entry_clk;
    logic [7:0] weight;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    ((write_valid && write_index == 5'(i)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n)
      if (!rst_n)
        weight <= '0;
      else
        weight <= write_data;

    assign entries[i] = weight;
  end

  // Read ports
  assign low_weight = entries[low_index];
  assign high_weight = entries[high_index];
  assign host_weight = entries[host_index];

endmodule
