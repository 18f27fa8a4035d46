// Centroid division and candidate output

module centroid (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               peak_valid,
  input  logic [11:0]        peak_tag,
  input  logic [4:0]         peak_column,
  input  logic [4:0]         peak_row,
  input  logic [7:0]         peak_number,
  input  logic [19:0]        peak_sum,
  input  logic signed [18:0] peak_moment_x,
  input  logic signed [18:0] peak_moment_y,

  output logic               cand_valid,
  output logic [63:0]        cand_data,
  output logic               busy
);

  // One quotient bit a stage, from 128 down to 1
  localparam int STEPS = 8;

  logic                   stage_enable;
  logic                   field_clk;
  logic                   divider_clk;
  logic                   output_clk;

  logic [STEPS:0]         stage_valid;
  logic [STEPS:0][11:0]   stage_tag;
  logic [STEPS:0][4:0]    stage_column;
  logic [STEPS:0][4:0]    stage_row;
  logic [STEPS:0][7:0]    stage_number;
  logic [STEPS:0][19:0]   stage_sum;
  logic [STEPS:0]         negative_x;
  logic [STEPS:0]         negative_y;
  logic [STEPS-1:0][19:0] remainder_x;
  logic [STEPS-1:0][19:0] remainder_y;
  logic [STEPS:0][7:0]    quotient_x;
  logic [STEPS:0][7:0]    quotient_y;

  logic [18:0]            magnitude_x;
  logic [18:0]            magnitude_y;
  logic [8:0]             offset_x;
  logic [8:0]             offset_y;
  logic [15:0]            clamped_sum;

  // Magnitudes and signs of the moments
  assign magnitude_x = peak_moment_x[18] ? 19'(-peak_moment_x) : 19'(peak_moment_x);
  assign magnitude_y = peak_moment_y[18] ? 19'(-peak_moment_y) : 19'(peak_moment_y);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[STEPS-1:0], peak_valid};

  // Clock the stages while a peak is on its way through them.
  // Two gates with one enable split the stages' flip-flops, the fields on one
  // and the division on the other, so that neither drives more than about 470.
  assign stage_enable = peak_valid | (|stage_valid[STEPS-1:0]);

  clock_gate u_field_clock_gate (
    .clk       (clk),
    .enable    (stage_enable),
    .scan_en   (scan_en),
    .gated_clk (field_clk)
  );

  clock_gate u_divider_clock_gate (
    .clk       (clk),
    .enable    (stage_enable),
    .scan_en   (scan_en),
    .gated_clk (divider_clk)
  );

  always_ff @(posedge field_clk) begin
    stage_tag[0] <= peak_tag;
    stage_column[0] <= peak_column;
    stage_row[0] <= peak_row;
    stage_number[0] <= peak_number;
    stage_sum[0] <= peak_sum;
    negative_x[0] <= peak_moment_x[18];
    negative_y[0] <= peak_moment_y[18];
  end

  always_ff @(posedge divider_clk) begin
    remainder_x[0] <= {1'b0, magnitude_x};
    remainder_y[0] <= {1'b0, magnitude_y};
    quotient_x[0] <= '0;
    quotient_y[0] <= '0;
  end

  // Restoring division of 128 |M| by S.
  // |M| never exceeds S, so the first step compares without a shift and every
  // remainder after it stays below S.
  for (genvar k = 1; k <= STEPS; k++) begin : g_step
    logic [20:0] trial_x;
    logic [20:0] trial_y;
    logic        fits_x;
    logic        fits_y;

    if (k == 1) begin : g_first
      assign trial_x = {1'b0, remainder_x[k-1]};
      assign trial_y = {1'b0, remainder_y[k-1]};
    end else begin : g_next
      assign trial_x = {remainder_x[k-1], 1'b0};
      assign trial_y = {remainder_y[k-1], 1'b0};
    end

    if (k < STEPS) begin : g_remainder
      logic [20:0] difference_x;
      logic [20:0] difference_y;

      // The sum is below 2^20, so bit 20 of the difference is its borrow
      assign difference_x = trial_x - {1'b0, stage_sum[k-1]};
      assign difference_y = trial_y - {1'b0, stage_sum[k-1]};
      assign fits_x = ~difference_x[20];
      assign fits_y = ~difference_y[20];

      always_ff @(posedge divider_clk) begin
        remainder_x[k] <= fits_x ? difference_x[19:0] : trial_x[19:0];
        remainder_y[k] <= fits_y ? difference_y[19:0] : trial_y[19:0];
      end
    end else begin : g_last
      assign fits_x = trial_x >= {1'b0, stage_sum[k-1]};
      assign fits_y = trial_y >= {1'b0, stage_sum[k-1]};
    end

    always_ff @(posedge field_clk) begin
      stage_tag[k] <= stage_tag[k-1];
      stage_column[k] <= stage_column[k-1];
      stage_row[k] <= stage_row[k-1];
      stage_number[k] <= stage_number[k-1];
      stage_sum[k] <= stage_sum[k-1];
      negative_x[k] <= negative_x[k-1];
      negative_y[k] <= negative_y[k-1];
    end

    always_ff @(posedge divider_clk) begin
      quotient_x[k] <= {quotient_x[k-1][6:0], fits_x};
      quotient_y[k] <= {quotient_y[k-1][6:0], fits_y};
    end
  end

  // Signed offsets and the clamped sum
  assign offset_x = negative_x[STEPS] ? -{1'b0, quotient_x[STEPS]} : {1'b0, quotient_x[STEPS]};
  assign offset_y = negative_y[STEPS] ? -{1'b0, quotient_y[STEPS]} : {1'b0, quotient_y[STEPS]};
  assign clamped_sum = (|stage_sum[STEPS][19:16]) ? 16'hFFFF : stage_sum[STEPS][15:0];

  // Output register
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      cand_valid <= 1'b0;
    else
      cand_valid <= stage_valid[STEPS];

  // Open the gate during reset too, as in the register file
  clock_gate u_output_clock_gate (
    .clk       (clk),
    .enable    (stage_valid[STEPS] || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n)
    if (!rst_n)
      cand_data <= '0;
    else
      cand_data <= {stage_number[STEPS], clamped_sum, offset_y, offset_x, stage_row[STEPS], stage_column[STEPS], stage_tag[STEPS]};

  assign busy = (|stage_valid) | cand_valid;

endmodule
