// Checkers bound into the RTL of crux_ebc, for the unit and probe builds of the benches
`timescale 1ns / 1ps

// Counters of the checkers bound into the RTL. A netlist has none of the
// modules that they bind to, so their counts stay at 0 there.
package crux_ebc_probe_pkg;
  int byte_out_checks = 0;
  int two_byte_decisions = 0;
  int lane_probes = 0;
  int held_termination_cycles[4];
endpackage

// Byte-outs of one MQ decision
// A decision gives at most two byte-outs (ISO/IEC 15444-1, C.2), because the
// byte after 0xFF is at most 0x8F. A flush sends the pending byte and its own
// two and may give three, so flush cycles are left out. The count is read one
// clock after an enabled cycle, since the stage holds it while disabled.
module ebc_byte_out_check (
  input logic       clk,
  input logic       reset,
  input logic       enable,
  input logic [1:0] out_count,
  input logic       out_end
);

  int   limit = 2;
  logic fresh = 1'b0;

  initial begin
    void'($value$plusargs("byte_out_limit=%d", limit));
    crux_ebc_probe_pkg::byte_out_checks++;
  end

  always @(posedge clk) begin
    if (fresh && !reset && !out_end) begin
      if (int'(out_count) > limit) begin
        $display("BENCH FAIL: %m: %0d bytes out of one decision, at most %0d allowed, %0t", out_count, limit, $time);
        $error("%0d bytes out of one decision", out_count);
      end
      if (out_count == 2'd2) begin
        crux_ebc_probe_pkg::two_byte_decisions++;
      end
    end
    fresh <= enable && !reset;
  end

endmodule

bind ebc_mq_byte_out ebc_byte_out_check u_byte_out_check (
  .clk       (clk),
  .reset     (reset),
  .enable    (enable),
  .out_count (out_count),
  .out_end   (out_end)
);

// Held raw termination in the MRP engine of a lane
// Counts the cycles in which a word of the raw MRP pass of plane 3 waits for
// a full segment queue, with the termination of that pass behind it in the
// engine and plane 2 records at the head of the record queue.
module ebc_held_termination_probe #(
  parameter int LANE = 0
) (
  input logic       clk,
  input logic       reset,
  input logic       queue_full,
  input logic       word_push,
  input logic [3:0] word_plane,
  input logic       termination_raw,
  input logic       termination_behind,
  input logic       record_valid,
  input logic [3:0] record_plane
);

  localparam logic [3:0] PLANE = 4'd3;

  initial begin
    crux_ebc_probe_pkg::lane_probes++;
  end

  always @(posedge clk) begin
    if (!reset && queue_full && word_push && word_plane == PLANE && termination_raw && termination_behind
        && record_valid && record_plane == PLANE - 4'd1) begin
      crux_ebc_probe_pkg::held_termination_cycles[LANE]++;
    end
  end

endmodule

bind ebc_lane ebc_held_termination_probe #(.LANE (LANE)) u_held_termination_probe (
  .clk                (refinement_clk),
  .reset              (reset),
  .queue_full         (u_mrp_engine.queue_full),
  .word_push          (u_mrp_engine.u_segment_packer.input_push),
  .word_plane         (u_mrp_engine.byte_plane),
  .termination_raw    (u_mrp_engine.u_serializer.ending_raw),
  .termination_behind (u_mrp_engine.ending | u_mrp_engine.op_finish | u_mrp_engine.read_finish
                       | u_mrp_engine.coder_finish),
  .record_valid       (u_mrp_engine.head_valid),
  .record_plane       (u_mrp_engine.head_plane)
);
