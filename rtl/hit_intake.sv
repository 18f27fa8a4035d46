// Hit intake and issue sequencer

module hit_intake (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             hit_valid,
  input  logic [46:0]      hit_data,
  output logic             hit_ready,

  input  logic             run,
  input  logic [3:0][15:0] window_offset,
  input  logic [3:0][3:0]  window_shift,

  output logic             update_valid,
  output logic [1:0]       update_layer,
  output logic             update_row_bit,
  output logic [4:0]       update_column,
  output logic [15:0]      update_u,
  output logic [15:0]      update_z,

  output logic             bank_valid,
  output logic [7:0]       bank_address,
  output logic             bank_first_touch,

  output logic             scan_start,
  output logic [1:0]       scan_slot,
  output logic [11:0]      scan_tag,
  output logic [31:0]      scan_columns,
  input  logic             scan_ready,
  input  logic             scan_last_read,
  input  logic             scan_done,

  output logic [5:0]       fifo_level,
  output logic [3:0]       slots_busy,
  output logic             hit_taken,
  output logic             hit_stalled,
  output logic             busy
);

  localparam int FIFO_DEPTH = 32;
  localparam int BANK_DELAY = 8;

  // Hold the scan this long after an event's last update, so that the update is
  // written before the scan's first read, two cycles after scan_start. Nine
  // cycles are the least that the bank allows since its sum goes straight to
  // port A; the tenth stays from the earlier write register.
  localparam logic [3:0] DRAIN_CYCLES = 4'd10;

  typedef struct packed {
    logic [4:0]  base;
    logic        last;
    logic [11:0] tag;
    logic [1:0]  layer;
    logic [15:0] z;
    logic [15:0] u;
  } hit_t;

  typedef enum logic [1:0] {
    ISSUE,
    DRAIN,
    SCAN
  } state_t;

  logic        offset_clk;
  logic        window_clk;
  logic        hit_clk;
  logic        tag_clk;
  logic        scan_clk;

  logic        input_valid;
  logic [46:0] input_data;
  logic [1:0]  input_layer;
  logic        offset_valid;
  logic [46:0] offset_data;
  logic [16:0] offset_difference;
  logic [3:0]  offset_shift;
  logic [15:0] window_shifted;
  logic [4:0]  window_base;
  logic        window_valid;
  hit_t        window_hit;

  hit_t [FIFO_DEPTH-1:0] fifo_entry;
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [5:0]  fifo_count;
  logic        fifo_push;
  logic        fifo_pop;
  logic [5:0]  occupancy;
  logic        ready_next;

  state_t      state;
  logic [3:0]  drain_count;
  logic [1:0]  slot;
  logic [1:0]  scanning_slot;
  logic [3:0]  pending;
  logic [11:0] event_tag;
  logic        hit_loaded;
  hit_t        current_hit;
  logic [2:0]  step;
  logic        issuing;
  logic        hit_finishing;
  logic        event_finishing;
  logic        load_hit;
  logic        start_scan;

  logic [4:0]  issue_column;
  logic        issue_row_bit;
  logic [5:0]  touch_index;
  logic [3:0][63:0] touched;
  logic [3:0][63:0] touched_next;
  logic [31:0] slot_columns;
  logic        update_first_touch;
  logic [1:0]  update_slot;

  logic [BANK_DELAY-1:0]      delay_valid;
  logic [BANK_DELAY-1:0][7:0] delay_address;
  logic [BANK_DELAY-1:0]      delay_first_touch;

  // Input register (F0)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= hit_valid & hit_ready;

  always_ff @(posedge clk)
    input_data <= hit_data;

  // Offset from the layer's window (W)
  assign input_layer = input_data[33:32];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      offset_valid <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      offset_valid <= input_valid;
      window_valid <= offset_valid;
    end

  clock_gate u_offset_clock_gate (
    .clk       (clk),
    .enable    (input_valid),
    .scan_en   (scan_en),
    .gated_clk (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    offset_data <= input_data;
    offset_difference <= {1'b0, input_data[15:0]} - {1'b0, window_offset[input_layer]};
    offset_shift <= window_shift[input_layer];
  end

  // Base column clamped to 0 to 28
  assign window_shifted = offset_difference[15:0] >> offset_shift;

  always_comb
    if (offset_difference[16])
      window_base = 5'd0;
    else if (window_shifted > 16'd28)
      window_base = 5'd28;
    else
      window_base = window_shifted[4:0];

  clock_gate u_window_clock_gate (
    .clk       (clk),
    .enable    (offset_valid),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_hit.u <= offset_data[15:0];
    window_hit.z <= offset_data[31:16];
    window_hit.layer <= offset_data[33:32];
    window_hit.tag <= offset_data[45:34];
    window_hit.last <= offset_data[46];
    window_hit.base <= window_base;
  end

  // Hit FIFO (F1), one clock gate an entry
  assign fifo_push = window_valid;
  assign fifo_pop = load_hit;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic entry_clk;
    hit_t entry;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (fifo_push && write_pointer == 5'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= window_hit;

    assign fifo_entry[i] = entry;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push)
        write_pointer <= write_pointer + 5'd1;
      if (fifo_pop)
        read_pointer <= read_pointer + 5'd1;
      fifo_count <= fifo_count + {5'd0, fifo_push} - {5'd0, fifo_pop};
    end

  assign fifo_level = fifo_count;

  // Ready and stall flags.
  // Hits ahead of the FIFO count against it, and one more hit may arrive in
  // the cycle that ready falls.
  assign occupancy = fifo_count + {5'd0, input_valid} + {5'd0, offset_valid} + {5'd0, window_valid};
  assign ready_next = run && (occupancy < 6'd31 || (occupancy == 6'd31 && !(hit_valid && hit_ready)));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      hit_ready <= 1'b0;
      hit_stalled <= 1'b0;
    end else begin
      hit_ready <= ready_next;
      hit_stalled <= hit_valid & ~hit_ready;
    end

  assign hit_taken = input_valid;

  // Issue sequencer (S)
  assign issuing = state == ISSUE && hit_loaded;
  assign hit_finishing = issuing && step == 3'd7;
  assign event_finishing = hit_finishing && current_hit.last;
  assign load_hit = fifo_count != '0 && (!hit_loaded || hit_finishing);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      hit_loaded <= 1'b0;
      step <= '0;
    end else begin
      if (load_hit)
        hit_loaded <= 1'b1;
      else if (hit_finishing)
        hit_loaded <= 1'b0;
      if (issuing)
        step <= step + 3'd1;
    end

  clock_gate u_hit_clock_gate (
    .clk       (clk),
    .enable    (load_hit),
    .scan_en   (scan_en),
    .gated_clk (hit_clk)
  );

  always_ff @(posedge hit_clk)
    current_hit <= fifo_entry[read_pointer];

  // Touched array and first-touch flag
  assign issue_column = current_hit.base + {3'd0, step[2:1]};
  assign issue_row_bit = step[0];
  assign touch_index = {issue_column, issue_row_bit};

  always_comb begin
    touched_next = touched;
    if (scan_done)
      touched_next[scanning_slot] = '0;
    if (issuing)
      touched_next[slot][touch_index] = 1'b1;
  end

  // Touched bits, one clock gate a slot.
  // The gates stay open while the reset is asserted, as in the register file.
  for (genvar s = 0; s < 4; s++) begin : g_slots
    logic        slot_clk;
    logic [63:0] marks;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    ((issuing && slot == 2'(s)) || (scan_done && scanning_slot == 2'(s)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n)
      if (!rst_n)
        marks <= '0;
      else
        marks <= touched_next[s];

    assign touched[s] = marks;
    assign slots_busy[s] = |marks;
  end

  for (genvar c = 0; c < 32; c++) begin : g_columns
    assign slot_columns[c] = touched[slot][2*c] | touched[slot][2*c+1];
  end

  // Broadcast register (T1)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      update_valid <= 1'b0;
    else
      update_valid <= issuing;

  always_ff @(posedge clk) begin
    update_layer <= current_hit.layer;
    update_row_bit <= issue_row_bit;
    update_column <= issue_column;
    update_u <= current_hit.u;
    update_z <= current_hit.z;
    update_slot <= slot;
    update_first_touch <= ~touched[slot][touch_index];
  end

  // Bank request.
  // It trails the broadcast by eight cycles, so that the bank's read data and
  // the lanes' votes reach the adder together.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      delay_valid <= '0;
    else
      delay_valid <= {delay_valid[BANK_DELAY-2:0], update_valid};

  always_ff @(posedge clk) begin
    delay_address <= {delay_address[BANK_DELAY-2:0], {update_slot, update_row_bit, update_column}};
    delay_first_touch <= {delay_first_touch[BANK_DELAY-2:0], update_first_touch};
  end

  assign bank_valid = delay_valid[BANK_DELAY-1];
  assign bank_address = delay_address[BANK_DELAY-1];
  assign bank_first_touch = delay_first_touch[BANK_DELAY-1];

  // Event and scan scheduling.
  // Issue holds from an event's last update until the scan's last read, so a
  // scan never shares port B with updates.
  assign start_scan = state == DRAIN && drain_count == '0 && scan_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= ISSUE;
      drain_count <= '0;
      slot <= '0;
      scanning_slot <= '0;
      pending <= '0;
      scan_start <= 1'b0;
    end else begin
      scan_start <= start_scan;
      if (scan_done)
        pending[scanning_slot] <= 1'b0;
      unique case (state)
        ISSUE:
          if (event_finishing) begin
            state <= DRAIN;
            drain_count <= DRAIN_CYCLES;
            pending[slot] <= 1'b1;
          end
        DRAIN:
          if (drain_count != '0) begin
            drain_count <= drain_count - 4'd1;
          end else if (scan_ready) begin
            state <= SCAN;
            scanning_slot <= slot;
          end
        SCAN:
          if (scan_last_read) begin
            state <= ISSUE;
            slot <= slot + 2'd1;
          end
      endcase
    end

  clock_gate u_tag_clock_gate (
    .clk       (clk),
    .enable    (event_finishing),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk)
    event_tag <= current_hit.tag;

  clock_gate u_scan_clock_gate (
    .clk       (clk),
    .enable    (start_scan),
    .scan_en   (scan_en),
    .gated_clk (scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    scan_slot <= slot;
    scan_tag <= event_tag;
    scan_columns <= slot_columns;
  end

  assign busy = input_valid | offset_valid | window_valid | (fifo_count != '0) | hit_loaded | (state != ISSUE) | update_valid | (|delay_valid);

  // Issue never enters a slot whose scan is pending
  assert property (@(posedge clk) disable iff (!rst_n) !issuing || !pending[slot]);

  // The FIFO never overflows
  assert property (@(posedge clk) disable iff (!rst_n) !fifo_push || fifo_pop || fifo_count != 6'd32);

endmodule
