// MQ coder code register C, counter CT and byte-out, ISO/IEC 15444-1, C.2.
// We keep C already shifted left by CT (register low), so the next byte
// always sits at a fixed position and a decision costs one add, a few
// fixed-position byte tests and one select among fixed shifts. A decision
// can shift C by up to 15 bits, and the stage takes up to two byte-outs
// in one cycle. The last byte stays pending until the next byte-out,
// because a carry can still reach it. A flush runs SETBITS and two
// byte-outs in one cycle and drops a final 0xFF.
module ebc_mq_byte_out (
  input  logic            clk,
  input  logic            reset,
  input  logic            enable,
  input  logic            decide,
  input  logic            flush,
  input  logic [15:0]     value,
  input  logic [3:0]      shift,
  output logic [1:0]      out_count,
  output logic [2:0][7:0] out_bytes,
  output logic            out_end
);

  logic [27:0] low;
  logic [3:0]  count_down;
  logic [7:0]  pending;
  logic        started;

  // SETBITS on a flush, else add Qe
  logic [27:0] addend;
  logic [15:0] fraction;
  logic        fraction_carry;
  logic [27:0] ones;
  logic [27:0] half;
  logic [27:0] flushed;
  logic [27:0] top;

  assign addend = {12'd0, value} << count_down;
  assign fraction = 16'(low >> count_down);
  assign fraction_carry = fraction > ~value;
  assign ones = 28'h000FFFF << count_down;
  assign half = 28'h0008000 << count_down;
  assign flushed = fraction_carry ? (low | ones) : ((low | ones) & ~half);
  assign top = flush ? flushed : low + addend;

  // byte tests at fixed positions of top
  logic       carry;
  logic       pending_ff;
  logic       pending_fe;
  logic       stuff;
  logic [7:0] first;
  logic [7:0] second;
  logic       second_ff;
  logic [7:0] third;
  logic       third_ff;

  assign carry = top[27];
  assign pending_ff = pending == 8'hFF;
  assign pending_fe = pending == 8'hFE;
  assign stuff = pending_ff | (pending_fe & carry);

  // A carry into a pending 0xFF lands in the stuffed bit of the next byte.
  assign first = pending_ff ? 8'hFF : pending + {7'd0, carry};

  always_comb begin
    if (pending_ff) begin
      second = top[27:20];
      second_ff = &top[27:20];
    end else if (stuff) begin
      second = {1'b0, top[26:20]};
      second_ff = 1'b0;
    end else begin
      second = top[26:19];
      second_ff = &top[26:19];
    end
  end

  always_comb begin
    if (stuff && second_ff) begin
      third = {1'b0, top[19:13]};
      third_ff = 1'b0;
    end else if (stuff) begin
      third = top[19:12];
      third_ff = &top[19:12];
    end else if (second_ff) begin
      third = {1'b0, top[18:12]};
      third_ff = 1'b0;
    end else begin
      third = top[18:11];
      third_ff = &top[18:11];
    end
  end

  // number of byte-outs
  logic signed [5:0] reach;
  logic              out_one;
  logic              out_two;

  assign reach = $signed({2'b00, shift}) - $signed({2'b00, count_down});
  assign out_one = flush | (decide & (reach >= 0));
  assign out_two = flush | (decide & (stuff ? (reach >= 7) : (reach >= 8)));

  // next C and CT
  // CT - n is formed early and the new CT picked among fixed offsets, so
  // no adder follows the byte tests.
  logic [3:0]  left;
  logic [27:0] low_next;
  logic [3:0]  count_down_next;
  logic [7:0]  pending_next;

  assign left = count_down - shift;

  always_comb begin
    if (out_two && stuff && second_ff) begin
      low_next = {1'b0, top[12:0], 14'd0};
      count_down_next = left + 4'd14;
      pending_next = third;
    end else if (out_two && (stuff || second_ff)) begin
      low_next = {1'b0, top[11:0], 15'd0};
      count_down_next = left + 4'd15;
      pending_next = third;
    end else if (out_two) begin
      low_next = {1'b0, top[10:0], 16'd0};
      count_down_next = left;
      pending_next = third;
    end else if (out_one && stuff) begin
      low_next = {1'b0, top[19:0], 7'd0};
      count_down_next = left + 4'd7;
      pending_next = second;
    end else if (out_one) begin
      low_next = {1'b0, top[18:0], 8'd0};
      count_down_next = left + 4'd8;
      pending_next = second;
    end else begin
      low_next = top;
      count_down_next = left;
      pending_next = pending;
    end
  end

  // bytes leaving this cycle
  // The byte pending at the first byte-out of a segment is the byte before
  // the segment, so it is dropped.
  logic       emit_first;
  logic       emit_third;
  logic [1:0] count_next;

  assign emit_first = started & out_one;
  assign emit_third = flush & ~third_ff;
  assign count_next = 2'(emit_first) + 2'(out_two) + 2'(emit_third);

  always_ff @(posedge clk) begin
    if (reset) begin
      low <= '0;
      count_down <= 4'd12;
      pending <= '0;
      started <= 1'b0;
    end else if (enable && flush) begin
      low <= '0;
      count_down <= 4'd12;
      pending <= '0;
      started <= 1'b0;
    end else if (enable && decide) begin
      low <= low_next;
      count_down <= count_down_next;
      pending <= pending_next;
      started <= started | out_one;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_count <= '0;
      out_bytes <= '0;
      out_end <= 1'b0;
    end else if (enable) begin
      out_count <= count_next;
      out_end <= flush;
      if (emit_first) begin
        out_bytes <= {third, second, first};
      end else begin
        out_bytes <= {8'd0, third, second};
      end
    end
  end

endmodule
