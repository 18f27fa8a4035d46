// Weight table copy

module weight_table (
  input  logic       clk,
  input  logic       rst_n,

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

  // Broadcast write
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      entries <= '0;
    else if (write_valid)
      entries[write_index] <= write_data;

  // Read ports
  assign low_weight = entries[low_index];
  assign high_weight = entries[high_index];
  assign host_weight = entries[host_index];

endmodule
