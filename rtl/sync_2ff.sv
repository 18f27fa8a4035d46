// Two-stage synchronizer

module sync_2ff #(
  parameter bit RESET       = 1'b1,
  parameter bit RESET_VALUE = 1'b0
) (
  input  clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  d,
  output q
);

  logic stage1;
  logic stage2;

  // RESET = 0 leaves both stages free, so that they follow d through the reset of their own domain.
  if (RESET) begin : reset_stages
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        stage1 <= RESET_VALUE;
        stage2 <= RESET_VALUE;
      end else begin
        stage1 <= d;
        stage2 <= stage1;
      end
  end else begin : free_stages
    always_ff @(posedge clk) begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
