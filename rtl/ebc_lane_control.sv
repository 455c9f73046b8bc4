// Block order of a lane. Descriptors wait in a two-entry queue, since the
// intake can hand over a second block while the lane still codes the first.
// A block starts when the previous one has fully left and every engine is
// idle, and it is done when the last segment word of each of its passes
// (plane 0) has left the lane.
module ebc_lane_control (
  input  logic       clk,
  input  logic       reset,

  // descriptors
  input  logic       block_valid,
  input  logic       block_bank,
  input  logic [3:0] block_planes,
  input  logic [1:0] block_band,

  // sweep start
  output logic       start,
  output logic       start_bank,
  output logic [3:0] start_planes,
  output logic [1:0] start_band,

  // segment words leaving the lane, index 0 SPP, 1 MRP, 2 CUP
  input  logic [2:0] engine_idle,
  input  logic [2:0] final_word,

  output logic       busy,
  output logic       block_done
);

  // Descriptor queue, head in entry 0
  logic [1:0]      queue_full;
  logic [1:0]      queue_bank;
  logic [1:0][3:0] queue_planes;
  logic [1:0][1:0] queue_band;

  // Block in progress
  logic       active;
  logic [2:0] pass_done;
  logic [2:0] pass_finished;
  logic       finished;

  assign start = ~active & queue_full[0] & (&engine_idle);
  assign start_bank = queue_bank[0];
  assign start_planes = queue_planes[0];
  assign start_band = queue_band[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_full <= 2'b00;
    end else if (start) begin
      queue_full[0] <= queue_full[1] | block_valid;
      queue_full[1] <= queue_full[1] & block_valid;
    end else if (block_valid) begin
      queue_full[0] <= 1'b1;
      queue_full[1] <= queue_full[0];
    end
  end

  // A new descriptor goes to the first free entry after the pop
  logic push_head;
  logic push_tail;

  assign push_head = block_valid & (start ? ~queue_full[1] : ~queue_full[0]);
  assign push_tail = block_valid & ~push_head;

  always_ff @(posedge clk) begin
    if (start) begin
      queue_bank[0] <= queue_bank[1];
      queue_planes[0] <= queue_planes[1];
      queue_band[0] <= queue_band[1];
    end
    if (push_head) begin
      queue_bank[0] <= block_bank;
      queue_planes[0] <= block_planes;
      queue_band[0] <= block_band;
    end
    if (push_tail) begin
      queue_bank[1] <= block_bank;
      queue_planes[1] <= block_planes;
      queue_band[1] <= block_band;
    end
  end

  // Pass completion. A block of one coded plane has no SPP or MRP, and an
  // all-zero block sends only the CUP marker word.
  logic single_plane;

  assign single_plane = queue_planes[0] <= 4'd1;
  assign pass_finished = pass_done | final_word;
  assign finished = &pass_finished;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      pass_done <= 3'b000;
      block_done <= 1'b0;
    end else begin
      block_done <= active & finished;
      if (start) begin
        active <= 1'b1;
        pass_done <= {1'b0, single_plane, single_plane};
      end else if (active & finished) begin
        active <= 1'b0;
        pass_done <= 3'b000;
      end else if (active) begin
        pass_done <= pass_finished;
      end
    end
  end

  assign busy = active | queue_full[0];

endmodule
