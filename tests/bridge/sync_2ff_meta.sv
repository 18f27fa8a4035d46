// Two-stage synchronizer with a random late capture, for the bridge testbench only

module sync_2ff #(
  parameter bit RESET       = 1'b1,
  parameter bit RESET_VALUE = 1'b0
) (
  input  clk,
  input  rst_n,
  input  d,
  output q
);

  logic stage1;
  logic stage2;
  bit   late;

  // Take a change of d at this edge or, at random, one edge later, as a metastable first stage may.
  if (RESET) begin : reset_stages
    always @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        stage1 <= RESET_VALUE;
        stage2 <= RESET_VALUE;
        late   <= 1'b0;
      end else begin
        if (d != stage1 && !late && $urandom_range(1) == 1) begin
          late <= 1'b1;
        end else begin
          stage1 <= d;
          late   <= 1'b0;
        end
        stage2 <= stage1;
      end
  end else begin : free_stages
    always @(posedge clk) begin
      if (d != stage1 && !late && $urandom_range(1) == 1) begin
        late <= 1'b1;
      end else begin
        stage1 <= d;
        late   <= 1'b0;
      end
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
