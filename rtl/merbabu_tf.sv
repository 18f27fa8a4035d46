// Merbabu-TF track finder

module merbabu_tf #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        hit_valid,
  input  logic [47:0] hit_data,
  output logic        hit_ready,

  output logic        cand_valid,
  output logic [63:0] cand_data,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int BANKS = LANES / 2;

  logic                   rst_n_sync;

  logic                   req_valid;
  logic                   req_write;
  logic [15:0]            req_addr;
  logic [31:0]            req_wdata;
  logic                   resp_valid;
  logic                   resp_error;
  logic [31:0]            resp_rdata;

  logic                   run;
  logic [15:0]            threshold;
  logic [3:0][15:0]       window_offset;
  logic [3:0][3:0]        window_shift;
  logic [3:0][7:0]        weight_scale;
  logic [3:0][4:0]        dist_shift;
  logic [LANES-1:0]       lane_mask;
  logic                   table_write;
  logic [4:0]             table_index;
  logic [7:0]             table_data;
  logic [4:0]             table_read_index;
  logic [BANKS-1:0][7:0]  table_host_weight;
  logic                   unused_table_copies;
  logic                   intercept_valid;
  logic [3:0]             intercept_lane;
  logic                   intercept_write;
  logic [7:0]             intercept_index;
  logic [31:0]            intercept_data;
  logic [LANES-1:0][31:0] intercept_read_data;

  logic                   idle;
  logic                   engine_busy;
  logic [5:0]             fifo_level;
  logic [3:0]             slots_busy;
  logic                   hit_taken;
  logic                   hit_stalled;
  logic                   intake_busy;

  logic                   issue_valid;
  logic [1:0]             issue_layer;
  logic                   issue_row_bit;
  logic [4:0]             issue_column;
  logic [15:0]            issue_u;
  logic [15:0]            issue_z;
  logic                   issue_bank_valid;
  logic [7:0]             issue_bank_address;
  logic                   issue_bank_first_touch;

  logic [BANKS-1:0]       update_valid;
  logic [BANKS-1:0][1:0]  update_layer;
  logic [BANKS-1:0]       update_row_bit;
  logic [BANKS-1:0][4:0]  update_column;
  logic [BANKS-1:0][15:0] update_u;
  logic [BANKS-1:0][15:0] update_z;
  logic [BANKS-1:0]       bank_valid;
  logic [BANKS-1:0][7:0]  bank_address;
  logic [BANKS-1:0]       bank_first_touch;

  logic [LANES-1:0][4:0]  lane_table_index;
  logic [LANES-1:0][7:0]  lane_table_weight;
  logic [LANES-1:0][9:0]  lane_vote;
  logic [LANES-1:0]       lane_busy;

  logic [BANKS-1:0][31:0] bank_read_data;
  logic [BANKS-1:0]       bank_saturated;
  logic [BANKS-1:0]       bank_busy;

  logic                   scan_start;
  logic [1:0]             scan_slot;
  logic [11:0]            scan_tag;
  logic [31:0]            scan_columns;
  logic                   scan_ready;
  logic                   scan_last_read;
  logic                   scan_done;
  logic                   scan_request_valid;
  logic [7:0]             scan_request_address;
  logic                   finder_busy;

  logic                   peak_valid;
  logic [11:0]            peak_tag;
  logic [4:0]             peak_column;
  logic [4:0]             peak_row;
  logic [7:0]             peak_number;
  logic [19:0]            peak_sum;
  logic signed [18:0]     peak_moment_x;
  logic signed [18:0]     peak_moment_y;
  logic                   centroid_busy;

  logic                   unused_inputs;

  // Reset and the register interface
  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  cdc_bridge u_bridge (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (ahb_hsel),
    .haddr      (ahb_haddr),
    .htrans     (ahb_htrans),
    .hwrite     (ahb_hwrite),
    .hsize      (ahb_hsize),
    .hready     (ahb_hready),
    .hwdata     (ahb_hwdata),
    .hrdata     (ahb_hrdata),
    .hreadyout  (ahb_hreadyout),
    .hresp      (ahb_hresp),
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .resp_valid (resp_valid),
    .resp_error (resp_error),
    .resp_rdata (resp_rdata)
  );

  csr #(
    .LANES (LANES)
  ) u_csr (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .scan_en             (scan_en),
    .req_valid           (req_valid),
    .req_write           (req_write),
    .req_addr            (req_addr),
    .req_wdata           (req_wdata),
    .resp_valid          (resp_valid),
    .resp_error          (resp_error),
    .resp_rdata          (resp_rdata),
    .idle                (idle),
    .fifo_level          (fifo_level),
    .slots_busy          (slots_busy),
    .hit_taken           (hit_taken),
    .event_done          (scan_done),
    .candidate_sent      (cand_valid),
    .update_saturated    (|bank_saturated),
    .hit_stalled         (hit_stalled),
    .run                 (run),
    .threshold           (threshold),
    .window_offset       (window_offset),
    .window_shift        (window_shift),
    .weight_scale        (weight_scale),
    .dist_shift          (dist_shift),
    .lane_mask           (lane_mask),
    .table_write         (table_write),
    .table_index         (table_index),
    .table_data          (table_data),
    .table_read_index    (table_read_index),
    .table_read_data     (table_host_weight[0]),
    .intercept_valid     (intercept_valid),
    .intercept_lane      (intercept_lane),
    .intercept_write     (intercept_write),
    .intercept_index     (intercept_index),
    .intercept_data      (intercept_data),
    .intercept_read_data (intercept_read_data)
  );

  // Idle flag for STATUS and the access rule
  assign engine_busy = intake_busy | (|update_valid) | (|bank_valid) | (|lane_busy) | (|bank_busy) | finder_busy | centroid_busy;

  always_ff @(posedge clk or negedge rst_n_sync)
    if (!rst_n_sync)
      idle <= 1'b1;
    else
      idle <= ~engine_busy;

  // Hit intake and issue
  hit_intake u_intake (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .scan_en          (scan_en),
    .hit_valid        (hit_valid),
    .hit_data         (hit_data[46:0]),
    .hit_ready        (hit_ready),
    .run              (run),
    .window_offset    (window_offset),
    .window_shift     (window_shift),
    .update_valid     (issue_valid),
    .update_layer     (issue_layer),
    .update_row_bit   (issue_row_bit),
    .update_column    (issue_column),
    .update_u         (issue_u),
    .update_z         (issue_z),
    .bank_valid       (issue_bank_valid),
    .bank_address     (issue_bank_address),
    .bank_first_touch (issue_bank_first_touch),
    .scan_start       (scan_start),
    .scan_slot        (scan_slot),
    .scan_tag         (scan_tag),
    .scan_columns     (scan_columns),
    .scan_ready       (scan_ready),
    .scan_last_read   (scan_last_read),
    .scan_done        (scan_done),
    .fifo_level       (fifo_level),
    .slots_busy       (slots_busy),
    .hit_taken        (hit_taken),
    .hit_stalled      (hit_stalled),
    .busy             (intake_busy)
  );

  // Lane pairs: trunk copy, weight table and accumulator bank
  for (genvar k = 0; k < BANKS; k++) begin : g_pair
    trunk_stage u_trunk (
      .clk                 (clk),
      .rst_n               (rst_n_sync),
      .update_valid_in     (issue_valid),
      .update_layer_in     (issue_layer),
      .update_row_bit_in   (issue_row_bit),
      .update_column_in    (issue_column),
      .update_u_in         (issue_u),
      .update_z_in         (issue_z),
      .bank_valid_in       (issue_bank_valid),
      .bank_address_in     (issue_bank_address),
      .bank_first_touch_in (issue_bank_first_touch),
      .update_valid        (update_valid[k]),
      .update_layer        (update_layer[k]),
      .update_row_bit      (update_row_bit[k]),
      .update_column       (update_column[k]),
      .update_u            (update_u[k]),
      .update_z            (update_z[k]),
      .bank_valid          (bank_valid[k]),
      .bank_address        (bank_address[k]),
      .bank_first_touch    (bank_first_touch[k])
    );

    weight_table u_table (
      .clk         (clk),
      .rst_n       (rst_n_sync),
      .scan_en     (scan_en),
      .write_valid (table_write),
      .write_index (table_index),
      .write_data  (table_data),
      .low_index   (lane_table_index[2*k]),
      .low_weight  (lane_table_weight[2*k]),
      .high_index  (lane_table_index[2*k+1]),
      .high_weight (lane_table_weight[2*k+1]),
      .host_index  (table_read_index),
      .host_weight (table_host_weight[k])
    );

    acc_bank u_bank (
      .clk                (clk),
      .rst_n              (rst_n_sync),
      .scan_en            (scan_en),
      .update_valid       (bank_valid[k]),
      .update_address     (bank_address[k]),
      .update_first_touch (bank_first_touch[k]),
      .scan_valid         (scan_request_valid),
      .scan_address       (scan_request_address),
      .vote_low           (lane_vote[2*k]),
      .vote_high          (lane_vote[2*k+1]),
      .read_data          (bank_read_data[k]),
      .saturated          (bank_saturated[k]),
      .busy               (bank_busy[k])
    );

    for (genvar j = 0; j < 2; j++) begin : g_lane
      lane u_lane (
        .clk             (clk),
        .rst_n           (rst_n_sync),
        .scan_en         (scan_en),
        .update_valid    (update_valid[k]),
        .update_layer    (update_layer[k]),
        .update_row_bit  (update_row_bit[k]),
        .update_column   (update_column[k]),
        .update_u        (update_u[k]),
        .update_z        (update_z[k]),
        .dist_shift      (dist_shift),
        .scale           (weight_scale),
        .masked          (lane_mask[2*k+j]),
        .table_index     (lane_table_index[2*k+j]),
        .table_weight    (lane_table_weight[2*k+j]),
        .host_select     (intercept_valid && intercept_lane == 4'(2*k+j)),
        .host_write      (intercept_write),
        .host_index      (intercept_index),
        .host_write_data (intercept_data),
        .host_read_data  (intercept_read_data[2*k+j]),
        .vote            (lane_vote[2*k+j]),
        .busy            (lane_busy[2*k+j])
      );
    end
  end

  // Column scan and peaks
  peak_finder #(
    .LANES (LANES)
  ) u_finder (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .scan_en         (scan_en),
    .scan_start      (scan_start),
    .scan_slot       (scan_slot),
    .scan_tag        (scan_tag),
    .scan_columns    (scan_columns),
    .threshold       (threshold),
    .lane_mask       (lane_mask),
    .scan_ready      (scan_ready),
    .scan_last_read  (scan_last_read),
    .scan_done       (scan_done),
    .request_valid   (scan_request_valid),
    .request_address (scan_request_address),
    .bank_data       (bank_read_data),
    .peak_valid      (peak_valid),
    .peak_tag        (peak_tag),
    .peak_column     (peak_column),
    .peak_row        (peak_row),
    .peak_number     (peak_number),
    .peak_sum        (peak_sum),
    .peak_moment_x   (peak_moment_x),
    .peak_moment_y   (peak_moment_y),
    .busy            (finder_busy)
  );

  // Candidate output
  centroid u_centroid (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .scan_en       (scan_en),
    .peak_valid    (peak_valid),
    .peak_tag      (peak_tag),
    .peak_column   (peak_column),
    .peak_row      (peak_row),
    .peak_number   (peak_number),
    .peak_sum      (peak_sum),
    .peak_moment_x (peak_moment_x),
    .peak_moment_y (peak_moment_y),
    .cand_valid    (cand_valid),
    .cand_data     (cand_data),
    .busy          (centroid_busy)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // The host reads the first table copy only
  assign unused_table_copies = ^table_host_weight[BANKS-1:1];

  // Inputs that the design ignores
  assign unused_inputs = ^{hit_data[47], ahb_hburst, ahb_hprot, ahb_hmastlock, scan_in};

endmodule
