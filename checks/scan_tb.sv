// Scan shift bench

`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA = 64;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;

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

  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  merbabu_tf dut (.*);

  // Both clocks at 40 ns in shift, in phase
  always #20 begin
    clk = ~clk;
    hclk = ~hclk;
  end

  int lengths [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int cycles;

  // Pattern bit of a chain for a shift cycle: a hash, so that no shift by one matches
  function automatic logic pattern(int chain, int cycle);
    int unsigned value;
    value = (cycle * 32'h9E3779B1) ^ (chain * 32'h85EBCA77) ^ 32'h2545F491;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 12);
    return value[7];
  endfunction

  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1)
        $fatal(1, "scan_tb: no length for chain %0d", chain);
      if (lengths[chain] > longest)
        longest = lengths[chain];
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    cycles = longest + EXTRA;
    $display("scan_tb: shifting %0d cycles, longest chain %0d", cycles, longest);

    // Shift: drive on the falling edge, compare before the next rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern(chain, cycle);
      @(posedge clk);
      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        sent = cycle - lengths[chain] + 1;
        if (sent >= 0) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern(chain, sent)) begin
            errors[chain]++;
            if (first_error[chain] < 0)
              first_error[chain] = cycle;
          end
        end
      end
      @(negedge clk);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan_tb: chain %0d length %0d checked %0d errors %0d first_error_cycle %0d",
               chain, lengths[chain], checked[chain], errors[chain], first_error[chain]);
    $display("scan_tb: done");
    $finish;
  end

endmodule
