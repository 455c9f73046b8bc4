// Output assembler unit bench: round-robin fairness, back-pressure, block
// order and reset with out_ready low
`timescale 1ns / 1ps

module periphery_output_tb #(
  parameter int LANES = 4
);

  localparam int SOURCES = 3 * LANES;

  logic                     clk = 1'b0;
  logic                     reset = 1'b1;
  logic [SOURCES-1:0]       source_valid = '0;
  logic [SOURCES-1:0]       source_ready;
  logic [SOURCES-1:0][63:0] source_data = '0;
  logic [SOURCES-1:0]       source_last = '0;
  logic [SOURCES-1:0][15:0] source_length = '0;
  logic [SOURCES-1:0][3:0]  source_plane = '0;
  logic [SOURCES-1:0][1:0]  source_pass = '0;
  logic                     out_valid;
  logic                     out_last;
  logic [63:0]              out_data;
  logic [1:0]               out_lane;
  logic [3:0]               out_plane;
  logic [1:0]               out_pass;
  logic [15:0]              out_length;
  logic                     out_ready = 1'b0;
  logic                     stalled;

  always #1 clk = ~clk;

  ebc_output #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (1'b0),
    .source_valid  (source_valid),
    .source_ready  (source_ready),
    .source_data   (source_data),
    .source_last   (source_last),
    .source_length (source_length),
    .source_plane  (source_plane),
    .source_pass   (source_pass),
    .out_valid     (out_valid),
    .out_last      (out_last),
    .out_data      (out_data),
    .out_lane      (out_lane),
    .out_plane     (out_plane),
    .out_pass      (out_pass),
    .out_length    (out_length),
    .out_ready     (out_ready),
    .stalled       (stalled)
  );

  int checks = 0;
  int failures = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures < 20) begin
        $display("FAIL %0t: %s", $time, message);
      end
    end
  endtask

  task automatic tick();
    @(posedge clk);
    #0.25;
  endtask

  // Lane models
  //
  // Each lane codes blocks in order. A block gives every pass a few segments
  // of a few words, and the lane starts its next block only when the
  // assembler has taken every word of the current one. A word carries its
  // lane, pass, block and sequence number in out_data.
  int  source_percent = 70;
  int  blocks_per_lane = 6;
  bit  sources_on = 1'b0;
  int  lane_block [LANES];
  int  words_left [SOURCES];
  int  word_number [SOURCES];
  int  segment_left [SOURCES];
  int  segment_plane [SOURCES];
  int  total_sent = 0;

  function automatic logic [63:0] word_tag(input int source, input int block, input int number);
    return {16'hA5C3, 8'(source), 8'(block), 32'(number)};
  endfunction

  task automatic start_block(input int lane);
    for (int p = 0; p < 3; p++) begin
      int s;
      s = 3 * lane + p;
      words_left[s] = 1 + ($urandom % 24);
      segment_left[s] = 1 + ($urandom % 5);
      segment_plane[s] = 14;
    end
  endtask

  task automatic reset_lane_models();
    for (int l = 0; l < LANES; l++) begin
      lane_block[l] = 0;
      start_block(l);
    end
    for (int s = 0; s < SOURCES; s++) begin
      word_number[s] = 0;
    end
  endtask

  // Present the next word of each source. A source that shows a word keeps it
  // until it is taken, as the valid/ready rule requires.
  task automatic present(input int s);
    int lane;
    lane = s / 3;
    source_data[s] = word_tag(s, lane_block[lane], word_number[s]);
    source_last[s] = (segment_left[s] == 1) || (words_left[s] == 1);
    source_length[s] = source_last[s] ? 16'(8 * word_number[s] + 3) : 16'd0;
    source_plane[s] = 4'(segment_plane[s]);
    source_pass[s] = 2'(s % 3);
    source_valid[s] = 1'b1;
  endtask

  always @(posedge clk) begin
    #0.25;
    for (int s = 0; s < SOURCES; s++) begin
      int lane;
      bit lane_done;
      lane = s / 3;
      if (source_valid[s] && sampled_ready[s]) begin
        total_sent++;
        word_number[s]++;
        words_left[s]--;
        segment_left[s]--;
        if (source_last[s]) begin
          segment_left[s] = 1 + ($urandom % 5);
          segment_plane[s]--;
        end
        source_valid[s] = 1'b0;
        lane_done = 1'b1;
        for (int p = 0; p < 3; p++) begin
          if (words_left[3 * lane + p] != 0) begin
            lane_done = 1'b0;
          end
        end
        if (lane_done) begin
          lane_block[lane]++;
          if (lane_block[lane] < blocks_per_lane) begin
            start_block(lane);
          end
        end
      end
    end
    for (int s = 0; s < SOURCES; s++) begin
      if (!source_valid[s] && sources_on && words_left[s] > 0 && lane_block[s / 3] < blocks_per_lane) begin
        if (($urandom % 100) < source_percent) begin
          present(s);
        end
      end
    end
  end

  // Sampled before the edge
  logic [SOURCES-1:0] sampled_ready;
  logic [SOURCES-1:0] sampled_valid;

  always @(posedge clk) begin
    sampled_ready <= source_ready;
    sampled_valid <= source_valid;
  end

  // Sink
  //
  // Checks per source order, tags, the valid/ready rule, block order within
  // each lane and the stall flag.
  int     ready_percent = 100;
  int     received [SOURCES];
  int     last_block_of_lane [LANES];
  logic   held_valid = 1'b0;
  logic [63:0] held_data;
  logic   expected_stall = 1'b0;
  int     beats_out = 0;

  always @(posedge clk) begin
    if (reset) begin
      check(source_ready == '0, "a source popped in reset");
    end else begin
      check(stalled == expected_stall, "stalled does not follow out_valid and out_ready");
      check($countones(source_ready) <= 1, "more than one source popped");
      check((source_ready & ~source_valid) == '0, "source without a word popped");
      if (held_valid) begin
        check(out_valid && out_data == held_data, "beat changed while stalled");
      end
      if (out_valid && out_ready) begin
        int s;
        int block;
        int number;
        s = int'(out_data[47:40]);
        block = int'(out_data[39:32]);
        number = int'(out_data[31:0]);
        check(out_data[63:48] == 16'hA5C3 && s < SOURCES, "beat without a tag");
        if (s < SOURCES) begin
          check(int'(out_lane) == s / 3, "out_lane differs");
          check(int'(out_pass) == s % 3, "out_pass differs");
          check(number == received[s], $sformatf("source %0d word %0d arrived as %0d", s, received[s], number));
          check(out_last ? out_length == 16'(8 * number + 3) : out_length == 16'd0, "out_length differs");
          check(block >= last_block_of_lane[s / 3], $sformatf("lane %0d block %0d after block %0d", s / 3, block, last_block_of_lane[s / 3]));
          last_block_of_lane[s / 3] = block;
          received[s]++;
        end
        beats_out++;
      end
    end
    expected_stall <= !reset && out_valid && !out_ready;
    held_valid <= !reset && out_valid && !out_ready;
    held_data <= out_data;
  end

  always @(posedge clk) begin
    #0.25;
    out_ready = ($urandom % 100) < ready_percent;
  end

  // Fairness
  //
  // While a source shows a word, count the words taken from other sources;
  // round robin allows at most SOURCES - 1 of them.
  int waited [SOURCES];
  int worst_wait = 0;

  always @(posedge clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      if (reset || !source_valid[s] || source_ready[s]) begin
        waited[s] <= 0;
      end else if (source_ready != '0) begin
        waited[s] <= waited[s] + 1;
        if (waited[s] + 1 > worst_wait) begin
          worst_wait <= waited[s] + 1;
        end
      end
    end
  end

  task automatic clear_sink();
    for (int s = 0; s < SOURCES; s++) begin
      received[s] = 0;
    end
    for (int l = 0; l < LANES; l++) begin
      last_block_of_lane[l] = 0;
    end
  endtask

  task automatic wait_done(input int limit);
    int count;
    count = 0;
    while (count < limit) begin
      bit busy;
      busy = out_valid;
      for (int l = 0; l < LANES; l++) begin
        if (lane_block[l] < blocks_per_lane) begin
          busy = 1'b1;
        end
      end
      if (!busy) begin
        break;
      end
      tick();
      count++;
    end
    check(count < limit, "traffic did not finish");
  endtask

  initial begin
    int start_cycle_beats;
    int full_rate_cycles;

    reset_lane_models();
    clear_sink();
    repeat (4) tick();
    reset = 1'b0;
    repeat (2) tick();

    // Random traffic with random back-pressure
    ready_percent = 60;
    sources_on = 1'b1;
    wait_done(20000);
    for (int s = 0; s < SOURCES; s++) begin
      check(received[s] == word_number[s], $sformatf("source %0d: %0d words sent, %0d received", s, word_number[s], received[s]));
    end
    check(worst_wait <= SOURCES - 1, $sformatf("a source waited for %0d other words", worst_wait));

    // Every source always ready: one beat per cycle, fair shares
    sources_on = 1'b0;
    repeat (4) tick();
    blocks_per_lane = 2000;
    reset_lane_models();
    clear_sink();
    source_percent = 100;
    ready_percent = 100;
    worst_wait = 0;
    sources_on = 1'b1;
    repeat (10) tick();
    start_cycle_beats = beats_out;
    full_rate_cycles = 600;
    repeat (full_rate_cycles) tick();
    check(beats_out - start_cycle_beats == full_rate_cycles, $sformatf("%0d beats in %0d cycles at full rate", beats_out - start_cycle_beats, full_rate_cycles));
    check(worst_wait <= SOURCES - 1, $sformatf("a source waited for %0d other words at full rate", worst_wait));

    // Long stall: nothing is lost, no more than two words are held
    ready_percent = 0;
    repeat (50) tick();
    check(total_sent - beats_out <= 2 + 0, "more than two words taken during a stall");
    ready_percent = 100;
    repeat (50) tick();

    // Reset with out_ready low and every source valid
    ready_percent = 0;
    repeat (20) tick();
    check(out_valid, "no beat waiting before reset");
    reset = 1'b1;
    repeat (2) tick();
    check(!out_valid, "out_valid is 1 in reset");
    sources_on = 1'b0;
    source_valid = '0;
    repeat (4) tick();
    reset_lane_models();
    clear_sink();
    reset = 1'b0;
    tick();
    check(!out_valid, "a stale beat left after reset");

    // Traffic in the first cycle after reset
    blocks_per_lane = 3;
    ready_percent = 70;
    source_percent = 50;
    sources_on = 1'b1;
    wait_done(20000);
    for (int s = 0; s < SOURCES; s++) begin
      check(received[s] == word_number[s], $sformatf("after reset, source %0d: %0d sent, %0d received", s, word_number[s], received[s]));
    end

    $display("periphery_output: %0d checks, %0d failures", checks, failures);
    $display("%s", (failures == 0) ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #1000000;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
