// Context formation of one lane. It sweeps the block one stripe column per
// cycle for every coded plane, with the SPP on one column and the MRP and CUP
// on the column to its left, and sends one column record per pass and column
// to the pass engines. The pipeline is issue, macro output, output register
// and column step, labels, packing, and it advances only when all three
// record queues have room.
module ebc_context
  import crux_ebc_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,

  // block start, from the lane control
  input  logic                 start,
  input  logic                 start_bank,
  input  logic [3:0]           start_planes,
  input  logic [1:0]           start_band,
  output logic                 bank_release,

  // lane buffers
  output logic [1:0]           buffer_read,
  output logic [7:0]           buffer_address,
  input  logic [1:0][63:0]     buffer_data,

  // plane state
  output logic                 state_read,
  output logic [6:0]           state_read_address,
  input  logic [1:0][7:0]      state_read_data,
  output logic                 state_write,
  output logic [6:0]           state_write_address,
  output logic [63:0]          state_write_data,
  output logic [63:0]          state_write_mask,

  // column records, index 0 SPP, 1 MRP, 2 CUP
  output logic [2:0]           record_valid,
  input  logic [2:0]           record_ready,
  output logic [2:0]           record_raw,
  output logic [2:0]           record_last,
  output logic [2:0][3:0]      record_plane,
  output logic                 record_empty_block,
  output logic [3:0]           spp_count,
  output logic [7:0][4:0]      spp_context,
  output logic [7:0]           spp_decision,
  output logic [3:0]           mrp_count,
  output logic [3:0][4:0]      mrp_context,
  output logic [3:0]           mrp_decision,
  output logic [3:0]           cup_count,
  output logic [9:0][4:0]      cup_context,
  output logic [9:0]           cup_decision
);

  typedef struct packed {
    logic       valid;
    logic [7:0] column;
    logic [3:0] plane;
    logic       first;
    logic       raw;
    logic       block_end;
    logic       marker;
  } slot_t;

  typedef struct packed {
    logic significant;
    logic gained;
    logic sign;
  } line_t;

  // Pipeline advance
  logic sweeping;
  logic advance;
  logic pipe_clk;

  assign advance = sweeping & (&record_ready);

  ebc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (pipe_clk)
  );

  // Sweep position
  logic       issue_valid;
  logic       issue_bank;
  logic [7:0] issue_column;
  logic [3:0] issue_plane;
  logic [3:0] issue_depth;
  logic       issue_marker;
  logic       issue_end;
  logic       issue_first;
  logic [1:0] band;
  slot_t      issue_slot;

  assign issue_end = issue_marker | ((issue_plane == 4'd0) & (issue_column == 8'd255));
  assign issue_first = issue_depth == 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else if (start) begin
      issue_valid <= 1'b1;
    end else if (advance & issue_end) begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      issue_bank <= start_bank;
      issue_column <= 8'd0;
      issue_plane <= (start_planes == 4'd0) ? 4'd0 : start_planes - 4'd1;
      issue_depth <= 4'd0;
      issue_marker <= start_planes == 4'd0;
      band <= start_band;
    end else if (advance & issue_valid) begin
      issue_column <= issue_column + 8'd1;
      if (issue_column == 8'd255) begin
        issue_plane <= issue_plane - 4'd1;
        issue_depth <= issue_depth + 4'd1;
      end
    end
  end

  assign issue_slot.valid = issue_valid;
  assign issue_slot.column = issue_column;
  assign issue_slot.plane = issue_plane;
  assign issue_slot.first = issue_first;
  assign issue_slot.raw = issue_depth >= 4'd4;
  assign issue_slot.block_end = issue_end;
  assign issue_slot.marker = issue_marker;

  // Sweep end
  logic cup_valid;
  logic cup_block_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping <= 1'b0;
    end else if (start) begin
      sweeping <= 1'b1;
    end else if (advance & cup_valid & cup_block_end) begin
      sweeping <= 1'b0;
    end
  end

  // Lane buffer read
  logic issue_read;

  assign issue_read = advance & issue_valid & ~issue_marker;
  assign buffer_read[0] = issue_read & ~issue_bank;
  assign buffer_read[1] = issue_read & issue_bank;
  assign buffer_address = issue_column;

  // The plane state of columns j+1 and j+2 is read while the buffer reads
  // column j, so that it sits in the output register when the step is on
  // column j. Nothing is read for the first coded plane.
  assign state_read = advance & issue_valid & issue_column[0] & ~issue_end & ~(issue_first & (issue_column != 8'd255));
  assign state_read_address = issue_column[7:1] + 7'd1;

  // Macro output stage
  slot_t m_slot;
  logic  m_bank;

  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      m_slot <= '0;
    end else begin
      m_slot <= issue_slot;
    end
  end

  always_ff @(posedge pipe_clk) begin
    m_bank <= issue_bank;
  end

  // Output registers
  logic [1:0][63:0] word;
  logic [1:0][7:0]  state_word;

  always_ff @(posedge pipe_clk) begin
    if (m_slot.valid & ~m_slot.marker & ~m_bank) begin
      word[0] <= buffer_data[0];
    end
    if (m_slot.valid & ~m_slot.marker & m_bank) begin
      word[1] <= buffer_data[1];
    end
    if (m_slot.column[0]) begin
      state_word <= state_read_data;
    end
  end

  // Step stage: the column the SPP steps through
  slot_t      a_slot;
  logic       a_bank;
  logic [3:0] a_prior;
  logic [3:0] a_refined;
  logic [7:0] a_state;

  // Plane state of the column entering the step, ignored in the first coded plane
  assign a_state = m_slot.column[0] ? state_word[1] : state_word[0];

  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      a_slot <= '0;
    end else begin
      a_slot <= m_slot;
    end
  end

  always_ff @(posedge pipe_clk) begin
    a_bank <= m_bank;
    if (m_slot.first) begin
      a_prior <= 4'd0;
      a_refined <= 4'd0;
    end else begin
      a_prior <= a_state[3:0];
      a_refined <= a_state[7:4];
    end
  end

  logic [63:0] a_word;
  logic [3:0]  a_bits;
  logic [3:0]  a_signs;

  assign a_word = a_bank ? word[1] : word[0];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      a_bits[r] = a_word[16 * r + {28'd0, a_slot.plane}];
      a_signs[r] = a_word[16 * r + 15];
    end
  end

  // Columns behind the step: B after its SPP, C and D after their CUP
  slot_t      b_slot;
  logic [3:0] b_prior;
  logic [3:0] b_refined;
  logic [3:0] b_significant;
  logic [3:0] b_visited;
  logic [3:0] b_bits;
  logic [3:0] b_signs;
  slot_t      c_slot;
  logic [3:0] c_prior;
  logic [3:0] c_refined;
  logic [3:0] c_significant;
  logic [3:0] c_visited;
  logic [3:0] c_gained;
  logic [3:0] c_bits;
  logic [3:0] c_signs;
  logic       d_valid;
  logic       d_marker;
  logic [7:0] d_position;
  logic [3:0] d_prior;
  logic [3:0] d_refined;
  logic [3:0] d_significant;
  logic [3:0] d_gained;
  logic [3:0] d_signs;
  line_t [31:0] line;

  // Edges of the block
  logic a_left;
  logic a_right;
  logic a_top;

  assign a_left = a_slot.column[4:0] != 5'd0;
  assign a_right = a_slot.column[4:0] != 5'd31;
  assign a_top = a_slot.column[7:5] != 3'd0;

  // Right neighbour before this plane, from the plane state
  logic [3:0] a_next;

  assign a_next = a_slot.column[0] ? state_word[0][3:0] : state_word[1][3:0];

  logic [3:0] step_left;
  logic [3:0] step_right;
  logic [2:0] step_top;
  logic [3:0] step_significant;
  logic [3:0] step_visited;

  // Significance that the stripe above gained in this plane's CUP is left
  // out, because in the serial order every SPP of a plane comes before its
  // CUP. The MRP masks it the same way.
  assign step_left = a_left ? b_significant : 4'd0;
  assign step_right = (a_right & ~a_slot.first) ? a_next : 4'd0;
  assign step_top[0] = a_top & a_left & line[29].significant & ~line[29].gained;
  assign step_top[1] = a_top & line[28].significant & ~line[28].gained;
  assign step_top[2] = a_top & a_right & line[27].significant & ~line[27].gained;

  ebc_column_step u_step (
    .enable      (~a_slot.first & ~a_slot.marker),
    .prior       (a_prior),
    .bits        (a_bits),
    .left        (step_left),
    .right       (step_right),
    .top         (step_top),
    .significant (step_significant),
    .visited     (step_visited)
  );

  // The CUP outcome of a column needs no neighbour, so it is formed one
  // column behind the SPP on the way into the next register.
  logic [3:0] cup_gained;

  assign cup_gained = ~b_significant & ~b_visited & b_bits;

  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      b_slot <= '0;
      c_slot <= '0;
      d_valid <= 1'b0;
    end else begin
      b_slot <= a_slot;
      c_slot <= b_slot;
      d_valid <= c_slot.valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    b_prior <= a_prior;
    b_refined <= a_refined;
    b_significant <= step_significant;
    b_visited <= step_visited;
    b_bits <= a_bits;
    b_signs <= a_signs;

    c_prior <= b_prior;
    c_refined <= b_refined;
    c_significant <= b_significant | cup_gained;
    c_visited <= b_visited;
    c_gained <= cup_gained;
    c_bits <= b_bits;
    c_signs <= b_signs;

    d_marker <= c_slot.marker;
    d_position <= c_slot.column;
    d_prior <= c_prior;
    d_refined <= c_refined;
    d_significant <= c_significant;
    d_gained <= c_gained;
    d_signs <= c_signs;
  end

  // Bottom row of the stripe above. Column k of a stripe reaches entry 28
  // when the step is on column k of the next stripe.
  always_ff @(posedge pipe_clk) begin
    line[0].significant <= d_significant[3];
    line[0].gained <= d_gained[3];
    line[0].sign <= d_signs[3];
    for (int i = 1; i < 32; i++) begin
      line[i] <= line[i - 1];
    end
  end

  // Plane state write, five columns behind the read
  logic [31:0] state_column;

  assign state_write = advance & d_valid & ~d_marker;
  assign state_write_address = d_position[7:1];
  assign state_column = {24'd0, d_refined | d_prior, d_significant};
  assign state_write_data = {state_column, state_column};
  assign state_write_mask = d_position[0] ? {32'h0000_00FF, 32'd0} : {32'd0, 32'h0000_00FF};

  // SPP labels, on column j
  logic       b_left;
  logic       b_right;
  logic       b_top;
  logic [7:0]      spp_entry_valid;
  logic [7:0][4:0] spp_entry_context;
  logic [7:0]      spp_entry_decision;
  logic [2:0]      spp_top;

  assign b_left = b_slot.column[4:0] != 5'd0;
  assign b_right = b_slot.column[4:0] != 5'd31;
  assign b_top = b_slot.column[7:5] != 3'd0;

  assign spp_top[0] = b_top & b_left & line[30].significant & ~line[30].gained;
  assign spp_top[1] = b_top & line[29].significant & ~line[29].gained;
  assign spp_top[2] = b_top & b_right & line[28].significant & ~line[28].gained;

  ebc_context_spp u_spp (
    .band              (band),
    .raw               (b_slot.raw),
    .prior             (b_prior),
    .significant       (b_significant),
    .visited           (b_visited),
    .bits              (b_bits),
    .signs             (b_signs),
    .left_significant  (b_left ? (c_significant & ~c_gained) : 4'd0),
    .left_signs        (c_signs),
    .right_significant (b_right ? a_prior : 4'd0),
    .right_signs       (a_signs),
    .top_significant   (spp_top),
    .top_sign          (line[29].sign),
    .entry_valid       (spp_entry_valid),
    .entry_context     (spp_entry_context),
    .entry_decision    (spp_entry_decision)
  );

  // MRP and CUP labels, on column j-1
  logic c_left;
  logic c_right;
  logic c_top;
  logic [2:0]       mrp_top;
  logic [2:0]       cup_top;
  logic [3:0]       mrp_entry_valid;
  logic [3:0][4:0]  mrp_entry_context;
  logic [3:0]       mrp_entry_decision;
  logic [10:0]      cup_entry_valid;
  logic [10:0][4:0] cup_entry_context;
  logic [10:0]      cup_entry_decision;

  assign c_left = c_slot.column[4:0] != 5'd0;
  assign c_right = c_slot.column[4:0] != 5'd31;
  assign c_top = c_slot.column[7:5] != 3'd0;

  assign cup_top[0] = c_top & c_left & line[31].significant;
  assign cup_top[1] = c_top & line[30].significant;
  assign cup_top[2] = c_top & c_right & line[29].significant;
  assign mrp_top[0] = cup_top[0] & ~line[31].gained;
  assign mrp_top[1] = cup_top[1] & ~line[30].gained;
  assign mrp_top[2] = cup_top[2] & ~line[29].gained;

  ebc_context_mrp u_mrp (
    .prior             (c_prior),
    .refined           (c_refined),
    .bits              (c_bits),
    .significant       (c_significant & ~c_gained),
    .left_significant  (c_left ? (d_significant & ~d_gained) : 4'd0),
    .right_significant (c_right ? b_significant : 4'd0),
    .top_significant   (mrp_top),
    .entry_valid       (mrp_entry_valid),
    .entry_context     (mrp_entry_context),
    .entry_decision    (mrp_entry_decision)
  );

  ebc_context_cup u_cup (
    .band              (band),
    .marker            (c_slot.marker),
    .earlier           (c_significant & ~c_gained),
    .significant       (c_significant),
    .visited           (c_visited),
    .gained            (c_gained),
    .bits              (c_bits),
    .signs             (c_signs),
    .left_significant  (c_left ? d_significant : 4'd0),
    .left_signs        (d_signs),
    .right_significant (c_right ? b_significant : 4'd0),
    .right_signs       (b_signs),
    .top_significant   (cup_top),
    .top_sign          (line[30].sign),
    .entry_valid       (cup_entry_valid),
    .entry_context     (cup_entry_context),
    .entry_decision    (cup_entry_decision)
  );

  // Label registers
  logic [2:0]       label_valid;
  logic [2:0]       label_raw;
  logic [2:0]       label_last;
  logic [2:0][3:0]  label_plane;
  logic             label_marker;
  logic             label_block_end;
  logic [7:0]       spp_label_valid;
  logic [7:0][4:0]  spp_label_context;
  logic [7:0]       spp_label_decision;
  logic [3:0]       mrp_label_valid;
  logic [3:0][4:0]  mrp_label_context;
  logic [3:0]       mrp_label_decision;
  logic [10:0]      cup_label_valid;
  logic [10:0][4:0] cup_label_context;
  logic [10:0]      cup_label_decision;

  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      label_valid <= 3'd0;
    end else begin
      label_valid[0] <= b_slot.valid & ~b_slot.first & ~b_slot.marker;
      label_valid[1] <= c_slot.valid & ~c_slot.first & ~c_slot.marker;
      label_valid[2] <= c_slot.valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    label_raw[0] <= b_slot.raw;
    label_raw[1] <= c_slot.raw;
    label_raw[2] <= 1'b0;
    label_last[0] <= b_slot.column == 8'd255;
    label_last[1] <= c_slot.column == 8'd255;
    label_last[2] <= (c_slot.column == 8'd255) | c_slot.marker;
    label_plane[0] <= b_slot.plane;
    label_plane[1] <= c_slot.plane;
    label_plane[2] <= c_slot.plane;
    label_marker <= c_slot.marker;
    label_block_end <= c_slot.block_end;
    spp_label_valid <= spp_entry_valid;
    spp_label_context <= spp_entry_context;
    spp_label_decision <= spp_entry_decision;
    mrp_label_valid <= mrp_entry_valid;
    mrp_label_context <= mrp_entry_context;
    mrp_label_decision <= mrp_entry_decision;
    cup_label_valid <= cup_entry_valid;
    cup_label_context <= cup_entry_context;
    cup_label_decision <= cup_entry_decision;
  end

  // Packing
  logic [3:0]      spp_pack_count;
  logic [7:0][4:0] spp_pack_context;
  logic [7:0]      spp_pack_decision;
  logic [3:0]      mrp_pack_count;
  logic [3:0][4:0] mrp_pack_context;
  logic [3:0]      mrp_pack_decision;
  logic [3:0]      cup_pack_count;
  logic [9:0][4:0] cup_pack_context;
  logic [9:0]      cup_pack_decision;

  ebc_context_pack #(
    .ENTRIES (8),
    .SLOTS   (SPP_SLOTS)
  ) u_spp_pack (
    .entry_valid    (spp_label_valid),
    .entry_context  (spp_label_context),
    .entry_decision (spp_label_decision),
    .count          (spp_pack_count),
    .slot_context   (spp_pack_context),
    .slot_decision  (spp_pack_decision)
  );

  ebc_context_pack #(
    .ENTRIES (4),
    .SLOTS   (MRP_SLOTS)
  ) u_mrp_pack (
    .entry_valid    (mrp_label_valid),
    .entry_context  (mrp_label_context),
    .entry_decision (mrp_label_decision),
    .count          (mrp_pack_count),
    .slot_context   (mrp_pack_context),
    .slot_decision  (mrp_pack_decision)
  );

  ebc_context_pack #(
    .ENTRIES (11),
    .SLOTS   (CUP_SLOTS)
  ) u_cup_pack (
    .entry_valid    (cup_label_valid),
    .entry_context  (cup_label_context),
    .entry_decision (cup_label_decision),
    .count          (cup_pack_count),
    .slot_context   (cup_pack_context),
    .slot_decision  (cup_pack_decision)
  );

  // Record registers
  logic [2:0] pack_valid;

  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      pack_valid <= 3'd0;
    end else begin
      pack_valid <= label_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    record_raw <= label_raw;
    record_last <= label_last;
    record_plane <= label_plane;
    record_empty_block <= label_marker;
    cup_block_end <= label_block_end;
    spp_count <= spp_pack_count;
    spp_context <= spp_pack_context;
    spp_decision <= spp_pack_decision;
    mrp_count <= mrp_pack_count;
    mrp_context <= mrp_pack_context;
    mrp_decision <= mrp_pack_decision;
    cup_count <= cup_pack_count;
    cup_context <= cup_pack_context;
    cup_decision <= cup_pack_decision;
  end

  assign record_valid = advance ? pack_valid : 3'd0;
  assign cup_valid = pack_valid[2];

  // The last buffer word of the block is in the output register once its
  // slot leaves the macro stage, so the bank can go back to the intake.
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_release <= 1'b0;
    end else begin
      bank_release <= advance & m_slot.valid & m_slot.block_end;
    end
  end

endmodule
