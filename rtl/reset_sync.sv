// Reset synchronizer

module reset_sync (
  input  clk,
  input  rst_n,
  input  test_mode,
  output rst_n_sync
);

  logic stage1;
  logic stage2;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end

  // Bypass in test mode, so that the tester drives every clear from the pin.
  assign rst_n_sync = test_mode ? rst_n : stage2;

endmodule
