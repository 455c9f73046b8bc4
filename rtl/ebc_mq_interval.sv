// MQ coder context states and interval register A, ISO/IEC 15444-1, C.2.
// A read stage looks up the state of the next decision's context and its
// Qe table entry. The interval stage then updates A and writes the state
// back, and forwards the new state to a decision in the same context right
// behind it, so back-to-back decisions in one context cost no cycle. The
// interval stage passes the value to add to C and the renormalization shift
// on to the byte-out stage. A flush passes A instead and returns A and every
// context to its initial state.
module ebc_mq_interval
  import crux_ebc_pkg::*;
#(
  parameter logic [1:0] PASS     = PASS_SPP,
  parameter int         CONTEXTS = 14
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                enable,
  input  logic                decide,
  input  logic                flush,
  input  logic [CONTEXTS-1:0] context_select,
  input  logic                decision,
  output logic [15:0]         value,
  output logic [3:0]          shift
);

  // Initial states: zero coding label 0 at 4, run length at 3, uniform
  // at 46. The CUP coder keeps labels 17 and 18 in entries 14 and 15.
  function automatic logic [5:0] initial_index(int entry);
    logic [5:0] result;
    result = 6'd0;
    if (PASS != PASS_MRP && entry == 0) begin
      result = 6'd4;
    end
    if (PASS == PASS_CUP && entry == 14) begin
      result = 6'd3;
    end
    if (PASS == PASS_CUP && entry == 15) begin
      result = 6'd46;
    end
    return result;
  endfunction

  logic [CONTEXTS-1:0][5:0] state_index;
  logic [CONTEXTS-1:0]      state_mps;
  logic [15:0]              interval;

  // interval stage registers
  logic                held_decide;
  logic                held_flush;
  logic                held_decision;
  logic [CONTEXTS-1:0] held_context;
  logic                held_mps;
  logic [15:0]         qe;
  logic [15:0]         qe_normalized;
  logic [3:0]          qe_shift;
  logic [5:0]          next_mps;
  logic [5:0]          next_lps;
  logic                switch_mps;

  // read stage
  // After a flush every context restarts from its initial state.
  logic [5:0] read_index;
  logic       read_mps;

  always_comb begin
    read_index = '0;
    read_mps = 1'b0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (held_flush) begin
        read_index = read_index | (initial_index(i) & {6{context_select[i]}});
      end else begin
        read_index = read_index | (state_index[i] & {6{context_select[i]}});
        read_mps = read_mps | (state_mps[i] & context_select[i]);
      end
    end
  end

  logic [48:0] read_entry;
  logic [48:0] mps_entry;
  logic [48:0] lps_entry;

  ebc_mq_table u_read_table (
    .index         (read_index),
    .qe            (read_entry[48:33]),
    .qe_normalized (read_entry[32:17]),
    .qe_shift      (read_entry[16:13]),
    .next_mps      (read_entry[12:7]),
    .next_lps      (read_entry[6:1]),
    .switch_mps    (read_entry[0])
  );

  // entries of both successor states, for the forwarding
  ebc_mq_table u_mps_table (
    .index         (next_mps),
    .qe            (mps_entry[48:33]),
    .qe_normalized (mps_entry[32:17]),
    .qe_shift      (mps_entry[16:13]),
    .next_mps      (mps_entry[12:7]),
    .next_lps      (mps_entry[6:1]),
    .switch_mps    (mps_entry[0])
  );

  ebc_mq_table u_lps_table (
    .index         (next_lps),
    .qe            (lps_entry[48:33]),
    .qe_normalized (lps_entry[32:17]),
    .qe_shift      (lps_entry[16:13]),
    .next_mps      (lps_entry[12:7]),
    .next_lps      (lps_entry[6:1]),
    .switch_mps    (lps_entry[0])
  );

  // interval update
  // The conditional exchange test A - Qe < Qe is made as A < 2Qe, so it
  // does not wait for the difference.
  logic [15:0] difference;
  logic        lps;
  logic        exchange;
  logic        take_qe;
  logic        renormalize;
  logic        mps_next;
  logic [3:0]  difference_shift;
  logic [15:0] difference_normalized;
  logic [15:0] interval_next;
  logic [15:0] value_next;
  logic [3:0]  shift_next;
  logic [5:0]  index_next;

  assign difference = interval - qe;
  assign lps = held_decision ^ held_mps;
  assign exchange = {1'b0, interval} < {qe, 1'b0};
  assign renormalize = lps | ~difference[15];
  assign mps_next = held_mps ^ (lps & switch_mps);

  // A takes Qe on an LPS without exchange and on an MPS with exchange.
  assign take_qe = lps ? ~exchange : (~difference[15] & exchange);

  // A - Qe is at least 0x29FF whenever it is kept, so it needs at most
  // two shifts.
  always_comb begin
    if (difference[15]) begin
      difference_shift = 4'd0;
      difference_normalized = difference;
    end else if (difference[14]) begin
      difference_shift = 4'd1;
      difference_normalized = {difference[14:0], 1'b0};
    end else begin
      difference_shift = 4'd2;
      difference_normalized = {difference[13:0], 2'b0};
    end
  end

  assign interval_next = take_qe ? qe_normalized : difference_normalized;
  assign shift_next = take_qe ? qe_shift : difference_shift;
  assign value_next = take_qe ? 16'd0 : qe;
  assign index_next = lps ? next_lps : next_mps;

  // forwarding to the read stage
  logic        forward;
  logic [48:0] entry_next;
  logic        entry_mps_next;

  assign forward = held_decide & renormalize & (|(held_context & context_select));
  assign entry_next = forward ? (lps ? lps_entry : mps_entry) : read_entry;
  assign entry_mps_next = forward ? mps_next : read_mps;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_decide <= 1'b0;
      held_flush <= 1'b0;
      held_decision <= 1'b0;
      held_context <= '0;
      held_mps <= 1'b0;
      {qe, qe_normalized, qe_shift, next_mps, next_lps, switch_mps} <= '0;
    end else if (enable) begin
      held_decide <= decide;
      held_flush <= flush;
      held_decision <= decision;
      held_context <= context_select;
      held_mps <= entry_mps_next;
      {qe, qe_normalized, qe_shift, next_mps, next_lps, switch_mps} <= entry_next;
    end
  end

  // state and interval registers
  always_ff @(posedge clk) begin
    if (reset) begin
      interval <= 16'h8000;
      for (int i = 0; i < CONTEXTS; i++) begin
        state_index[i] <= initial_index(i);
        state_mps[i] <= 1'b0;
      end
    end else if (enable && held_flush) begin
      interval <= 16'h8000;
      for (int i = 0; i < CONTEXTS; i++) begin
        state_index[i] <= initial_index(i);
        state_mps[i] <= 1'b0;
      end
    end else if (enable && held_decide) begin
      interval <= interval_next;
      for (int i = 0; i < CONTEXTS; i++) begin
        if (held_context[i] && renormalize) begin
          state_index[i] <= index_next;
          state_mps[i] <= mps_next;
        end
      end
    end
  end

  // to the byte-out stage
  always_ff @(posedge clk) begin
    if (reset) begin
      value <= '0;
      shift <= '0;
    end else if (enable) begin
      if (held_decide) begin
        value <= value_next;
        shift <= shift_next;
      end else begin
        value <= interval;
        shift <= 4'd0;
      end
    end
  end

endmodule
