// Reset bench in four states

`timescale 1ns / 1ps

module reset_tb;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'bx;
  logic        hresetn = 1'bx;

  logic        hit_valid = 1'b0;
  logic [47:0] hit_data = '0;
  logic        hit_ready;
  logic        cand_valid;
  logic [63:0] cand_data;

  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = '0;
  logic [3:0]  ahb_hprot = '0;
  logic        ahb_hmastlock = 1'b0;
  logic        ahb_hready = 1'b1;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  merbabu_tf dut (.*);

  always #3.333 clk = ~clk;
  always #6.6665 hclk = ~hclk;

  int  checks = 0;
  int  errors = 0;
  bit  clk_checking = 1'b0;
  bit  hclk_checking = 1'b0;
  bit  clk_in_reset = 1'b0;
  bit  hclk_in_reset = 1'b0;

  task automatic expect_known(string name, logic value);
    checks++;
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20)
        $display("reset_tb: %0.3f ns: %s is %b", $realtime, name, value);
    end
  endtask

  task automatic expect_value(string name, logic value, logic expected);
    checks++;
    if (value !== expected) begin
      errors++;
      if (errors <= 20)
        $display("reset_tb: %0.3f ns: %s is %b during reset, expected %b", $realtime, name, value, expected);
    end
  endtask

  // Check the clk outputs mid-cycle
  always @(negedge clk)
    if (clk_checking) begin
      expect_known("hit_ready", hit_ready);
      expect_known("cand_valid", cand_valid);
      if (clk_in_reset) begin
        expect_value("hit_ready", hit_ready, 1'b0);
        expect_value("cand_valid", cand_valid, 1'b0);
      end
    end

  // Check the hclk outputs mid-cycle
  always @(negedge hclk)
    if (hclk_checking) begin
      expect_known("ahb_hreadyout", ahb_hreadyout);
      expect_known("ahb_hresp", ahb_hresp);
      if (hclk_in_reset) begin
        expect_value("ahb_hreadyout", ahb_hreadyout, 1'b1);
        expect_value("ahb_hresp", ahb_hresp, 1'b0);
      end
    end

  initial begin
    // Start unknown with both clocks running
    // Assertions stay off until the resets are low, because they cannot be disabled by an unknown reset.
    $assertoff(0, dut);
    $display("reset_tb: unknown start");
    repeat (3) @(posedge hclk);

    // Assert both resets for the minimum length
    #1.7;
    $display("reset_tb: both resets asserted at %0.3f ns", $realtime);
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    $asserton(0, dut);
    clk_in_reset = 1'b1;
    hclk_in_reset = 1'b1;
    clk_checking = 1'b1;
    hclk_checking = 1'b1;
    repeat (3) @(posedge hclk);

    // Release hresetn in step with hclk, rst_n at any time
    #1.0;
    hresetn = 1'b1;
    hclk_in_reset = 1'b0;
    #2.3;
    rst_n = 1'b1;
    clk_in_reset = 1'b0;
    $display("reset_tb: both resets released at %0.3f ns", $realtime);

    // Run on idle inputs
    repeat (40) @(posedge hclk);
    $display("reset_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0 || checks == 0)
      $error("reset_tb: control outputs unknown or wrong after reset");
    else
      $display("reset_tb: outputs known");
    $finish;
  end

endmodule
