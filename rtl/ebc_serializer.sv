// Turns column records into coder operations, one per cycle.
// An arithmetic record gives one decision per cycle from slot 0 up, a raw
// record goes to the raw packer whole, and an empty record only leaves the
// queue. The last record of a pass is followed by a termination, and the
// all-zero block record becomes the marker.
module ebc_serializer #(
  parameter int SLOTS       = 8,
  parameter int CONTEXTS    = 14,
  parameter int INDEX_WIDTH = 4
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                enable,
  input  logic                                head_valid,
  input  logic [3:0]                          head_count,
  input  logic [SLOTS-1:0][INDEX_WIDTH-1:0]   head_index,
  input  logic [SLOTS-1:0]                    head_decision,
  input  logic                                head_raw,
  input  logic                                head_last,
  input  logic [3:0]                          head_plane,
  input  logic                                head_empty_block,
  output logic                                pop,
  output logic                                ending,
  output logic                                pass_open,
  output logic                                op_decide,
  output logic                                op_flush,
  output logic                                op_pack,
  output logic                                op_finish,
  output logic                                op_marker,
  output logic [CONTEXTS-1:0]                 op_context,
  output logic                                op_decision,
  output logic [7:0]                          op_bits,
  output logic [3:0]                          op_bit_count,
  output logic [3:0]                          op_plane
);

  localparam int RAW_SLOTS = (SLOTS > 8) ? 8 : SLOTS;

  logic [3:0] slot;
  logic       ending_raw;
  logic [3:0] ending_plane;

  // selected slot
  logic [INDEX_WIDTH-1:0] index;
  logic [CONTEXTS-1:0]    select;
  logic                   final_slot;
  logic [7:0]             bits;
  logic                   decision;

  always_comb begin
    index = '0;
    decision = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot == 4'(i)) begin
        index = head_index[i];
        decision = head_decision[i];
      end
    end
  end

  assign final_slot = slot == (head_count - 4'd1);

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      select[i] = index == INDEX_WIDTH'(i);
    end
  end

  always_comb begin
    bits = '0;
    for (int i = 0; i < RAW_SLOTS; i++) begin
      bits[7 - i] = head_decision[i] & (4'(i) < head_count);
    end
  end

  // next operation
  logic decide_next;
  logic flush_next;
  logic pack_next;
  logic finish_next;
  logic marker_next;
  logic start_ending;
  logic advance;

  always_comb begin
    decide_next = 1'b0;
    flush_next = 1'b0;
    pack_next = 1'b0;
    finish_next = 1'b0;
    marker_next = 1'b0;
    start_ending = 1'b0;
    advance = 1'b0;
    pop = 1'b0;
    if (ending) begin
      flush_next = ~ending_raw;
      finish_next = ending_raw;
    end else if (head_valid && head_empty_block) begin
      marker_next = 1'b1;
      pop = 1'b1;
    end else if (head_valid && head_raw) begin
      pop = 1'b1;
      pack_next = head_count != 4'd0;
      finish_next = head_last & (head_count == 4'd0);
      start_ending = head_last & (head_count != 4'd0);
    end else if (head_valid && head_count == 4'd0) begin
      pop = 1'b1;
      flush_next = head_last;
    end else if (head_valid) begin
      decide_next = 1'b1;
      pop = final_slot;
      advance = ~final_slot;
      start_ending = head_last & final_slot;
    end
    pop = pop & enable;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= '0;
      ending <= 1'b0;
      ending_raw <= 1'b0;
      ending_plane <= '0;
      pass_open <= 1'b0;
    end else if (enable) begin
      if (pop) begin
        pass_open <= ~head_last;
      end
      if (advance) begin
        slot <= slot + 4'd1;
      end else if (decide_next) begin
        slot <= '0;
      end
      if (start_ending) begin
        ending <= 1'b1;
        ending_raw <= head_raw;
        ending_plane <= head_plane;
      end else begin
        ending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      op_decide <= 1'b0;
      op_flush <= 1'b0;
      op_pack <= 1'b0;
      op_finish <= 1'b0;
      op_marker <= 1'b0;
      op_context <= '0;
      op_decision <= 1'b0;
      op_bits <= '0;
      op_bit_count <= '0;
      op_plane <= '0;
    end else if (enable) begin
      op_decide <= decide_next;
      op_flush <= flush_next;
      op_pack <= pack_next;
      op_finish <= finish_next;
      op_marker <= marker_next;
      op_context <= select;
      op_decision <= decision;
      op_bits <= bits;
      op_bit_count <= head_count;
      op_plane <= ending ? ending_plane : head_plane;
    end
  end

endmodule
