// Reset synchronizer check

`timescale 1ps/1ps

module reset_sync_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  wire  rst_n_sync;
  int   failures = 0;
  int   edges;

  always #3333 clk = ~clk;

  reset_sync dut (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .rst_n_sync(rst_n_sync));

  initial begin
    for (int trial = 0; trial < 50; trial++) begin
      #($urandom_range(20000, 1));
      rst_n = 1'b0;
      #1;
      if (rst_n_sync !== 1'b0) begin failures++; $display("FAIL: assertion not at once"); end
      #($urandom_range(40000, 7000));
      rst_n = 1'b1;
      edges = 0;
      while (rst_n_sync !== 1'b1) begin
        @(posedge clk);
        edges++;
        #1;
      end
      if (edges != 2) begin failures++; $display("FAIL: released after %0d edges", edges); end
    end
    test_mode = 1'b1;
    for (int trial = 0; trial < 20; trial++) begin
      #($urandom_range(9000, 1));
      rst_n = ~rst_n;
      #1;
      if (rst_n_sync !== rst_n) begin failures++; $display("FAIL: test mode does not bypass"); end
    end
    $display("%0d passed, %0d failed", 70 - failures, failures);
    $display(failures == 0 ? "BENCH PASS" : "BENCH FAIL");
    $finish;
  end

endmodule
