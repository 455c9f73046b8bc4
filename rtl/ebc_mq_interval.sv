// MQ coder context states and interval register A, ISO/IEC 15444-1, C.2.
// One decision per cycle: the context state is read, Qe looked up, A
// updated and the state written back in the same cycle, so the next
// decision in that context sees the new state. The stage passes the value
// to add to C and the renormalization shift to the byte-out stage. A flush
// passes A instead and returns A and every context to its initial state.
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

  // selected context
  logic [5:0] index;
  logic       mps;

  always_comb begin
    index = '0;
    mps = 1'b0;
    for (int i = 0; i < CONTEXTS; i++) begin
      index = index | (state_index[i] & {6{context_select[i]}});
      mps = mps | (state_mps[i] & context_select[i]);
    end
  end

  // table lookup
  logic [15:0] qe;
  logic [15:0] qe_normalized;
  logic [3:0]  qe_shift;
  logic [5:0]  next_mps;
  logic [5:0]  next_lps;
  logic        switch_mps;

  ebc_mq_table u_table (
    .index         (index),
    .qe            (qe),
    .qe_normalized (qe_normalized),
    .qe_shift      (qe_shift),
    .next_mps      (next_mps),
    .next_lps      (next_lps),
    .switch_mps    (switch_mps)
  );

  // interval update
  // The conditional exchange test A - Qe < Qe is made as A < 2Qe, so it
  // does not wait for the difference.
  logic [15:0] difference;
  logic        lps;
  logic        exchange;
  logic        take_qe;
  logic        renormalize;
  logic [3:0]  difference_shift;
  logic [15:0] difference_normalized;
  logic [15:0] interval_next;
  logic [15:0] value_next;
  logic [3:0]  shift_next;
  logic [5:0]  index_next;

  assign difference = interval - qe;
  assign lps = decision ^ mps;
  assign exchange = {1'b0, interval} < {qe, 1'b0};
  assign renormalize = lps | ~difference[15];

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

  // state and interval registers
  always_ff @(posedge clk) begin
    if (reset) begin
      interval <= 16'h8000;
      for (int i = 0; i < CONTEXTS; i++) begin
        state_index[i] <= initial_index(i);
        state_mps[i] <= 1'b0;
      end
    end else if (enable && flush) begin
      interval <= 16'h8000;
      for (int i = 0; i < CONTEXTS; i++) begin
        state_index[i] <= initial_index(i);
        state_mps[i] <= 1'b0;
      end
    end else if (enable && decide) begin
      interval <= interval_next;
      for (int i = 0; i < CONTEXTS; i++) begin
        if (context_select[i] && renormalize) begin
          state_index[i] <= index_next;
          state_mps[i] <= mps ^ (lps & switch_mps);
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
      if (decide) begin
        value <= value_next;
        shift <= shift_next;
      end else begin
        value <= interval;
        shift <= 4'd0;
      end
    end
  end

endmodule
