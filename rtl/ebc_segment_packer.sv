// Packs segment bytes into 64-bit words, first byte in bits 7:0, and
// counts the segment length. A full word is held until the next byte or the
// end of the segment arrives, so that only the true last word is marked.
// When the end brings bytes for two words, the second leaves a cycle later
// and the input is held for that cycle.
module ebc_segment_packer
  import crux_ebc_pkg::*;
#(
  parameter logic [1:0] PASS = PASS_SPP
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            queue_full,
  output logic            stall,
  input  logic            in_valid,
  input  logic [1:0]      in_count,
  input  logic [2:0][7:0] in_bytes,
  input  logic            in_end,
  input  logic            in_marker,
  input  logic [3:0]      in_plane,
  output logic            finishing,
  output logic            busy,
  output logic            push,
  output logic [63:0]     push_data,
  output logic            push_last,
  output logic [15:0]     push_length,
  output logic [3:0]      push_plane,
  output logic [1:0]      push_pass
);

  logic [7:0][7:0] word;
  logic [3:0]      fill;
  logic [15:0]     length;
  logic [3:0]      plane;

  // merge the new bytes behind the held ones
  logic [10:0][7:0] merged;
  logic [3:0]       total;
  logic [15:0]      length_next;

  always_comb begin
    merged = '0;
    for (int k = 0; k < 8; k++) begin
      if (4'(k) < fill) begin
        merged[k] = word[k];
      end
    end
    for (int j = 0; j < 3; j++) begin
      if (2'(j) < in_count) begin
        merged[4'(j) + fill] = in_bytes[j];
      end
    end
  end

  assign total = fill + 4'(in_count);
  assign length_next = length + 16'(in_count);

  // word pushes
  logic take;
  logic overflow;
  logic input_push;

  assign overflow = total > 4'd8;
  assign input_push = in_valid & (in_marker | in_end | overflow);
  assign stall = finishing | (queue_full & input_push);
  assign take = in_valid & ~stall;
  assign busy = finishing | (fill != 4'd0) | (length != 16'd0);

  always_comb begin
    push = 1'b0;
    push_data = merged[7:0];
    push_last = 1'b0;
    push_length = 16'd0;
    push_plane = in_plane;
    push_pass = PASS;
    if (finishing) begin
      push = ~queue_full;
      push_data = word;
      push_last = 1'b1;
      push_length = length;
      push_plane = plane;
    end else if (take && in_marker) begin
      push = 1'b1;
      push_data = '0;
      push_last = 1'b1;
      push_plane = 4'd0;
      push_pass = PASS_EMPTY_BLOCK;
    end else if (take && in_end && !overflow) begin
      push = 1'b1;
      push_last = 1'b1;
      push_length = length_next;
    end else if (take && overflow) begin
      push = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word <= '0;
      fill <= '0;
      length <= '0;
      plane <= '0;
      finishing <= 1'b0;
    end else if (finishing) begin
      if (!queue_full) begin
        word <= '0;
        fill <= '0;
        length <= '0;
        finishing <= 1'b0;
      end
    end else if (take && !in_marker) begin
      plane <= in_plane;
      if (in_end && !overflow) begin
        word <= '0;
        fill <= '0;
        length <= '0;
      end else if (overflow) begin
        word <= {40'd0, merged[10:8]};
        fill <= total - 4'd8;
        length <= length_next;
        finishing <= in_end;
      end else begin
        word <= merged[7:0];
        fill <= total;
        length <= length_next;
      end
    end
  end

endmodule
