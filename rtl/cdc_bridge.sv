// AHB to clk bridge

module cdc_bridge (
  input               hclk,
  input               hresetn,

  input               hsel,
  input        [15:0] haddr,
  input        [1:0]  htrans,
  input               hwrite,
  input        [2:0]  hsize,
  input               hready,
  input        [31:0] hwdata,
  output       [31:0] hrdata,
  output              hreadyout,
  output              hresp,

  input               clk,
  input               rst_n_sync,

  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input               resp_valid,
  input               resp_error,
  input        [31:0] resp_rdata
);

  logic        request;
  logic        request_word_write;
  logic [15:0] request_word_addr;
  logic [31:0] request_word_wdata;
  logic        clk_request;
  logic        acknowledge;
  logic        hclk_acknowledge;
  logic        clk_active;
  logic        clk_released;
  logic        response_word_error;
  logic [31:0] response_word_rdata;
  logic        busy;
  logic        dropped;
  logic        start;

  // AHB side
  ahb_slave u_slave (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hready              (hready),
    .hwdata              (hwdata),
    .hrdata              (hrdata),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .request             (request),
    .request_word_write  (request_word_write),
    .request_word_addr   (request_word_addr),
    .request_word_wdata  (request_word_wdata),
    .acknowledge         (hclk_acknowledge),
    .clk_released        (clk_released),
    .response_word_error (response_word_error),
    .response_word_rdata (response_word_rdata)
  );

  // Request into clk
  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n_sync),
    .d     (request),
    .q     (clk_request)
  );

  // Acknowledge and clk reset into hclk.
  // These two have no reset, so that they already show the clk side when hresetn rises.
  sync_2ff #(.RESET(1'b0)) u_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (hclk_acknowledge)
  );

  sync_2ff #(.RESET(1'b0)) u_clk_reset_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (clk_active),
    .q     (clk_released)
  );

  // Mark the clk side out of reset
  always_ff @(posedge clk or negedge rst_n_sync)
    if (!rst_n_sync)
      clk_active <= 1'b0;
    else
      clk_active <= 1'b1;

  // Start a request when the handshake is open
  assign start = clk_request && !busy && !acknowledge;

  // Track the request and the handshake.
  // A request whose flag fell before its response (hresetn) is marked dropped and gets no acknowledge,
  // so that a new request raised meanwhile is not answered with the old response.
  always_ff @(posedge clk or negedge rst_n_sync)
    if (!rst_n_sync) begin
      req_valid   <= 1'b0;
      busy        <= 1'b0;
      dropped     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      req_valid   <= start;
      busy        <= start || (busy && !resp_valid);
      dropped     <= busy && !resp_valid && (dropped || !clk_request);
      acknowledge <= (busy && resp_valid && clk_request && !dropped) || (acknowledge && clk_request);
    end

  // Copy the request word for the csr
  always_ff @(posedge clk)
    if (start) begin
      req_write <= request_word_write;
      req_addr  <= request_word_addr;
      req_wdata <= request_word_wdata;
    end

  // Hold the response word.
  // It has no reset, because hclk may still be capturing it when rst_n falls.
  always_ff @(posedge clk)
    if (busy && resp_valid) begin
      response_word_error <= resp_error;
      response_word_rdata <= resp_rdata;
    end

endmodule
