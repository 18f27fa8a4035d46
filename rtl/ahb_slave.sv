// AHB-Lite slave

module ahb_slave (
  input               hclk,
  input               hresetn,

  input               hsel,
  input        [15:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input        [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input               hwrite,
  input        [2:0]  hsize,
  input               hready,
  input        [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        request,
  output logic        request_word_write,
  output logic [15:0] request_word_addr,
  output logic [31:0] request_word_wdata,
  input               acknowledge,
  input               clk_released,
  input               response_word_error,
  input        [31:0] response_word_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    WAIT
  } state_t;

  state_t state;
  logic   take;
  logic   local_error;
  logic   handshake_open;
  logic   launch;

  // Decode the address phase
  assign take        = hsel && hready && htrans[1];
  assign local_error = hsize != 3'd2 || haddr[1:0] != 2'b00;

  // Raise a request only after the previous handshake has closed.
  // A read goes at the address phase, a write one cycle later with its data.
  // A clk reset seen at the address phase is answered from LAUNCH, which gives its synchronizer one more cycle.
  assign handshake_open = clk_released && !acknowledge;
  assign launch         = state == LAUNCH && handshake_open;

  // Step the data phase.
  // IDLE with hreadyout low is the first cycle of ERROR.
  always_ff @(posedge hclk or negedge hresetn)
    if (!hresetn) begin
      state     <= IDLE;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      request   <= 1'b0;
    end else begin
      unique case (state)
        IDLE:
          if (!hreadyout) begin
            hreadyout <= 1'b1;
          end else begin
            hresp <= 1'b0;
            if (take) begin
              hreadyout <= 1'b0;
              if (local_error) begin
                hresp <= 1'b1;
              end else if (!hwrite && handshake_open) begin
                state   <= WAIT;
                request <= 1'b1;
              end else begin
                state <= LAUNCH;
              end
            end
          end

        LAUNCH:
          if (!clk_released) begin
            state <= IDLE;
            hresp <= 1'b1;
          end else if (launch) begin
            state   <= WAIT;
            request <= 1'b1;
          end

        WAIT:
          if (acknowledge) begin
            state     <= IDLE;
            request   <= 1'b0;
            hreadyout <= !response_word_error;
            hresp     <= response_word_error;
          end else if (!clk_released) begin
            state   <= IDLE;
            request <= 1'b0;
            hresp   <= 1'b1;
          end
      endcase
    end

  // Hold the request word for the clk side.
  // It has no reset, because the clk side may still be loading it when hresetn falls.
  always_ff @(posedge hclk) begin
    if (state == IDLE && hreadyout && take) begin
      request_word_write <= hwrite;
      request_word_addr  <= haddr;
    end
    if (launch)
      request_word_wdata <= hwdata;
  end

  // Capture the read data
  always_ff @(posedge hclk or negedge hresetn)
    if (!hresetn)
      hrdata <= '0;
    else if (state == WAIT && acknowledge)
      hrdata <= response_word_rdata;

endmodule
