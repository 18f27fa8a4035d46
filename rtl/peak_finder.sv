// Peak finder

module peak_finder #(
  parameter int LANES = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     scan_start,
  input  logic [1:0]               scan_slot,
  input  logic [11:0]              scan_tag,
  input  logic [31:0]              scan_columns,
  input  logic [15:0]              threshold,
  input  logic [LANES-1:0]         lane_mask,
  output logic                     scan_ready,
  output logic                     scan_last_read,
  output logic                     scan_done,

  output logic                     request_valid,
  output logic [7:0]               request_address,
  input  logic [LANES/2-1:0][31:0] bank_data,

  output logic                     peak_valid,
  output logic [11:0]              peak_tag,
  output logic [4:0]               peak_column,
  output logic [4:0]               peak_row,
  output logic [7:0]               peak_number,
  output logic [19:0]              peak_sum,
  output logic signed [18:0]       peak_moment_x,
  output logic signed [18:0]       peak_moment_y,
  output logic                     busy
);

  localparam int ROWS = 2 * LANES;
  localparam int BANKS = LANES / 2;
  localparam int HALF = 32 * BANKS;
  localparam logic [1:0] DEPTH = 2'd3;

  localparam int LOWER = 0;
  localparam int LEVEL = 1;
  localparam int UPPER = 2;
  localparam int LEFT = 0;
  localparam int CENTRE = 1;
  localparam int RIGHT = 2;
  localparam int PREFIX_LEVELS = $clog2(ROWS);

  logic                  gated_clk;
  logic                  gate_enable;
  logic                  start_clk;
  logic                  left_clk;
  logic                  centre_clk;
  logic                  right_clk;
  logic                  taps_clk;
  logic                  totals_clk;
  logic                  peak_clk;

  logic                  active;
  logic [1:0]            slot;
  logic [11:0]           tag;
  logic [15:0]           limit;
  logic [31:0]           remaining;
  logic [31:0]           remaining_after;
  logic                  phase;
  logic [4:0]            read_column;
  logic [4:0]            next_read_column;
  logic [1:0]            credits;
  logic                  reads_done;
  logic                  flushed;
  logic                  issue_even;
  logic                  issue_odd;

  logic [2:0]            return_valid;
  logic [2:0]            return_odd;
  logic [2:0][4:0]       return_column;

  logic [2:0][HALF-1:0]  even_half;
  logic [2:0][HALF-1:0]  odd_half;
  logic [2:0][4:0]       fifo_column;
  logic [1:0]            fifo_write;
  logic [1:0]            fifo_read;
  logic [1:0]            fifo_count;
  logic                  fill_even;
  logic                  fill_odd;
  logic [ROWS-1:0][15:0] head_rows;

  logic [ROWS-1:0][15:0] left_rows;
  logic [ROWS-1:0][15:0] centre_rows;
  logic [ROWS-1:0][15:0] right_rows;
  logic                  left_valid;
  logic                  centre_valid;
  logic                  right_valid;
  logic [4:0]            left_column;
  logic [4:0]            centre_column;
  logic [4:0]            right_column;
  logic                  left_adjacent;
  logic                  right_adjacent;

  logic [ROWS-1:0]       rises;
  logic [ROWS-1:0]       qualifies;
  logic [ROWS-1:0]       covers_right_lower;
  logic [ROWS-1:0]       covers_right_level;
  logic [ROWS-2:0]       covers_right_upper;
  logic [ROWS-1:0]       exceeds_left_lower;
  logic [ROWS-1:0]       exceeds_left_level;
  logic [ROWS-1:0]       exceeds_left_upper;
  logic [ROWS-1:0]       peak_vector;
  logic [ROWS-1:0]       masked_rows;
  logic [ROWS-1:0]       suppressed;

  logic                  in_flight;
  logic                  pop;
  logic                  flush;
  logic                  advance;
  logic                  evaluate;
  logic                  finish;

  logic [ROWS-1:0]       peaks;
  logic [ROWS-1:0]       lowest_peak;
  logic [PREFIX_LEVELS:0][ROWS-1:0] peaks_below;
  logic                  select_valid;
  logic [ROWS-1:0]       select;
  logic [7:0]            count;

  logic [2:0][2:0][15:0] tap_values;
  logic [4:0]            select_row;
  logic                  taps_valid;
  logic [2:0][2:0][15:0] taps;
  logic [4:0]            taps_row;
  logic [4:0]            taps_column;
  logic [11:0]           taps_tag;
  logic [7:0]            taps_number;

  logic                  totals_valid;
  logic [17:0]           left_total;
  logic [17:0]           centre_total;
  logic [17:0]           right_total;
  logic [17:0]           lower_total;
  logic [17:0]           upper_total;
  logic [4:0]            totals_row;
  logic [4:0]            totals_column;
  logic [11:0]           totals_tag;
  logic [7:0]            totals_number;

  logic [HALF-1:0]       head_even;
  logic [HALF-1:0]       head_odd;
  logic [4:0]            head_column;

  // Clock gate of the scan control.
  // It stays open while the reset is asserted, as in the register file.
  assign busy = active | select_valid | taps_valid | totals_valid | peak_valid;
  assign gate_enable = scan_start | scan_done | busy | ~rst_n;
  assign scan_ready = ~active;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Column reads.
  // Each touched column is read as row bit 0 then row bit 1. A column takes a
  // credit, one of the three FIFO entries, and returns it when the window takes it.
  always_comb begin
    next_read_column = '0;
    for (int c = 31; c >= 0; c--)
      if (remaining[c])
        next_read_column = 5'(c);
  end

  assign remaining_after = remaining & ~(32'd1 << read_column);
  assign issue_even = active && !reads_done && !phase && credits != '0;
  assign issue_odd = active && phase;

  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n) begin
      active <= 1'b0;
      phase <= 1'b0;
      remaining <= '0;
      reads_done <= 1'b0;
      flushed <= 1'b0;
      credits <= '0;
      request_valid <= 1'b0;
      scan_last_read <= 1'b0;
      scan_done <= 1'b0;
    end else begin
      request_valid <= issue_even | issue_odd;
      scan_last_read <= 1'b0;
      scan_done <= finish;
      credits <= credits - {1'b0, issue_even} + {1'b0, pop};
      if (scan_start) begin
        active <= 1'b1;
        phase <= 1'b0;
        remaining <= scan_columns;
        reads_done <= scan_columns == '0;
        scan_last_read <= scan_columns == '0;
        flushed <= 1'b0;
        credits <= DEPTH;
      end else begin
        if (issue_even)
          phase <= 1'b1;
        if (issue_odd) begin
          phase <= 1'b0;
          remaining <= remaining_after;
          if (remaining_after == '0) begin
            reads_done <= 1'b1;
            scan_last_read <= 1'b1;
          end
        end
        if (flush)
          flushed <= 1'b1;
        if (finish)
          active <= 1'b0;
      end
    end

  always_ff @(posedge gated_clk) begin
    if (issue_even)
      read_column <= next_read_column;
    request_address <= {slot, issue_odd, issue_odd ? read_column : next_read_column};
  end

  // Event settings, loaded at the start of the scan
  clock_gate u_start_clock_gate (
    .clk       (clk),
    .enable    (scan_start),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk) begin
    slot <= scan_slot;
    tag <= scan_tag;
    limit <= threshold;
  end

  // Track reads until their data sit in the bank read registers
  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n)
      return_valid <= '0;
    else
      return_valid <= {return_valid[1:0], request_valid};

  always_ff @(posedge gated_clk) begin
    return_odd <= {return_odd[1:0], request_address[5]};
    return_column <= {return_column[1:0], request_address[4:0]};
  end

  // Column FIFO, one clock gate for each half of an entry
  assign fill_even = return_valid[2] & ~return_odd[2];
  assign fill_odd = return_valid[2] & return_odd[2];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic            even_clk;
    logic            odd_clk;
    logic [HALF-1:0] even;
    logic [HALF-1:0] odd;
    logic [4:0]      column;

    clock_gate u_even_clock_gate (
      .clk       (clk),
      .enable    (fill_even && fifo_write == 2'(i)),
      .scan_en   (scan_en),
      .gated_clk (even_clk)
    );

    always_ff @(posedge even_clk) begin
      even <= bank_data;
      column <= return_column[2];
    end

    clock_gate u_odd_clock_gate (
      .clk       (clk),
      .enable    (fill_odd && fifo_write == 2'(i)),
      .scan_en   (scan_en),
      .gated_clk (odd_clk)
    );

    always_ff @(posedge odd_clk)
      odd <= bank_data;

    assign even_half[i] = even;
    assign odd_half[i] = odd;
    assign fifo_column[i] = column;
  end

  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (fill_odd)
        fifo_write <= fifo_write == DEPTH - 2'd1 ? 2'd0 : fifo_write + 2'd1;
      if (pop)
        fifo_read <= fifo_read == DEPTH - 2'd1 ? 2'd0 : fifo_read + 2'd1;
      fifo_count <= fifo_count + {1'b0, fill_odd} - {1'b0, pop};
    end

  // Rows of the FIFO head: bank k holds rows 4k + row bit and 4k + 2 + row bit
  always_comb
    case (fifo_read)
      2'd1: begin
        head_even = even_half[1];
        head_odd = odd_half[1];
        head_column = fifo_column[1];
      end
      2'd2: begin
        head_even = even_half[2];
        head_odd = odd_half[2];
        head_column = fifo_column[2];
      end
      default: begin
        head_even = even_half[0];
        head_odd = odd_half[0];
        head_column = fifo_column[0];
      end
    endcase

  for (genvar k = 0; k < BANKS; k++) begin : g_head
    assign head_rows[4*k] = head_even[32*k +: 16];
    assign head_rows[4*k+1] = head_odd[32*k +: 16];
    assign head_rows[4*k+2] = head_even[32*k+16 +: 16];
    assign head_rows[4*k+3] = head_odd[32*k+16 +: 16];
  end

  // Window advance.
  // The window moves at most every second cycle and only when no peak of the
  // centre column waits, so the centre is evaluated once and its taps stay put.
  assign in_flight = request_valid | (|return_valid);
  assign pop = active && !evaluate && peaks == '0 && fifo_count != '0;
  assign flush = active && reads_done && !flushed && !in_flight && fifo_count == '0 && !evaluate && peaks == '0;
  assign advance = pop | flush;
  assign finish = active && flushed && !evaluate && peaks == '0;

  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n) begin
      left_valid <= 1'b0;
      centre_valid <= 1'b0;
      right_valid <= 1'b0;
      evaluate <= 1'b0;
    end else begin
      evaluate <= advance;
      if (scan_start) begin
        left_valid <= 1'b0;
        centre_valid <= 1'b0;
        right_valid <= 1'b0;
      end else if (advance) begin
        left_valid <= centre_valid;
        centre_valid <= right_valid;
        right_valid <= pop;
      end
    end

  // Shift the window, one clock gate a column.
  // The three gates share one enable. They split about 1,650 flip-flops into
  // groups that a clock gate of drive 1 can serve.
  clock_gate u_left_clock_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (left_clk)
  );

  clock_gate u_centre_clock_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (centre_clk)
  );

  clock_gate u_right_clock_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (right_clk)
  );

  // Keep the right-column comparisons as the left-column flags of the next centre
  always_ff @(posedge left_clk) begin
    left_rows <= centre_rows;
    left_column <= centre_column;
    exceeds_left_lower <= {~covers_right_upper[ROWS-2:0], 1'b1};
    exceeds_left_level <= ~covers_right_level;
    exceeds_left_upper <= {1'b1, ~covers_right_lower[ROWS-1:1]};
  end

  always_ff @(posedge centre_clk) begin
    centre_rows <= right_rows;
    centre_column <= right_column;
  end

  always_ff @(posedge right_clk) begin
    right_rows <= head_rows;
    right_column <= head_column;
  end

  assign left_adjacent = left_valid && {1'b0, left_column} + 6'd1 == {1'b0, centre_column};
  assign right_adjacent = right_valid && {1'b0, centre_column} + 6'd1 == {1'b0, right_column};

  // Compare sums in four-bit groups.
  // A plain comparison was mapped as a 16-stage ripple chain, which missed
  // the clock after placement; groups compared side by side halve the depth.
  function automatic logic at_least(input logic [15:0] a, input logic [15:0] b);
    logic [3:0] greater;
    logic [3:0] equal;
    for (int g = 0; g < 4; g++) begin
      greater[g] = a[4*g +: 4] > b[4*g +: 4];
      equal[g] = a[4*g +: 4] == b[4*g +: 4];
    end
    return greater[3] | (equal[3] & (greater[2] | (equal[2] & (greater[1] | (equal[1] & (greater[0] | equal[0]))))));
  endfunction

  function automatic logic above(input logic [15:0] a, input logic [15:0] b);
    logic [3:0] greater;
    logic [3:0] equal;
    for (int g = 0; g < 4; g++) begin
      greater[g] = a[4*g +: 4] > b[4*g +: 4];
      equal[g] = a[4*g +: 4] == b[4*g +: 4];
    end
    return greater[3] | (equal[3] & (greater[2] | (equal[2] & (greater[1] | (equal[1] & greater[0])))));
  endfunction

  // Peak test of the centre column
  for (genvar r = 0; r < ROWS; r++) begin : g_test
    assign qualifies[r] = at_least(centre_rows[r], limit) && centre_rows[r] != '0;
    assign covers_right_level[r] = at_least(centre_rows[r], right_rows[r]);
    if (r == 0) begin : g_bottom
      assign rises[r] = 1'b1;
      assign covers_right_lower[r] = 1'b1;
    end else begin : g_lower
      assign rises[r] = above(centre_rows[r], centre_rows[r-1]);
      assign covers_right_lower[r] = at_least(centre_rows[r], right_rows[r-1]);
    end
    if (r == ROWS - 1) begin : g_top
      assign peak_vector[r] = centre_valid && qualifies[r] && rises[r]
                           && (!right_adjacent || (covers_right_lower[r] && covers_right_level[r]))
                           && (!left_adjacent || (exceeds_left_lower[r] && exceeds_left_level[r] && exceeds_left_upper[r]));
    end else begin : g_upper
      assign covers_right_upper[r] = at_least(centre_rows[r], right_rows[r+1]);
      assign peak_vector[r] = centre_valid && qualifies[r] && rises[r] && !rises[r+1]
                           && (!right_adjacent || (covers_right_lower[r] && covers_right_level[r] && covers_right_upper[r]))
                           && (!left_adjacent || (exceeds_left_lower[r] && exceeds_left_level[r] && exceeds_left_upper[r]));
    end
  end

  // Peaks one a cycle, lowest row first.
  // The rows below each row are ORed in a prefix tree of log depth; an
  // increment here built a 32-stage carry chain that missed the clock.
  assign peaks_below[0] = {peaks[ROWS-2:0], 1'b0};

  for (genvar level = 0; level < PREFIX_LEVELS; level++) begin : g_prefix
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      if (r >= (1 << level)) begin : g_reach
        assign peaks_below[level+1][r] = peaks_below[level][r] | peaks_below[level][r - (1 << level)];
      end else begin : g_edge
        assign peaks_below[level+1][r] = peaks_below[level][r];
      end
    end
  end

  assign lowest_peak = peaks & ~peaks_below[PREFIX_LEVELS];

  // Drop peaks whose 3x3 window holds a row of a masked lane.
  // The term sits on the peak register's next value in both branches, so a
  // held peak would be dropped too; the mask cannot change during a scan.
  for (genvar r = 0; r < ROWS; r++) begin : g_masked_row
    assign masked_rows[r] = lane_mask[r/2];
  end

  assign suppressed = masked_rows | {masked_rows[ROWS-2:0], 1'b0} | {1'b0, masked_rows[ROWS-1:1]};

  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n) begin
      peaks <= '0;
      select_valid <= 1'b0;
      count <= '0;
    end else begin
      if (evaluate)
        peaks <= peak_vector & ~suppressed;
      else
        peaks <= peaks & ~lowest_peak & ~suppressed;
      select_valid <= !evaluate && peaks != '0;
      if (scan_start)
        count <= '0;
      else if (select_valid && count != 8'd255)
        count <= count + 8'd1;
    end

  always_ff @(posedge gated_clk)
    select <= lowest_peak;

  // Gather the 3x3 cells around the selected peak
  always_comb begin
    tap_values = '0;
    select_row = '0;
    for (int r = 0; r < ROWS; r++)
      if (select[r]) begin
        select_row = select_row | 5'(r);
        tap_values[LEFT][LEVEL] = tap_values[LEFT][LEVEL] | left_rows[r];
        tap_values[CENTRE][LEVEL] = tap_values[CENTRE][LEVEL] | centre_rows[r];
        tap_values[RIGHT][LEVEL] = tap_values[RIGHT][LEVEL] | right_rows[r];
      end
    for (int r = 1; r < ROWS; r++)
      if (select[r]) begin
        tap_values[LEFT][LOWER] = tap_values[LEFT][LOWER] | left_rows[r-1];
        tap_values[CENTRE][LOWER] = tap_values[CENTRE][LOWER] | centre_rows[r-1];
        tap_values[RIGHT][LOWER] = tap_values[RIGHT][LOWER] | right_rows[r-1];
      end
    for (int r = 0; r < ROWS - 1; r++)
      if (select[r]) begin
        tap_values[LEFT][UPPER] = tap_values[LEFT][UPPER] | left_rows[r+1];
        tap_values[CENTRE][UPPER] = tap_values[CENTRE][UPPER] | centre_rows[r+1];
        tap_values[RIGHT][UPPER] = tap_values[RIGHT][UPPER] | right_rows[r+1];
      end
    if (!left_adjacent)
      tap_values[LEFT] = '0;
    if (!right_adjacent)
      tap_values[RIGHT] = '0;
  end

  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n)
      taps_valid <= 1'b0;
    else
      taps_valid <= select_valid;

  clock_gate u_taps_clock_gate (
    .clk       (clk),
    .enable    (select_valid),
    .scan_en   (scan_en),
    .gated_clk (taps_clk)
  );

  always_ff @(posedge taps_clk) begin
    taps <= tap_values;
    taps_row <= select_row;
    taps_column <= centre_column;
    taps_tag <= tag;
    taps_number <= count;
  end

  // Column and row totals
  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n) begin
      totals_valid <= 1'b0;
      peak_valid <= 1'b0;
    end else begin
      totals_valid <= taps_valid;
      peak_valid <= totals_valid;
    end

  clock_gate u_totals_clock_gate (
    .clk       (clk),
    .enable    (taps_valid),
    .scan_en   (scan_en),
    .gated_clk (totals_clk)
  );

  always_ff @(posedge totals_clk) begin
    left_total <= {2'd0, taps[LEFT][LOWER]} + {2'd0, taps[LEFT][LEVEL]} + {2'd0, taps[LEFT][UPPER]};
    centre_total <= {2'd0, taps[CENTRE][LOWER]} + {2'd0, taps[CENTRE][LEVEL]} + {2'd0, taps[CENTRE][UPPER]};
    right_total <= {2'd0, taps[RIGHT][LOWER]} + {2'd0, taps[RIGHT][LEVEL]} + {2'd0, taps[RIGHT][UPPER]};
    lower_total <= {2'd0, taps[LEFT][LOWER]} + {2'd0, taps[CENTRE][LOWER]} + {2'd0, taps[RIGHT][LOWER]};
    upper_total <= {2'd0, taps[LEFT][UPPER]} + {2'd0, taps[CENTRE][UPPER]} + {2'd0, taps[RIGHT][UPPER]};
    totals_row <= taps_row;
    totals_column <= taps_column;
    totals_tag <= taps_tag;
    totals_number <= taps_number;
  end

  // Weight sum and first moments
  clock_gate u_peak_clock_gate (
    .clk       (clk),
    .enable    (totals_valid),
    .scan_en   (scan_en),
    .gated_clk (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    peak_sum <= {2'd0, left_total} + {2'd0, centre_total} + {2'd0, right_total};
    peak_moment_x <= $signed({1'b0, right_total}) - $signed({1'b0, left_total});
    peak_moment_y <= $signed({1'b0, upper_total}) - $signed({1'b0, lower_total});
    peak_row <= totals_row;
    peak_column <= totals_column;
    peak_tag <= totals_tag;
    peak_number <= totals_number;
  end

endmodule
