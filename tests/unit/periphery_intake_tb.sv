// Intake unit bench: framing, lane order, bank flags, hold and reset
`timescale 1ns / 1ps

module periphery_intake_tb #(
  parameter int LANES = 4
);

  localparam int MAX_BLOCKS = 512;

  logic             clk = 1'b0;
  logic             reset = 1'b1;
  logic             hold = 1'b0;
  logic             in_valid = 1'b0;
  logic             in_last = 1'b0;
  logic [1:0]       in_band = '0;
  logic [63:0]      in_data = '0;
  logic             in_ready;
  logic [LANES-1:0] write_valid;
  logic             write_bank;
  logic [7:0]       write_address;
  logic [63:0]      write_data;
  logic [LANES-1:0] block_valid;
  logic             block_bank;
  logic [3:0]       block_planes;
  logic [1:0]       block_band;
  logic [LANES-1:0] bank_release = '0;
  logic             block_accepted;
  logic             frame_error;

  always #1 clk = ~clk;

  ebc_intake #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (1'b0),
    .hold           (hold),
    .in_valid       (in_valid),
    .in_last        (in_last),
    .in_band        (in_band),
    .in_data        (in_data),
    .in_ready       (in_ready),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .write_data     (write_data),
    .block_valid    (block_valid),
    .block_bank     (block_bank),
    .block_planes   (block_planes),
    .block_band     (block_band),
    .bank_release   (bank_release),
    .block_accepted (block_accepted),
    .frame_error    (frame_error)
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

  // Generated blocks
  logic [63:0] block_words [MAX_BLOCKS][256];
  logic [3:0]  block_plane_count [MAX_BLOCKS];
  logic [1:0]  block_band_value [MAX_BLOCKS];
  int          blocks_made = 0;

  function automatic void make_block(input int number, input int planes);
    logic [14:0] limit;
    int          row;
    int          column;
    limit = (planes == 0) ? 15'd0 : 15'((32'd1 << planes) - 1);
    for (int w = 0; w < 256; w++) begin
      for (int r = 0; r < 4; r++) begin
        logic [15:0] sample;
        sample[15] = 1'($urandom);
        sample[14:0] = 15'($urandom) & (limit >> ($urandom % 3));
        block_words[number][w][16*r +: 16] = sample;
      end
    end
    if (planes > 0) begin
      row = $urandom % 4;
      column = $urandom % 256;
      block_words[number][column][16*row + planes - 1] = 1'b1;
    end
    block_plane_count[number] = 4'(planes);
    block_band_value[number] = 2'($urandom);
  endfunction

  // Stimulus changes a quarter period after the rising edge, so that it
  // never races the gated clocks of the unit.
  task automatic tick();
    @(posedge clk);
    #0.25;
  endtask

  // Source
  //
  // send_block drives one block with random gaps; a wrong in_last can be
  // placed on one beat to test framing.
  int gap_percent = 30;

  task automatic send_block(input int number, input int bad_last_beat);
    int beat;
    bit taken;
    beat = 0;
    while (beat < 256) begin
      if (($urandom % 100) < gap_percent) begin
        in_valid = 1'b0;
        tick();
        continue;
      end
      in_valid = 1'b1;
      in_last = (beat == 255) ^ (beat == bad_last_beat);
      in_band = (beat == 0) ? block_band_value[number] : 2'($urandom);
      in_data = block_words[number][beat];
      do begin
        taken = in_ready;
        tick();
      end while (!taken);
      beat++;
    end
    in_valid = 1'b0;
  endtask

  // Lane models
  //
  // Each lane stores what is written to it, checks every finished block
  // against the block the round-robin order gives it and releases its banks
  // in order after a random coding time.
  logic [63:0] lane_memory [LANES][2][256];
  int          lane_words [LANES][2];
  bit          lane_bank_busy [LANES][2];
  // The simulator mishandles arrays of queues with a variable index unless
  // the array size is a power of two, so these are sized for four lanes.
  int          lane_expected [4][$];
  int          lane_pending_bank [4][$];
  int          lane_release_time [4][$];
  int          blocks_checked = 0;
  int          frame_errors = 0;
  int          blocks_accepted = 0;
  int          release_delay_max = 60;
  bit          releases_on = 1'b1;
  int          cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic clear_lane_models();
    for (int l = 0; l < LANES; l++) begin
      lane_expected[l].delete();
      lane_pending_bank[l].delete();
      lane_release_time[l].delete();
      for (int b = 0; b < 2; b++) begin
        lane_words[l][b] = 0;
        lane_bank_busy[l][b] = 1'b0;
      end
    end
  endtask

  always @(posedge clk) begin
    if (!reset) begin
      check($countones(write_valid) <= 1, "write_valid is not one-hot");
      check($countones(block_valid) <= 1, "block_valid is not one-hot");
      for (int l = 0; l < LANES; l++) begin
        if (write_valid[l]) begin
          if (write_address == 8'd0) begin
            check(!lane_bank_busy[l][write_bank], $sformatf("lane %0d bank %0d written while busy", l, write_bank));
            lane_bank_busy[l][write_bank] = 1'b1;
            lane_words[l][write_bank] = 0;
          end
          check(8'(lane_words[l][write_bank]) == write_address, $sformatf("lane %0d address %0d out of order, bank %0d words %0d", l, write_address, write_bank, lane_words[l][write_bank]));
          lane_memory[l][write_bank][write_address] = write_data;
          lane_words[l][write_bank]++;
        end
        if (block_valid[l]) begin
          int number;
          check(lane_expected[l].size() > 0, $sformatf("lane %0d got an unexpected block", l));
          if (lane_expected[l].size() > 0) begin
            number = lane_expected[l].pop_front();
            check(lane_words[l][block_bank] == 256, $sformatf("lane %0d block %0d has %0d words", l, number, lane_words[l][block_bank]));
            for (int w = 0; w < 256; w++) begin
              check(lane_memory[l][block_bank][w] == block_words[number][w], $sformatf("lane %0d block %0d word %0d differs", l, number, w));
            end
            check(block_planes == block_plane_count[number], $sformatf("block %0d planes %0d, expected %0d", number, block_planes, block_plane_count[number]));
            check(block_band == block_band_value[number], $sformatf("block %0d band differs", number));
            lane_pending_bank[l].push_back(int'(block_bank));
            lane_release_time[l].push_back(cycle + 1 + ($urandom % release_delay_max));
            blocks_checked++;
          end
        end
      end
      if (frame_error) begin
        frame_errors++;
      end
      if (block_accepted) begin
        blocks_accepted++;
      end
    end
  end

  // Releases, at most one per lane per cycle, in the order blocks arrived
  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      bank_release[l] <= 1'b0;
      if (!reset && releases_on && lane_release_time[l].size() > 0) begin
        if (cycle >= lane_release_time[l][0]) begin
          int bank;
          bank = lane_pending_bank[l].pop_front();
          void'(lane_release_time[l].pop_front());
          lane_bank_busy[l][bank] = 1'b0;
          bank_release[l] <= 1'b1;
        end
      end
    end
  end

  // Port rules
  bit hold_seen = 1'b0;
  bit reset_seen = 1'b1;

  always @(posedge clk) begin
    reset_seen <= reset;
    if (reset && reset_seen) begin
      check(!in_ready, "in_ready is 1 in reset");
    end
    if (hold_seen) begin
      check(!in_ready, "in_ready is 1 during hold");
    end
    hold_seen <= hold;
  end

  // Sequences
  int next_block = 0;

  task automatic run_blocks(input int count, input int bad_last_beat);
    for (int k = 0; k < count; k++) begin
      make_block(next_block, $urandom % 16);
      lane_expected[next_block % LANES].push_back(next_block);
      send_block(next_block, bad_last_beat);
      next_block++;
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) tick();
  endtask

  task automatic wait_drained();
    int limit;
    limit = 0;
    while (limit < 5000) begin
      bit empty;
      empty = 1'b1;
      for (int l = 0; l < LANES; l++) begin
        if (lane_expected[l].size() > 0 || lane_release_time[l].size() > 0) begin
          empty = 1'b0;
        end
      end
      if (empty) begin
        break;
      end
      tick();
      limit++;
    end
    check(limit < 5000, "blocks did not drain");
  endtask

  initial begin
    int stalled_cycles;

    clear_lane_models();
    wait_cycles(4);
    reset = 1'b0;
    wait_cycles(2);

    // Lane order, data, planes and bank reuse with random gaps and releases
    for (int n = 0; n < 16; n++) begin
      make_block(next_block, n);
      lane_expected[next_block % LANES].push_back(next_block);
      send_block(next_block, -1);
      next_block++;
    end
    run_blocks(20, -1);
    wait_drained();
    check(blocks_checked == next_block, $sformatf("%0d blocks checked of %0d", blocks_checked, next_block));
    check(blocks_accepted == next_block, "block_accepted count");
    check(frame_errors == 0, "frame error on good blocks");

    // Back to back at full rate with slow releases
    gap_percent = 0;
    release_delay_max = 700;
    run_blocks(3 * LANES + 1, -1);
    wait_drained();
    check(blocks_checked == next_block, "blocks lost at full rate");

    // No release: exactly two blocks per lane are taken
    releases_on = 1'b0;
    run_blocks(2 * LANES, -1);
    make_block(next_block, 3);
    lane_expected[next_block % LANES].push_back(next_block);
    fork
      send_block(next_block, -1);
    join_none
    stalled_cycles = 0;
    repeat (400) begin
      if (in_valid && in_ready) begin
        stalled_cycles = -10000;
      end
      stalled_cycles++;
      tick();
    end
    check(stalled_cycles == 400, "a beat was taken with every bank full");
    releases_on = 1'b1;
    wait fork;
    next_block++;
    wait_drained();
    check(blocks_checked == next_block, $sformatf("blocks lost after full banks: %0d of %0d", blocks_checked, next_block));

    // Framing: early, missing and late in_last
    gap_percent = 20;
    frame_errors = 0;
    run_blocks(1, 100);
    run_blocks(1, 255);
    run_blocks(1, 0);
    run_blocks(1, -1);
    wait_drained();
    wait_cycles(4);
    check(frame_errors == 3, $sformatf("%0d frame errors, expected 3", frame_errors));
    check(blocks_checked == next_block, "framing errors changed the blocks");

    // Hold in mid-block and between blocks
    fork
      run_blocks(3, -1);
      begin
        wait_cycles(100);
        hold = 1'b1;
        wait_cycles(50);
        hold = 1'b0;
        wait_cycles(400);
        hold = 1'b1;
        wait_cycles(30);
        hold = 1'b0;
      end
    join
    wait_drained();
    check(blocks_checked == next_block, "blocks lost around hold");

    // Reset in mid-block, with in_valid held at 1
    make_block(next_block, 9);
    lane_expected[next_block % LANES].push_back(next_block);
    fork
      send_block(next_block, -1);
    join_none
    wait_cycles(120);
    reset = 1'b1;
    disable fork;
    in_valid = 1'b1;
    wait_cycles(6);
    clear_lane_models();
    in_valid = 1'b0;
    reset = 1'b0;
    next_block++;
    // After reset the next block goes to lane 0 and both banks are free.
    for (int k = 0; k < 2 * LANES; k++) begin
      make_block(next_block, 5);
      lane_expected[k % LANES].push_back(next_block);
      send_block(next_block, -1);
      next_block++;
    end
    wait_drained();
    check(blocks_checked == next_block - 1, $sformatf("blocks after reset: %0d checked", blocks_checked));

    // Beat in the first cycle after reset ends
    reset = 1'b1;
    wait_cycles(3);
    clear_lane_models();
    reset = 1'b0;
    make_block(next_block, 15);
    lane_expected[0].push_back(next_block);
    gap_percent = 0;
    send_block(next_block, -1);
    next_block++;
    wait_drained();
    check(blocks_checked == next_block - 1, "block right after reset");

    $display("periphery_intake: %0d checks, %0d failures", checks, failures);
    $display("%s", (failures == 0) ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
