// Pass engine unit testbench: records in, segment words compared
module pass_engine_tb
  import crux_ebc_pkg::*;
#(
  parameter int         SLOTS = 8,
  parameter logic [1:0] PASS  = PASS_SPP
);

  localparam int MAX_RECORDS = 131072;
  localparam int MAX_WORDS = 16384;

  logic                  clk;
  logic                  reset;
  logic                  record_valid;
  logic                  record_ready;
  logic [3:0]            record_count;
  logic [SLOTS-1:0][4:0] record_context;
  logic [SLOTS-1:0]      record_decision;
  logic                  record_raw;
  logic                  record_last;
  logic [3:0]            record_plane;
  logic                  record_empty_block;
  logic                  segment_valid;
  logic                  segment_ready;
  logic [63:0]           segment_data;
  logic                  segment_last;
  logic [15:0]           segment_length;
  logic [3:0]            segment_plane;
  logic [1:0]            segment_pass;
  logic                  idle;

  ebc_pass_engine #(
    .SLOTS (SLOTS),
    .PASS  (PASS)
  ) dut (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (1'b0),
    .record_valid       (record_valid),
    .record_ready       (record_ready),
    .record_count       (record_count),
    .record_context     (record_context),
    .record_decision    (record_decision),
    .record_raw         (record_raw),
    .record_last        (record_last),
    .record_plane       (record_plane),
    .record_empty_block (record_empty_block),
    .segment_valid      (segment_valid),
    .segment_ready      (segment_ready),
    .segment_data       (segment_data),
    .segment_last       (segment_last),
    .segment_length     (segment_length),
    .segment_plane      (segment_plane),
    .segment_pass       (segment_pass),
    .idle               (idle)
  );

  // vectors
  logic [71:0] records [MAX_RECORDS];
  logic [87:0] expected [MAX_WORDS];
  int          record_total;
  int          word_total;
  int          gap_percent;
  int          stall_percent;
  int          reset_cycle;
  int unsigned seed;
  string       record_file;
  string       expect_file;

  initial begin
    if (!$value$plusargs("records=%s", record_file)) begin
      $fatal(1, "no +records file");
    end
    if (!$value$plusargs("expect=%s", expect_file)) begin
      $fatal(1, "no +expect file");
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("reset_at=%d", reset_cycle)) begin
      reset_cycle = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $readmemh(record_file, records);
    $readmemh(expect_file, expected);
    record_total = int'(records[0]);
    word_total = int'(expected[0]);
    void'($urandom(seed));
  end

  // clock and phases
  // A run with reset_at set first drives traffic, resets the engine in the
  // middle of it and then runs every vector again from the start.
  int  cycle;
  int  phase_start;
  bit  checking;

  initial begin
    clk = 1'b0;
    reset = 1'b1;
    forever begin
      #5 clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset <= (cycle < 3) || (reset_cycle > 0 && cycle >= reset_cycle + 3 && cycle < reset_cycle + 6);
    checking <= (reset_cycle == 0 && cycle >= 3) || (reset_cycle > 0 && cycle >= reset_cycle + 6);
  end

  // record driver
  int  next_record;
  bit  restart;

  assign restart = reset;

  always @(posedge clk) begin
    if (restart) begin
      record_valid <= 1'b0;
      next_record <= 1;
      phase_start <= cycle;
    end else begin
      automatic int index = next_record;
      automatic bit busy = record_valid & ~record_ready;
      if (record_valid && record_ready) begin
        index = index + 1;
      end
      next_record <= index;
      if (!busy) begin
        // The first cycle after reset always offers a record.
        if (index <= record_total && ($urandom_range(99) >= gap_percent || cycle == phase_start + 1)) begin
          record_valid <= 1'b1;
          {record_empty_block, record_plane, record_last, record_raw} <= records[index][70:64];
          record_count <= records[index][63:60];
          for (int i = 0; i < SLOTS; i++) begin
            record_context[i] <= records[index][5 * i +: 5];
            record_decision[i] <= records[index][50 + i];
          end
        end else begin
          record_valid <= 1'b0;
        end
      end
    end
  end

  // segment monitor
  int          next_word;
  int          errors;
  bit          held;
  logic [86:0] held_word;

  always @(posedge clk) begin
    segment_ready <= $urandom_range(99) >= stall_percent;
    if (reset) begin
      next_word <= 0;
      held <= 1'b0;
    end else begin
      if (held && held_word != {segment_pass, segment_plane, segment_last, segment_length, segment_data}) begin
        $display("ERROR cycle %0d: segment word changed while not taken", cycle);
        errors <= errors + 1;
      end
      held <= segment_valid & ~segment_ready;
      held_word <= {segment_pass, segment_plane, segment_last, segment_length, segment_data};
      if (segment_valid && segment_ready && checking) begin
        automatic logic [86:0] seen = {segment_pass, segment_plane, segment_last, segment_length, segment_data};
        if (next_word >= word_total) begin
          $display("ERROR cycle %0d: extra segment word %h", cycle, seen);
          errors <= errors + 1;
        end else if (seen != expected[next_word + 1][86:0]) begin
          $display("ERROR cycle %0d: word %0d is %h, expected %h", cycle, next_word, seen, expected[next_word + 1][86:0]);
          errors <= errors + 1;
        end
        next_word <= next_word + 1;
      end
    end
  end

  // reset behaviour
  // Reset is synchronous, so the outputs are checked from the second
  // cycle of reset on.
  bit reset_before;

  always @(posedge clk) begin
    reset_before <= reset;
    if (reset && reset_before && (record_ready || segment_valid)) begin
      $display("ERROR cycle %0d: record_ready or segment_valid during reset", cycle);
      errors <= errors + 1;
    end
  end

  // coverage of the hazards
  int decisions;
  int same_context;
  int long_stuffed;
  int two_byte_outs;
  int carry_into_fe;
  int empty_records;
  int raw_stuffed;
  int full_records;
  int markers;
  int empty_segments;
  int stalls;
  bit last_decide;
  logic [31:0] last_context;

  always @(posedge clk) begin
    if (!reset && checking) begin
      if (dut.run && dut.op_decide) begin
        decisions <= decisions + 1;
        if (last_decide && 32'(dut.op_context) == last_context) begin
          same_context <= same_context + 1;
        end
      end
      if (dut.run) begin
        last_decide <= dut.op_decide;
        last_context <= 32'(dut.op_context);
      end
      if (dut.run && dut.coder_decide && dut.u_byte_out.count_down == 4'd1 && dut.coder_shift == 4'd15
          && dut.u_byte_out.pending_ff) begin
        long_stuffed <= long_stuffed + 1;
      end
      if (dut.run && dut.coder_decide && dut.u_byte_out.out_two) begin
        two_byte_outs <= two_byte_outs + 1;
      end
      if (dut.run && dut.coder_decide && dut.u_byte_out.pending_fe && dut.u_byte_out.carry) begin
        carry_into_fe <= carry_into_fe + 1;
      end
      if (dut.pop && dut.head_count == 4'd0 && !dut.head_marker) begin
        empty_records <= empty_records + 1;
      end
      if (dut.pop && 32'(dut.head_count) == SLOTS) begin
        full_records <= full_records + 1;
      end
      if (dut.run && dut.coder_pack && dut.u_raw_packer.pending_ff && dut.u_raw_packer.first_ready) begin
        raw_stuffed <= raw_stuffed + 1;
      end
      if (segment_valid && segment_ready && segment_pass == PASS_EMPTY_BLOCK) begin
        markers <= markers + 1;
      end
      if (segment_valid && segment_ready && segment_last && segment_length == 16'd0 && segment_pass != PASS_EMPTY_BLOCK) begin
        empty_segments <= empty_segments + 1;
      end
      if (dut.stall) begin
        stalls <= stalls + 1;
      end
    end
  end

  // end of run
  int quiet;

  always @(posedge clk) begin
    automatic int failures;
    if (checking && next_word == word_total && idle && !record_valid) begin
      quiet <= quiet + 1;
    end else begin
      quiet <= 0;
    end
    if (quiet == 50) begin
      $display("pass %0d: %0d records, %0d words, %0d cycles, %0d stall cycles", PASS, record_total, word_total,
               cycle - phase_start, stalls);
      $display("coverage: decisions %0d, same context back to back %0d, CT 1 shift 15 after 0xFF %0d, two byte-outs %0d, carry into 0xFE %0d",
               decisions, same_context, long_stuffed, two_byte_outs, carry_into_fe);
      $display("coverage: empty records %0d, full records %0d, raw stuffed bytes %0d, markers %0d, empty segments %0d",
               empty_records, full_records, raw_stuffed, markers, empty_segments);
      $display("coverage: decisions with two bytes out %0d", crux_ebc_probe_pkg::two_byte_decisions);
      failures = errors;
      if (crux_ebc_probe_pkg::byte_out_checks != 1) begin
        $display("ERROR: the byte-out check is bound to %0d stages", crux_ebc_probe_pkg::byte_out_checks);
        failures++;
      end
      if (decisions == 0 || same_context == 0 || long_stuffed == 0 || carry_into_fe == 0 || empty_records == 0
          || full_records == 0) begin
        $display("ERROR: a hazard of the coder was not reached");
        failures++;
      end
      if (PASS != PASS_CUP && (raw_stuffed == 0 || empty_segments == 0)) begin
        $display("ERROR: raw stuffing or an empty segment was not reached");
        failures++;
      end
      if (PASS == PASS_CUP && markers == 0) begin
        $display("ERROR: no all-zero block marker was sent");
        failures++;
      end
      if (failures == 0) begin
        $display("PASS");
      end else begin
        $display("FAIL: %0d errors", failures);
      end
      $finish;
    end
    if (cycle > 2000000 || errors > 20) begin
      $display("FAIL: stopped at cycle %0d with %0d of %0d words and %0d errors", cycle, next_word, word_total, errors);
      $finish;
    end
  end

endmodule
