// Lane testbench: blocks in through the write bus, column records and segments checked against the model
`timescale 1ns / 1ps

module lane_tb;
  import crux_ebc_pkg::*;

  localparam int MAX_WORDS = 400000;
  localparam int MAX_BLOCKS = 256;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #1 clk = ~clk;

  // Lane ports
  logic             write_valid = 1'b0;
  logic             write_bank = 1'b0;
  logic [7:0]       write_address = '0;
  logic [63:0]      write_data = '0;
  logic             block_valid = 1'b0;
  logic             block_bank = 1'b0;
  logic [3:0]       block_planes = '0;
  logic [1:0]       block_band = '0;
  logic             bank_release;
  logic [2:0]       segment_valid;
  logic [2:0]       segment_ready = 3'b111;
  logic [2:0][63:0] segment_data;
  logic [2:0]       segment_last;
  logic [2:0][15:0] segment_length;
  logic [2:0][3:0]  segment_plane;
  logic [2:0][1:0]  segment_pass;
  logic             busy;
  logic             block_done;

  ebc_lane #(
    .LANE (0)
  ) dut (
    .clk            (clk),
    .refinement_clk (clk),
    .reset          (reset),
    .test_enable    (1'b0),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .write_data     (write_data),
    .block_valid    (block_valid),
    .block_bank     (block_bank),
    .block_planes   (block_planes),
    .block_band     (block_band),
    .bank_release   (bank_release),
    .segment_valid  (segment_valid),
    .segment_ready  (segment_ready),
    .segment_data   (segment_data),
    .segment_last   (segment_last),
    .segment_length (segment_length),
    .segment_plane  (segment_plane),
    .segment_pass   (segment_pass),
    .busy           (busy),
    .block_done     (block_done)
  );

  int errors = 0;
  int cycle = 0;

  // Vectors
  logic [63:0]  blocks [MAX_WORDS];
  logic [127:0] spp_records [MAX_WORDS];
  logic [127:0] mrp_records [MAX_WORDS];
  logic [127:0] cup_records [MAX_WORDS];
  logic [63:0]  spp_segments [MAX_WORDS];
  logic [63:0]  mrp_segments [MAX_WORDS];
  logic [63:0]  cup_segments [MAX_WORDS];

  function automatic logic [127:0] record_at(input int p, input int i);
    if (p == 0) return spp_records[i];
    if (p == 1) return mrp_records[i];
    return cup_records[i];
  endfunction

  function automatic logic [63:0] segment_at(input int p, input int i);
    if (p == 0) return spp_segments[i];
    if (p == 1) return mrp_segments[i];
    return cup_segments[i];
  endfunction
  int           block_count;
  int           record_count [3];
  int           segment_count [3];
  string        folder;
  int           stall_percent;
  int           gap_percent;
  int           check_segments;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/lane/vectors";
    if (!$value$plusargs("segstall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("segments=%d", check_segments)) check_segments = 0;
    $readmemh({folder, "/blocks.hex"}, blocks);
    $readmemh({folder, "/records_spp.hex"}, spp_records);
    $readmemh({folder, "/records_mrp.hex"}, mrp_records);
    $readmemh({folder, "/records_cup.hex"}, cup_records);
    $readmemh({folder, "/segments_spp.hex"}, spp_segments);
    $readmemh({folder, "/segments_mrp.hex"}, mrp_segments);
    $readmemh({folder, "/segments_cup.hex"}, cup_segments);
    block_count = int'(blocks[0]);
    for (int p = 0; p < 3; p++) begin
      record_count[p] = int'(record_at(p, 0));
      segment_count[p] = int'(segment_at(p, 0));
    end
  end

  // Intake: ping-pong banks, a bank is reused only after the lane released it
  logic [1:0] bank_busy = 2'b00;
  int         release_order [$];
  int         blocks_sent = 0;

  always @(posedge clk) begin
    if (bank_release) begin
      if (release_order.size() == 0) begin
        $display("ERROR bank_release with no bank held");
        errors++;
      end else begin
        int freed;
        freed = release_order.pop_front();
        bank_busy[freed] = 1'b0;
      end
    end
  end

  task automatic send_block(input int index, input int bank);
    int base;
    base = 1 + index * 257;
    while (bank_busy[bank]) @(negedge clk);
    bank_busy[bank] = 1'b1;
    release_order.push_back(bank);
    for (int w = 0; w < 256; w++) begin
      while (($urandom % 100) < gap_percent) begin
        write_valid = 1'b0;
        @(negedge clk);
      end
      write_valid = 1'b1;
      write_bank = bank[0];
      write_address = 8'(w);
      write_data = blocks[base + 1 + w];
      @(negedge clk);
    end
    write_valid = 1'b0;
    block_valid = 1'b1;
    block_bank = bank[0];
    block_planes = blocks[base][7:4];
    block_band = blocks[base][1:0];
    @(negedge clk);
    block_valid = 1'b0;
    blocks_sent++;
  endtask

  // Segment back-pressure
  always @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      segment_ready[p] <= ($urandom % 100) >= stall_percent;
    end
  end

  // Control outputs known from the first cycle after reset, in a four-state simulator
  always @(posedge clk) begin
    if (!reset && $isunknown({bank_release, segment_valid, busy, block_done, dut.record_valid, dut.record_ready})) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR unknown control output at cycle %0d", cycle);
      end
    end
  end

  // Macro hazards: plane-state read and write of one word, buffer read and write of one bank
  always @(posedge clk) begin
    if (!reset && dut.state_read && dut.state_write && dut.state_read_address == dut.state_write_address) begin
      errors++;
      $display("ERROR plane-state read and write of word %0d at cycle %0d", dut.state_read_address, cycle);
    end
    if (!reset && ((dut.g_bank[0].bank_write && dut.buffer_read[0]) || (dut.g_bank[1].bank_write && dut.buffer_read[1]))) begin
      errors++;
      $display("ERROR lane buffer read and write of one bank at cycle %0d", cycle);
    end
  end

  // Column records at the engine inputs
  int record_pointer [3] = '{1, 1, 1};
  int records_seen [3] = '{0, 0, 0};

  task automatic check_record(input int p, input logic [3:0] count, input logic raw, input logic last,
                              input logic [3:0] plane, input logic empty, input logic [9:0] decision,
                              input logic [49:0] labels);
    logic [127:0] expected;
    logic         bad;
    if (record_pointer[p] > record_count[p]) begin
      $display("ERROR pass %0d: record beyond the expected %0d", p, record_count[p]);
      errors++;
      return;
    end
    expected = record_at(p, record_pointer[p]);
    bad = (count != expected[3:0]) || (raw != expected[4]) || (last != expected[5]) || (plane != expected[11:8]);
    if (p == 2) begin
      bad = bad || (empty != expected[6]);
    end
    for (int k = 0; k < 10; k++) begin
      if (k < int'(count)) begin
        bad = bad || (decision[k] != expected[32 + k]);
        if (!raw) begin
          bad = bad || (labels[5 * k +: 5] != expected[64 + 5 * k +: 5]);
        end
      end
    end
    if (bad) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR pass %0d record %0d (block %0d, position %0d): got count %0d raw %0d last %0d plane %0d empty %0d dec %b ctx %h",
                 p, record_pointer[p] - 1, expected[31:16], records_seen[p], count, raw, last, plane, empty, decision, labels);
        $display("      expected count %0d raw %0d last %0d plane %0d empty %0d dec %b ctx %h",
                 expected[3:0], expected[4], expected[5], expected[11:8], expected[6], expected[41:32], expected[113:64]);
      end
    end
    record_pointer[p]++;
    records_seen[p]++;
  endtask

  always @(posedge clk) begin
    if (!reset) begin
      if (dut.record_valid[0] && dut.record_ready[0]) begin
        check_record(0, dut.spp_count, dut.record_raw[0], dut.record_last[0], dut.record_plane[0], 1'b0,
                     {2'b0, dut.spp_decision}, {10'b0, dut.spp_context});
      end
      if (dut.record_valid[1] && dut.record_ready[1]) begin
        check_record(1, dut.mrp_count, dut.record_raw[1], dut.record_last[1], dut.record_plane[1], 1'b0,
                     {6'b0, dut.mrp_decision}, {30'b0, dut.mrp_context});
      end
      if (dut.record_valid[2] && dut.record_ready[2]) begin
        check_record(2, dut.cup_count, dut.record_raw[2], dut.record_last[2], dut.record_plane[2],
                     dut.record_empty_block, dut.cup_decision, dut.cup_context);
      end
    end
  end

  // Segments: header word, then ceil(length / 8) data words
  int segment_pointer [3] = '{1, 1, 1};
  int segment_word [3] = '{0, 0, 0};

  always @(posedge clk) begin
    if (!reset && check_segments != 0) begin
      for (int p = 0; p < 3; p++) begin
        if (segment_valid[p] && segment_ready[p]) begin
          logic [63:0] header;
          int          length;
          int          words;
          logic [63:0] expected;
          logic        last_expected;
          header = segment_at(p, segment_pointer[p]);
          length = int'(header[39:24]);
          words = (length + 7) / 8;
          if (words == 0) words = 1;
          expected = (length == 0) ? 64'd0 : segment_at(p, segment_pointer[p] + 1 + segment_word[p]);
          last_expected = segment_word[p] == words - 1;
          if (segment_data[p] != expected || segment_last[p] != last_expected ||
              segment_plane[p] != header[43:40] || segment_pass[p] != header[49:48] ||
              segment_length[p] != (last_expected ? header[39:24] : 16'd0)) begin
            errors++;
            if (errors < 20) begin
              $display("ERROR pass %0d segment of block %0d plane %0d word %0d: got %h last %0d length %0d plane %0d pass %0d, expected %h length %0d",
                       p, header[15:0], header[43:40], segment_word[p], segment_data[p], segment_last[p],
                       segment_length[p], segment_plane[p], segment_pass[p], expected, header[39:24]);
            end
          end
          if (segment_last[p]) begin
            segment_pointer[p] = segment_pointer[p] + 1 + ((length + 7) / 8);
            segment_word[p] = 0;
          end else begin
            segment_word[p]++;
          end
        end
      end
    end
  end

  // Block timing, from sweep start to the last word
  int   start_cycle [$];
  int   done_blocks = 0;
  int   worst_natural = 0;
  int   names_file;
  string names [MAX_BLOCKS];

  initial begin
    string line;
    names_file = $fopen({folder, "/names.txt"}, "r");
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      if ($fgets(line, names_file) == 0) break;
      names[b] = line.substr(0, line.len() - 2);
    end
    $fclose(names_file);
  end

  int stalls [3] = '{0, 0, 0};
  int sweep_cycles = 0;

  always @(posedge clk) begin
    cycle++;
    if (!reset && dut.u_context.sweeping) begin
      sweep_cycles++;
      for (int p = 0; p < 3; p++) begin
        if (!dut.record_ready[p]) stalls[p]++;
      end
    end
    if (!reset && dut.start) begin
      start_cycle.push_back(cycle);
    end
    if (!reset && block_done) begin
      int cycles;
      cycles = cycle - start_cycle.pop_front();
      $display("block %0d (%s): %0d cycles, sweep %0d, queue full spp %0d mrp %0d cup %0d",
               done_blocks, names[done_blocks], cycles, sweep_cycles, stalls[0], stalls[1], stalls[2]);
      sweep_cycles = 0;
      stalls = '{0, 0, 0};
      if (names[done_blocks].substr(0, 7) == "natural_" && cycles > worst_natural) begin
        worst_natural = cycles;
      end
      done_blocks++;
    end
  end

  // Run. With +reset_at=N the lane is reset in mid-traffic at cycle N, and
  // every block is sent again from the first cycle after the reset.
  int reset_at;

  task automatic send_all();
    int next_bank;
    next_bank = 0;
    for (int b = 0; b < block_count; b++) begin
      send_block(b, next_bank);
      next_bank = 1 - next_bank;
    end
  endtask

  initial begin
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    repeat (5) @(negedge clk);
    reset = 1'b0;
    if (reset_at > 0) begin
      fork
        send_all();
        repeat (reset_at) @(negedge clk);
      join_any
      disable fork;
      write_valid = 1'b0;
      block_valid = 1'b0;
      reset = 1'b1;
      repeat (3) @(negedge clk);
      $display("reset at cycle %0d with %0d blocks done", cycle, done_blocks);
      record_pointer = '{1, 1, 1};
      records_seen = '{0, 0, 0};
      segment_pointer = '{1, 1, 1};
      segment_word = '{0, 0, 0};
      done_blocks = 0;
      sweep_cycles = 0;
      stalls = '{0, 0, 0};
      start_cycle.delete();
      release_order.delete();
      bank_busy = 2'b00;
      reset = 1'b0;
    end else begin
      @(negedge clk);
    end
    fork
      send_all();
      begin
        int timeout;
        timeout = 0;
        while (done_blocks < block_count && timeout < 200000 * (block_count + 1)) begin
          @(posedge clk);
          timeout++;
        end
      end
    join
    repeat (20) @(posedge clk);
    for (int p = 0; p < 3; p++) begin
      if (record_pointer[p] != record_count[p] + 1) begin
        $display("ERROR pass %0d: %0d records seen, %0d expected", p, record_pointer[p] - 1, record_count[p]);
        errors++;
      end
      if (check_segments != 0 && segment_pointer[p] != segment_count[p] + 1) begin
        $display("ERROR pass %0d: segment stream ended at word %0d of %0d", p, segment_pointer[p] - 1, segment_count[p]);
        errors++;
      end
    end
    if (done_blocks != block_count) begin
      $display("ERROR %0d of %0d blocks done", done_blocks, block_count);
      errors++;
    end
    if (busy) begin
      $display("ERROR lane still busy");
      errors++;
    end
    $display("worst natural block: %0d cycles", worst_natural);
    if (errors == 0) begin
      $display("PASS lane: %0d blocks, records %0d/%0d/%0d", block_count, records_seen[0], records_seen[1], records_seen[2]);
    end else begin
      $display("FAIL lane: %0d errors", errors);
    end
    $finish;
  end

endmodule
