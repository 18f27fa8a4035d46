// Distance and weight lane

module lane (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            update_valid,
  input  logic [1:0]      update_layer,
  input  logic            update_row_bit,
  input  logic [4:0]      update_column,
  input  logic [15:0]     update_u,
  input  logic [15:0]     update_z,

  input  logic [3:0][4:0] dist_shift,
  input  logic [3:0][7:0] scale,
  input  logic            masked,

  output logic [4:0]      table_index,
  input  logic [7:0]      table_weight,

  input  logic            host_select,
  input  logic            host_write,
  input  logic [7:0]      host_index,
  input  logic [31:0]     host_write_data,
  output logic [31:0]     host_read_data,

  output logic [9:0]      vote,
  output logic            busy
);

  logic            gated_clk;
  logic            gate_enable;
  logic [8:0]      stage_valid;
  logic [1:0]      host_pending;

  logic            memory_enable;
  logic            memory_write;
  logic [7:0]      memory_address;
  logic [31:0]     memory_write_data;
  logic [31:0]     memory_read_data;

  logic [2:0][15:0] u_stage;
  logic [2:0][15:0] z_stage;
  logic [6:0][1:0]  layer_stage;

  logic [31:0]     intercept;
  logic [16:0]     forward_u;
  logic [15:0]     backward_u;
  logic [16:0]     forward_z;
  logic [15:0]     backward_z;
  logic [15:0]     distance_u;
  logic [15:0]     distance_z;
  logic [9:0]      magnitude_u;
  logic [9:0]      magnitude_z;

  logic [9:0]      square_high_u;
  logic [9:0]      cross_u;
  logic [9:0]      square_low_u;
  logic [9:0]      square_high_z;
  logic [9:0]      cross_z;
  logic [9:0]      square_low_z;
  logic [10:0]     high_sum;
  logic [10:0]     cross_sum;
  logic [10:0]     low_sum;

  logic [20:0]     distance_squared;
  logic [4:0]      shift_amount;
  logic [20:0]     shifted;
  logic [7:0]      weight;
  logic [7:0]      factor;
  logic [11:0]     product_low;
  logic [11:0]     product_high;
  logic [9:0]      scaled;
  logic [5:0]      unused_scaled_low;

  // Clock gate
  assign busy = (|stage_valid) | (|host_pending);
  assign gate_enable = update_valid | host_select | busy;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Valid flags of L0 to L8 and of a host access
  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n) begin
      stage_valid <= '0;
      host_pending <= '0;
    end else begin
      stage_valid <= {stage_valid[7:0], update_valid & ~host_select};
      host_pending <= {host_pending[0], host_select};
    end

  // Intercept address (L0)
  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= update_valid | host_select;
      memory_write <= host_select & host_write;
    end

  always_ff @(posedge gated_clk) begin
    memory_address <= host_select ? host_index : {update_layer, update_row_bit, update_column};
    memory_write_data <= host_write_data;
  end

  // Hit fields along L0 to L6
  always_ff @(posedge gated_clk) begin
    u_stage <= {u_stage[1:0], update_u};
    z_stage <= {z_stage[1:0], update_z};
    layer_stage <= {layer_stage[5:0], update_layer};
  end

  // Intercept memory (L1)
  sram_sp u_memory (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  // Read register (L2), straight from the macro pins
  always_ff @(posedge gated_clk)
    intercept <= memory_read_data;

  assign host_read_data = intercept;

  // Differences saturated to 10 bits (L3)
  assign forward_u = {1'b0, u_stage[2]} - {1'b0, intercept[15:0]};
  assign backward_u = intercept[15:0] - u_stage[2];
  assign forward_z = {1'b0, z_stage[2]} - {1'b0, intercept[31:16]};
  assign backward_z = intercept[31:16] - z_stage[2];
  assign distance_u = forward_u[16] ? backward_u : forward_u[15:0];
  assign distance_z = forward_z[16] ? backward_z : forward_z[15:0];

  always_ff @(posedge gated_clk) begin
    magnitude_u <= (|distance_u[15:10]) ? 10'd1023 : distance_u[9:0];
    magnitude_z <= (|distance_z[15:10]) ? 10'd1023 : distance_z[9:0];
  end

  // Partial squares on 5-bit halves (L4)
  always_ff @(posedge gated_clk) begin
    square_high_u <= {5'd0, magnitude_u[9:5]} * {5'd0, magnitude_u[9:5]};
    cross_u <= {5'd0, magnitude_u[9:5]} * {5'd0, magnitude_u[4:0]};
    square_low_u <= {5'd0, magnitude_u[4:0]} * {5'd0, magnitude_u[4:0]};
    square_high_z <= {5'd0, magnitude_z[9:5]} * {5'd0, magnitude_z[9:5]};
    cross_z <= {5'd0, magnitude_z[9:5]} * {5'd0, magnitude_z[4:0]};
    square_low_z <= {5'd0, magnitude_z[4:0]} * {5'd0, magnitude_z[4:0]};
  end

  // Squared distance and the layer's shift (L5)
  assign high_sum = {1'b0, square_high_u} + {1'b0, square_high_z};
  assign cross_sum = {1'b0, cross_u} + {1'b0, cross_z};
  assign low_sum = {1'b0, square_low_u} + {1'b0, square_low_z};

  always_ff @(posedge gated_clk) begin
    distance_squared <= {high_sum, 10'd0} + {4'd0, cross_sum, 6'd0} + {10'd0, low_sum};
    shift_amount <= dist_shift[layer_stage[4]];
  end

  // Table index clamped to 31 (L6)
  assign shifted = distance_squared >> shift_amount;

  always_ff @(posedge gated_clk)
    table_index <= (|shifted[20:5]) ? 5'd31 : shifted[4:0];

  // Table read and the layer's scale (L7).
  // A masked lane scales by 0 here, ahead of the accumulate stage, so the
  // bank's one-cycle loop is unchanged.
  always_ff @(posedge gated_clk) begin
    weight <= table_weight;
    factor <= masked ? 8'd0 : scale[layer_stage[6]];
  end

  // Scale in two halves (L8)
  always_ff @(posedge gated_clk) begin
    product_low <= {4'd0, weight} * {8'd0, factor[3:0]};
    product_high <= {4'd0, weight} * {8'd0, factor[7:4]};
  end

  // Scaled vote (L9)
  assign {scaled, unused_scaled_low} = {4'd0, product_low} + {product_high, 4'd0};

  always_ff @(posedge gated_clk)
    vote <= scaled;

endmodule
