// One coding lane: two lane buffers used ping-pong, the plane-state file, the
// context formation and the three pass engines. The intake fills one bank
// while the lane codes the block in the other, and blocks are coded in the
// order of their descriptors.
module ebc_lane
  import crux_ebc_pkg::*;
#(
  // The lane index keeps the lane instances apart by module name in
  // the netlist, where the floorplan finds each lane.
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic             clk,
  input  logic             refinement_clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             write_valid,
  input  logic             write_bank,
  input  logic [7:0]       write_address,
  input  logic [63:0]      write_data,
  input  logic             block_valid,
  input  logic             block_bank,
  input  logic [3:0]       block_planes,
  input  logic [1:0]       block_band,
  output logic             bank_release,
  output logic [2:0]       segment_valid,
  input  logic [2:0]       segment_ready,
  output logic [2:0][63:0] segment_data,
  output logic [2:0]       segment_last,
  output logic [2:0][15:0] segment_length,
  output logic [2:0][3:0]  segment_plane,
  output logic [2:0][1:0]  segment_pass,
  output logic             busy,
  output logic             block_done
);

  // Entry registers. The bus crosses the centre of the die.
  logic        entry_write_valid;
  logic        entry_write_bank;
  logic [7:0]  entry_write_address;
  logic [63:0] entry_write_data;
  logic        entry_block_valid;
  logic        entry_block_bank;
  logic [3:0]  entry_block_planes;
  logic [1:0]  entry_block_band;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_write_valid <= 1'b0;
      entry_block_valid <= 1'b0;
    end else begin
      entry_write_valid <= write_valid;
      entry_block_valid <= block_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      entry_write_bank <= write_bank;
      entry_write_address <= write_address;
      entry_write_data <= write_data;
    end
    if (block_valid) begin
      entry_block_bank <= block_bank;
      entry_block_planes <= block_planes;
      entry_block_band <= block_band;
    end
  end

  // Block sequencing
  logic       start;
  logic       start_bank;
  logic [3:0] start_planes;
  logic [1:0] start_band;
  logic [2:0] engine_idle;
  logic [2:0] final_word;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      final_word[i] = segment_valid[i] & segment_ready[i] & segment_last[i] & (segment_plane[i] == 4'd0);
    end
  end

  ebc_lane_control u_control (
    .clk          (clk),
    .reset        (reset),
    .block_valid  (entry_block_valid),
    .block_bank   (entry_block_bank),
    .block_planes (entry_block_planes),
    .block_band   (entry_block_band),
    .start        (start),
    .start_bank   (start_bank),
    .start_planes (start_planes),
    .start_band   (start_band),
    .engine_idle  (engine_idle),
    .final_word   (final_word),
    .busy         (busy),
    .block_done   (block_done)
  );

  // Lane buffers. The intake only writes a bank that the lane has released,
  // so a write and a read never meet on one bank.
  logic [1:0]       buffer_read;
  logic [7:0]       buffer_address;
  logic [1:0][63:0] buffer_data;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_write;

    assign bank_write = entry_write_valid & (entry_write_bank == 1'(b));

    ebc_lane_buffer u_buffer (
      .clk        (clk),
      .enable     (bank_write | buffer_read[b]),
      .write      (bank_write),
      .address    (bank_write ? entry_write_address : buffer_address),
      .write_data (entry_write_data),
      .read_data  (buffer_data[b])
    );
  end

  // Plane state
  logic        state_read;
  logic [6:0]  state_read_address;
  logic [1:0][7:0] state_read_data;
  logic        state_write;
  logic [6:0]  state_write_address;
  logic [63:0] state_write_data;
  logic [63:0] state_write_mask;

  // A column takes eight bits of its half word. The other bits of the file
  // are never written and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] state_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign state_read_data[0] = state_word[7:0];
  assign state_read_data[1] = state_word[39:32];

  ebc_plane_file u_plane_file (
    .clk           (clk),
    .read_enable   (state_read),
    .read_address  (state_read_address),
    .read_data     (state_word),
    .write_enable  (state_write),
    .write_address (state_write_address),
    .write_data    (state_write_data),
    .write_mask    (state_write_mask)
  );

  // Context formation
  logic [2:0]      record_valid;
  logic [2:0]      record_ready;
  logic [2:0]      record_raw;
  logic [2:0]      record_last;
  logic [2:0][3:0] record_plane;
  logic            record_empty_block;
  logic [3:0]      spp_count;
  logic [7:0][4:0] spp_context;
  logic [7:0]      spp_decision;
  logic [3:0]      mrp_count;
  logic [3:0][4:0] mrp_context;
  logic [3:0]      mrp_decision;
  logic [3:0]      cup_count;
  logic [9:0][4:0] cup_context;
  logic [9:0]      cup_decision;

  ebc_context u_context (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (test_enable),
    .start               (start),
    .start_bank          (start_bank),
    .start_planes        (start_planes),
    .start_band          (start_band),
    .bank_release        (bank_release),
    .buffer_read         (buffer_read),
    .buffer_address      (buffer_address),
    .buffer_data         (buffer_data),
    .state_read          (state_read),
    .state_read_address  (state_read_address),
    .state_read_data     (state_read_data),
    .state_write         (state_write),
    .state_write_address (state_write_address),
    .state_write_data    (state_write_data),
    .state_write_mask    (state_write_mask),
    .record_valid        (record_valid),
    .record_ready        (record_ready),
    .record_raw          (record_raw),
    .record_last         (record_last),
    .record_plane        (record_plane),
    .record_empty_block  (record_empty_block),
    .spp_count           (spp_count),
    .spp_context         (spp_context),
    .spp_decision        (spp_decision),
    .mrp_count           (mrp_count),
    .mrp_context         (mrp_context),
    .mrp_decision        (mrp_decision),
    .cup_count           (cup_count),
    .cup_context         (cup_context),
    .cup_decision        (cup_decision)
  );

  // Pass engines
  ebc_pass_engine #(
    .SLOTS (SPP_SLOTS),
    .PASS  (PASS_SPP)
  ) u_spp_engine (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (test_enable),
    .record_valid       (record_valid[0]),
    .record_ready       (record_ready[0]),
    .record_count       (spp_count),
    .record_context     (spp_context),
    .record_decision    (spp_decision),
    .record_raw         (record_raw[0]),
    .record_last        (record_last[0]),
    .record_plane       (record_plane[0]),
    .record_empty_block (1'b0),
    .segment_valid      (segment_valid[0]),
    .segment_ready      (segment_ready[0]),
    .segment_data       (segment_data[0]),
    .segment_last       (segment_last[0]),
    .segment_length     (segment_length[0]),
    .segment_plane      (segment_plane[0]),
    .segment_pass       (segment_pass[0]),
    .idle               (engine_idle[0])
  );

  ebc_pass_engine #(
    .SLOTS (MRP_SLOTS),
    .PASS  (PASS_MRP)
  ) u_mrp_engine (
    .clk                (refinement_clk),
    .reset              (reset),
    .test_enable        (test_enable),
    .record_valid       (record_valid[1]),
    .record_ready       (record_ready[1]),
    .record_count       (mrp_count),
    .record_context     (mrp_context),
    .record_decision    (mrp_decision),
    .record_raw         (record_raw[1]),
    .record_last        (record_last[1]),
    .record_plane       (record_plane[1]),
    .record_empty_block (1'b0),
    .segment_valid      (segment_valid[1]),
    .segment_ready      (segment_ready[1]),
    .segment_data       (segment_data[1]),
    .segment_last       (segment_last[1]),
    .segment_length     (segment_length[1]),
    .segment_plane      (segment_plane[1]),
    .segment_pass       (segment_pass[1]),
    .idle               (engine_idle[1])
  );

  ebc_pass_engine #(
    .SLOTS (CUP_SLOTS),
    .PASS  (PASS_CUP)
  ) u_cup_engine (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (test_enable),
    .record_valid       (record_valid[2]),
    .record_ready       (record_ready[2]),
    .record_count       (cup_count),
    .record_context     (cup_context),
    .record_decision    (cup_decision),
    .record_raw         (record_raw[2]),
    .record_last        (record_last[2]),
    .record_plane       (record_plane[2]),
    .record_empty_block (record_empty_block),
    .segment_valid      (segment_valid[2]),
    .segment_ready      (segment_ready[2]),
    .segment_data       (segment_data[2]),
    .segment_last       (segment_last[2]),
    .segment_length     (segment_length[2]),
    .segment_plane      (segment_plane[2]),
    .segment_pass       (segment_pass[2]),
    .idle               (engine_idle[2])
  );

endmodule
