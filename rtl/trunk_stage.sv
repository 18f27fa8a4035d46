// Broadcast trunk register

module trunk_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        update_valid_in,
  input  logic [1:0]  update_layer_in,
  input  logic        update_row_bit_in,
  input  logic [4:0]  update_column_in,
  input  logic [15:0] update_u_in,
  input  logic [15:0] update_z_in,
  input  logic        bank_valid_in,
  input  logic [7:0]  bank_address_in,
  input  logic        bank_first_touch_in,

  output logic        update_valid,
  output logic [1:0]  update_layer,
  output logic        update_row_bit,
  output logic [4:0]  update_column,
  output logic [15:0] update_u,
  output logic [15:0] update_z,
  output logic        bank_valid,
  output logic [7:0]  bank_address,
  output logic        bank_first_touch
);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      update_valid <= 1'b0;
      bank_valid <= 1'b0;
    end else begin
      update_valid <= update_valid_in;
      bank_valid <= bank_valid_in;
    end

  always_ff @(posedge clk) begin
    update_layer <= update_layer_in;
    update_row_bit <= update_row_bit_in;
    update_column <= update_column_in;
    update_u <= update_u_in;
    update_z <= update_z_in;
    bank_address <= bank_address_in;
    bank_first_touch <= bank_first_touch_in;
  end

endmodule
