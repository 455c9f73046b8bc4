// Pass engine of one lane: codes the column records of one pass into
// codeword segments. Records wait in a four-entry queue, the serializer
// issues one operation per cycle, and the MQ coder (state read, interval
// and byte-out stages) or the raw packer turns them into bytes, which are packed
// into 64-bit words for the two-entry segment queue. The whole pipeline
// holds while the segment queue cannot take a word.
module ebc_pass_engine
  import crux_ebc_pkg::*;
#(
  parameter int         SLOTS = 8,
  parameter logic [1:0] PASS  = PASS_SPP
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_enable,
  input  logic                  record_valid,
  output logic                  record_ready,
  input  logic [3:0]            record_count,
  input  logic [SLOTS-1:0][4:0] record_context,
  input  logic [SLOTS-1:0]      record_decision,
  input  logic                  record_raw,
  input  logic                  record_last,
  input  logic [3:0]            record_plane,
  input  logic                  record_empty_block,
  output logic                  segment_valid,
  input  logic                  segment_ready,
  output logic [63:0]           segment_data,
  output logic                  segment_last,
  output logic [15:0]           segment_length,
  output logic [3:0]            segment_plane,
  output logic [1:0]            segment_pass,
  output logic                  idle
);

  // Context labels are stored as local indices: SPP 0 to 13, MRP 14 to 16
  // as 0 to 2, CUP 0 to 13 and 17, 18 as 14, 15.
  localparam int CONTEXTS = (PASS == PASS_SPP) ? 14 : ((PASS == PASS_MRP) ? 3 : 16);
  localparam int INDEX_WIDTH = (PASS == PASS_MRP) ? 2 : 4;
  localparam int RECORD_WIDTH = 11 + SLOTS + SLOTS * INDEX_WIDTH;

  // record mapping
  logic [SLOTS-1:0][INDEX_WIDTH-1:0] record_index;
  logic                              record_raw_pass;
  logic                              record_marker;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      if (PASS == PASS_MRP) begin
        record_index[i] = INDEX_WIDTH'(record_context[i] - CTX_MR_FIRST);
      end else if (record_context[i] >= CTX_RUN) begin
        record_index[i] = INDEX_WIDTH'(record_context[i] - 5'd3);
      end else begin
        record_index[i] = INDEX_WIDTH'(record_context[i]);
      end
    end
  end

  // The CUP is never raw-coded and only the CUP carries the marker, so the
  // unused paths are removed in synthesis.
  assign record_raw_pass = (PASS != PASS_CUP) & record_raw;
  assign record_marker = (PASS == PASS_CUP) & record_empty_block;

  // clock gates
  logic record_push;
  logic active;
  logic storage_clk;
  logic datapath_clk;

  assign record_push = record_valid & record_ready;

  ebc_clock_gate u_storage_gate (
    .clk         (clk),
    .enable      (record_push),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (storage_clk)
  );

  ebc_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (active),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  // record queue
  logic                    head_valid;
  logic [RECORD_WIDTH-1:0] head_data;
  logic                    pop;

  ebc_record_queue #(
    .WIDTH (RECORD_WIDTH)
  ) u_record_queue (
    .clk         (clk),
    .storage_clk (storage_clk),
    .reset       (reset),
    .push        (record_push),
    .push_data   ({record_marker, record_last, record_raw_pass, record_plane, record_count,
                   record_decision, record_index}),
    .ready       (record_ready),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_data   (head_data)
  );

  logic                              head_marker;
  logic                              head_last;
  logic                              head_raw;
  logic [3:0]                        head_plane;
  logic [3:0]                        head_count;
  logic [SLOTS-1:0]                  head_decision;
  logic [SLOTS-1:0][INDEX_WIDTH-1:0] head_index;

  assign {head_marker, head_last, head_raw, head_plane, head_count, head_decision, head_index} = head_data;

  // serializer
  logic                stall;
  logic                run;
  logic                ending;
  logic                pass_open;
  logic                op_decide;
  logic                op_flush;
  logic                op_pack;
  logic                op_finish;
  logic                op_marker;
  logic [CONTEXTS-1:0] op_context;
  logic                op_decision;
  logic [7:0]          op_bits;
  logic [3:0]          op_bit_count;
  logic [3:0]          op_plane;

  assign run = ~stall;

  ebc_serializer #(
    .SLOTS       (SLOTS),
    .CONTEXTS    (CONTEXTS),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_serializer (
    .clk              (datapath_clk),
    .reset            (reset),
    .enable           (run),
    .head_valid       (head_valid),
    .head_count       (head_count),
    .head_index       (head_index),
    .head_decision    (head_decision),
    .head_raw         (head_raw),
    .head_last        (head_last),
    .head_plane       (head_plane),
    .head_empty_block (head_marker),
    .pop              (pop),
    .ending           (ending),
    .pass_open        (pass_open),
    .op_decide        (op_decide),
    .op_flush         (op_flush),
    .op_pack          (op_pack),
    .op_finish        (op_finish),
    .op_marker        (op_marker),
    .op_context       (op_context),
    .op_decision      (op_decision),
    .op_bits          (op_bits),
    .op_bit_count     (op_bit_count),
    .op_plane         (op_plane)
  );

  // read and interval stages
  logic [15:0] coder_value;
  logic [3:0]  coder_shift;

  ebc_mq_interval #(
    .PASS     (PASS),
    .CONTEXTS (CONTEXTS)
  ) u_interval (
    .clk            (datapath_clk),
    .reset          (reset),
    .enable         (run),
    .decide         (op_decide),
    .flush          (op_flush),
    .context_select (op_context),
    .decision       (op_decision),
    .value          (coder_value),
    .shift          (coder_shift)
  );

  // side band beside the read and interval stages
  logic       read_decide;
  logic       read_flush;
  logic       read_pack;
  logic       read_finish;
  logic       read_marker;
  logic [7:0] read_bits;
  logic [3:0] read_bit_count;
  logic [3:0] read_plane;
  logic       coder_decide;
  logic       coder_flush;
  logic       coder_pack;
  logic       coder_finish;
  logic       coder_marker;
  logic [7:0] coder_bits;
  logic [3:0] coder_bit_count;
  logic [3:0] coder_plane;

  always_ff @(posedge datapath_clk) begin
    if (reset) begin
      read_decide <= 1'b0;
      read_flush <= 1'b0;
      read_pack <= 1'b0;
      read_finish <= 1'b0;
      read_marker <= 1'b0;
      read_bits <= '0;
      read_bit_count <= '0;
      read_plane <= '0;
      coder_decide <= 1'b0;
      coder_flush <= 1'b0;
      coder_pack <= 1'b0;
      coder_finish <= 1'b0;
      coder_marker <= 1'b0;
      coder_bits <= '0;
      coder_bit_count <= '0;
      coder_plane <= '0;
    end else if (run) begin
      read_decide <= op_decide;
      read_flush <= op_flush;
      read_pack <= op_pack;
      read_finish <= op_finish;
      read_marker <= op_marker;
      read_bits <= op_bits;
      read_bit_count <= op_bit_count;
      read_plane <= op_plane;
      coder_decide <= read_decide;
      coder_flush <= read_flush;
      coder_pack <= read_pack;
      coder_finish <= read_finish;
      coder_marker <= read_marker;
      coder_bits <= read_bits;
      coder_bit_count <= read_bit_count;
      coder_plane <= read_plane;
    end
  end

  // byte-out stage and raw packer
  logic [1:0]      mq_count;
  logic [2:0][7:0] mq_bytes;
  logic            mq_end;
  logic [1:0]      raw_count;
  logic [2:0][7:0] raw_bytes;
  logic            raw_end;

  ebc_mq_byte_out u_byte_out (
    .clk       (datapath_clk),
    .reset     (reset),
    .enable    (run),
    .decide    (coder_decide),
    .flush     (coder_flush),
    .value     (coder_value),
    .shift     (coder_shift),
    .out_count (mq_count),
    .out_bytes (mq_bytes),
    .out_end   (mq_end)
  );

  ebc_raw_packer u_raw_packer (
    .clk       (datapath_clk),
    .reset     (reset),
    .enable    (run),
    .pack      (coder_pack),
    .finish    (coder_finish),
    .raw_bits  (coder_bits),
    .raw_count (coder_bit_count),
    .out_count (raw_count),
    .out_bytes (raw_bytes),
    .out_end   (raw_end)
  );

  logic       byte_valid;
  logic       byte_marker;
  logic [3:0] byte_plane;

  always_ff @(posedge datapath_clk) begin
    if (reset) begin
      byte_valid <= 1'b0;
      byte_marker <= 1'b0;
      byte_plane <= '0;
    end else if (run) begin
      byte_valid <= coder_decide | coder_flush | coder_pack | coder_finish | coder_marker;
      byte_marker <= coder_marker;
      byte_plane <= coder_plane;
    end
  end

  // segment packing
  logic        queue_full;
  logic        queue_empty;
  logic        packer_finishing;
  logic        packer_busy;
  logic        push;
  logic [63:0] push_data;
  logic        push_last;
  logic [15:0] push_length;
  logic [3:0]  push_plane;
  logic [1:0]  push_pass;

  ebc_segment_packer #(
    .PASS (PASS)
  ) u_segment_packer (
    .clk         (datapath_clk),
    .reset       (reset),
    .queue_full  (queue_full),
    .stall       (stall),
    .in_valid    (byte_valid),
    .in_count    (mq_count | raw_count),
    .in_bytes    (mq_bytes | raw_bytes),
    .in_end      (mq_end | raw_end),
    .in_marker   (byte_marker),
    .in_plane    (byte_plane),
    .finishing   (packer_finishing),
    .busy        (packer_busy),
    .push        (push),
    .push_data   (push_data),
    .push_last   (push_last),
    .push_length (push_length),
    .push_plane  (push_plane),
    .push_pass   (push_pass)
  );

  ebc_segment_queue #(
    .WIDTH (87)
  ) u_segment_queue (
    .clk       (clk),
    .reset     (reset),
    .push      (push),
    .push_data ({push_pass, push_plane, push_length, push_last, push_data}),
    .full      (queue_full),
    .out_valid (segment_valid),
    .out_ready (segment_ready),
    .out_data  ({segment_pass, segment_plane, segment_length, segment_last, segment_data}),
    .empty     (queue_empty)
  );

  // activity
  logic operations;

  assign operations = op_decide | op_flush | op_pack | op_finish | op_marker
                    | read_decide | read_flush | read_pack | read_finish | read_marker
                    | coder_decide | coder_flush | coder_pack | coder_finish | coder_marker
                    | byte_valid;
  assign active = head_valid | ending | operations | packer_finishing;
  assign idle = ~active & ~pass_open & ~packer_busy & queue_empty;

endmodule
