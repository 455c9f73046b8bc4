// Top-level testbench of crux_ebc, checked against the generated cases
`timescale 1ns / 1ps

module crux_ebc_tb;

  import crux_ebc_pkg::*;

  // Expected codeword segment
  class Segment;
    int          pass;
    int          plane;
    int          length;
    logic [63:0] word[$];
  endclass

  // Code-block with its beats and its expected segments by pass
  class Block;
    string  name;
    int     band;
    logic [63:0] beat[256];
    Segment pass_segment[4][$];
  endclass

  // Block between its first intake beat and its last output beat
  class Flight;
    Block block;
    int   number;
    int   segment_index[4];
    int   beat_index[4];
  endclass

  // Ports
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   in_valid = 1'b0;
  logic                   in_last = 1'b0;
  logic [1:0]             in_band = '0;
  logic [63:0]            in_data = '0;
  wire                    in_ready;
  logic                   ring_clk = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic                   ring_in_valid = 1'b0;
  logic                   ring_in_sof = 1'b0;
  logic [15:0]            ring_in_data = '0;
  wire                    ring_out_valid;
  wire                    ring_out_sof;
  wire [15:0]             ring_out_data;
  logic                   scan_clk0 = 1'b0;
  logic                   scan_clk1 = 1'b0;
  logic                   scan_clk2 = 1'b0;
  logic                   scan_clk3 = 1'b0;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire                    out_valid;
  wire                    out_last;
  wire [63:0]             out_data;
  wire [1:0]              out_lane;
  wire [3:0]              out_plane;
  wire [1:0]              out_pass;
  wire [15:0]             out_length;
  logic                   out_ready = 1'b0;
  wire [SCAN_CHAINS-1:0]  scan_out;
  logic [FT_WIDTH-1:0]    ft_in = '0;
  wire [FT_WIDTH-1:0]     ft_out;

  crux_ebc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_last        (in_last),
    .in_band        (in_band),
    .in_data        (in_data),
    .in_ready       (in_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data),
    .scan_clk0      (scan_clk0),
    .scan_clk1      (scan_clk1),
    .scan_clk2      (scan_clk2),
    .scan_clk3      (scan_clk3),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .out_valid      (out_valid),
    .out_last       (out_last),
    .out_data       (out_data),
    .out_lane       (out_lane),
    .out_plane      (out_plane),
    .out_pass       (out_pass),
    .out_length     (out_length),
    .out_ready      (out_ready),
    .scan_out       (scan_out),
    .ft_in          (ft_in),
    .ft_out         (ft_out)
  );

  // Register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_RING_STATUS = 8'h01;
  localparam logic [7:0] REG_CONTROL = 8'h10;
  localparam logic [7:0] REG_STATUS = 8'h11;
  localparam logic [7:0] REG_BLOCKS_IN = 8'h12;
  localparam logic [7:0] REG_BLOCKS_OUT = 8'h13;
  localparam logic [7:0] REG_STALL_CYCLES = 8'h14;
  localparam logic [7:0] REG_SCRATCH = 8'h15;

  localparam logic [31:0] FRAME_ERROR = 32'h0000_0100;

  // Reset windows, as edges of the clock concerned after the reset input
  // falls or rises. A sample at edge n sees the values after edge n - 1.
  localparam int CORE_QUIET_FROM = 4;
  localparam int CORE_QUIET_TO = 4;
  localparam int CORE_DRIVE_AFTER = 4;
  localparam int CORE_READY_AT = 6;
  localparam int RING_QUIET_FROM = 4;
  localparam int RING_QUIET_TO = 2;
  localparam int RING_DRIVE_AFTER = 2;

  // Node's view of the core reset, in ring edges after rst_n falls or rises:
  // a frame ending at these edges meets the core in reset or running.
  localparam int NODE_IN_RESET_FROM = 5;
  localparam int NODE_RUNNING_AFTER_RISE = 5;
  localparam int NODE_RUNNING_AFTER_FALL = 9;

  // Frame latency from last beat in to first beat out, in ring cycles
  localparam int LOCAL_LATENCY = 3;
  localparam int CORE_LATENCY_MIN = 7;
  localparam int CORE_LATENCY_MAX = 8;
  localparam int REPLY_TIMEOUT = 40;

  // intake last-beat modes
  localparam int LAST_NORMAL = 0;
  localparam int LAST_EARLY = 1;
  localparam int LAST_MISSING = 2;
  localparam int LAST_EXTRA = 3;

  // Run options
  string test_name = "natural";
  int    seed = 1;
  real   period_ns = 1.176;
  real   ring_phase_ns = 0.0;
  int    errors = 0;

  // Case data
  logic [63:0] file_word [0:65535];
  Block        case_block[string][$];

  // Core clock side
  longint cycle = 0;
  int     lanes = 0;
  longint core_fall_edge = 1;
  longint core_rise_edge = 0;
  longint core_fall_ring_edge = 1;
  longint core_rise_ring_edge = 0;
  bit     core_checks_on = 1'b0;
  bit     core_quiet = 1'b0;
  longint cycle_limit = 200000;

  // Intake driver
  Block   send_queue[$];
  int     send_mode[$];
  // The block in progress is marked by its own flag, because Verilator 5.046
  // drops a compare of a class handle with null inside a longer condition.
  Block   intake_block = null;
  bit     intake_busy = 1'b0;
  int     intake_mode = LAST_NORMAL;
  int     intake_mark = 0;
  int     intake_beat = 0;
  int     intake_stop_at = -1;
  int     intake_gap_pct = 0;
  bit     intake_taken = 1'b0;

  // Codestream driver and scoreboard
  int     ready_pct = 100;
  bit     ready_low = 1'b0;
  Flight  lane_flight[4][$];
  int     block_number = 0;
  int     blocks_in = 0;
  int     blocks_out = 0;
  int     stall_cycles = 0;
  longint last_beat_cycle = 0;
  bit     held_valid = 1'b0;
  logic [88:0] held_beat = '0;
  bit     in_ready_must_be_low = 1'b0;
  bit     hold_off = 1'b1;
  int     last_beat_waits = 0;
  longint in_done_cycle[int];
  longint out_done_cycle[int];
  real    in_done_ns[int];
  real    out_done_ns[int];
  bit     beat_log_on = 1'b0;
  int     beat_log[$];

  // Scan shift run: the port checks stop while the chains shift
  localparam real SHIFT_PERIOD_NS = 5.0;
  localparam real SHIFT_HIGH_NS = 2.5;
  localparam real SCAN_INPUT_DELAY_NS = 2.0;
  localparam int  SHIFT_CYCLES = 400;
  bit     shift_on = 1'b0;

  // Feedthrough history, by cycle modulo 4
  logic [FT_WIDTH-1:0] ft_history [0:3];

  // Ring side
  longint      ring_cycle = 0;
  longint      ring_fall_edge = 1;
  longint      ring_rise_edge = 0;
  bit          ring_checks_on = 1'b0;
  bit          ring_quiet = 1'b0;
  logic [17:0] ring_tx[$];
  bit          ring_tx_gate = 1'b1;
  int          ring_sent = 0;
  longint      ring_sent_edge = 0;
  logic [47:0] ring_rx[$];
  longint      ring_rx_edge[$];
  int          rx_count = 0;
  logic [47:0] rx_frame = '0;
  longint      rx_first_edge = 0;
  longint      rx_prev_edge = 0;

  // Reset edges: the first edge of each clock after each change of a reset
  always @(negedge rst_n) begin
    core_fall_edge = cycle + 1;
    core_fall_ring_edge = ring_cycle + 1;
  end

  always @(posedge rst_n) begin
    core_rise_edge = cycle + 1;
    core_rise_ring_edge = ring_cycle + 1;
  end

  always @(negedge ring_rst_n) begin
    ring_fall_edge = ring_cycle + 1;
  end

  always @(posedge ring_rst_n) begin
    ring_rise_edge = ring_cycle + 1;
  end

  function automatic longint core_edges_after_fall();
    return cycle - core_fall_edge + 1;
  endfunction

  function automatic longint core_edges_after_rise();
    return cycle - core_rise_edge + 1;
  endfunction

  // Inputs may be driven after these edges
  function automatic bit core_driven();
    return rst_n && core_edges_after_rise() >= CORE_DRIVE_AFTER;
  endfunction

  function automatic bit ring_driven();
    return ring_rst_n && ring_cycle - ring_rise_edge + 1 >= RING_DRIVE_AFTER;
  endfunction

  // First ring edge at which the node surely sees the core running
  function automatic longint node_running_edge();
    longint after_rise;
    longint after_fall;
    after_rise = core_rise_ring_edge + NODE_RUNNING_AFTER_RISE - 1;
    after_fall = core_fall_ring_edge + NODE_RUNNING_AFTER_FALL - 1;
    return after_rise > after_fall ? after_rise : after_fall;
  endfunction

  // Failure report. Verilator stops at the first $error, so the line
  // that the sign-off reads is printed ahead of it.
  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %s: cycle %0d, ring cycle %0d, %0t: %s", test_name, cycle, ring_cycle, $time, message);
    $error("%s", message);
    if (errors >= 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // Case files
  task automatic load_case(input string name);
    string  path;
    int     count;
    int     index;
    Block   block;
    Segment segment;
    logic [63:0] word;

    if (case_block.exists(name)) begin
      return;
    end

    for (int i = 0; i < 65536; i++) begin
      file_word[i] = '1;
    end
    path = {"tests/cases/", name, ".in.hex"};
    $readmemh(path, file_word);
    count = int'(file_word[0]);
    if (file_word[0] == '1 || count < 1 || 1 + 257 * count > 65536) begin
      fail($sformatf("cannot read %s", path));
      $fatal(1, "case file");
    end
    for (int b = 0; b < count; b++) begin
      block = new();
      block.name = $sformatf("%s block %0d", name, b);
      block.band = int'(file_word[1 + 257 * b][1:0]);
      for (int i = 0; i < 256; i++) begin
        block.beat[i] = file_word[2 + 257 * b + i];
      end
      case_block[name].push_back(block);
    end

    for (int i = 0; i < 65536; i++) begin
      file_word[i] = '1;
    end
    path = {"tests/cases/", name, ".expect.hex"};
    $readmemh(path, file_word);
    if (int'(file_word[0]) != count) begin
      fail($sformatf("%s gives %0d blocks, the input file %0d", path, file_word[0], count));
      $fatal(1, "case file");
    end
    index = 1;
    for (int b = 0; b < count; b++) begin
      word = file_word[index];
      index++;
      if (word[63:56] != 8'hB1 || int'(word[47:32]) != b || word[55:48] == 0) begin
        fail($sformatf("%s: bad block word %h for block %0d", path, word, b));
        $fatal(1, "case file");
      end
      block = case_block[name][b];
      for (int s = 0; s < int'(word[55:48]); s++) begin
        segment = new();
        if (file_word[index][63:56] != 8'h5E) begin
          fail($sformatf("%s: bad segment word %h in block %0d", path, file_word[index], b));
          $fatal(1, "case file");
        end
        segment.pass = int'(file_word[index][55:54]);
        segment.plane = int'(file_word[index][51:48]);
        segment.length = int'(file_word[index][47:32]);
        index++;
        for (int k = 0; k < (segment.length + 7) / 8; k++) begin
          segment.word.push_back(file_word[index]);
          index++;
        end
        block.pass_segment[segment.pass].push_back(segment);
      end
      if (index > 65536) begin
        fail($sformatf("%s is cut short", path));
        $fatal(1, "case file");
      end
    end
    $display("case %s: %0d blocks", name, count);
  endtask

  // Blocks to send, cycling through a case
  task automatic enqueue(input string name, input int count, input int first, input int mode);
    for (int i = 0; i < count; i++) begin
      send_queue.push_back(case_block[name][(first + i) % case_block[name].size()]);
      send_mode.push_back(mode);
    end
  endtask

  function automatic bit traffic_done();
    bit done;
    done = send_queue.size() == 0 && !intake_busy;
    for (int l = 0; l < 4; l++) begin
      done = done && lane_flight[l].size() == 0;
    end
    return done;
  endfunction

  function automatic int blocks_in_flight();
    int count;
    count = 0;
    for (int l = 0; l < 4; l++) begin
      count += lane_flight[l].size();
    end
    return count;
  endfunction

  // Every beat taken from the codestream port
  task automatic check_beat();
    Flight  flight;
    Segment segment;
    int     lane;
    int     pass;
    int     beats;
    int     k;
    bit     last;
    logic [63:0] data;
    string  where;

    lane = int'(out_lane);
    pass = int'(out_pass);
    where = $sformatf("beat lane %0d pass %0d plane %0d", lane, pass, out_plane);
    last_beat_cycle = cycle;
    if (beat_log_on) begin
      beat_log.push_back(4 * lane + pass);
    end
    if (lane >= lanes) begin
      fail($sformatf("%s: out_lane beyond the %0d lanes", where, lanes));
      return;
    end
    if (lane_flight[lane].size() == 0) begin
      fail($sformatf("%s: the lane holds no block", where));
      return;
    end
    flight = lane_flight[lane][0];
    where = $sformatf("%s, block %0d (%s, lane from ID's %0d lanes)", where, flight.number, flight.block.name, lanes);
    if (flight.segment_index[pass] >= flight.block.pass_segment[pass].size()) begin
      fail($sformatf("%s: no segment of this pass is left in the block", where));
      return;
    end
    segment = flight.block.pass_segment[pass][flight.segment_index[pass]];
    k = flight.beat_index[pass];
    beats = segment.length == 0 ? 1 : (segment.length + 7) / 8;
    last = k == beats - 1;
    data = segment.length == 0 ? 64'h0 : segment.word[k];
    where = $sformatf("%s, segment %0d beat %0d of %0d", where, flight.segment_index[pass], k, beats);
    if (int'(out_plane) != segment.plane) begin
      fail($sformatf("%s: out_plane %0d, expected %0d", where, out_plane, segment.plane));
    end
    if (out_data !== data) begin
      fail($sformatf("%s: out_data %h, expected %h", where, out_data, data));
    end
    if (out_last !== last) begin
      fail($sformatf("%s: out_last %b, expected %b", where, out_last, last));
    end
    if (int'(out_length) != (last ? segment.length : 0)) begin
      fail($sformatf("%s: out_length %0d, expected %0d", where, out_length, last ? segment.length : 0));
    end

    // advance
    if (last) begin
      flight.segment_index[pass]++;
      flight.beat_index[pass] = 0;
    end else begin
      flight.beat_index[pass]++;
    end
    for (int p = 0; p < 4; p++) begin
      if (flight.segment_index[p] < flight.block.pass_segment[p].size()) begin
        return;
      end
    end
    void'(lane_flight[lane].pop_front());
    blocks_out++;
    out_done_cycle[flight.number] = cycle;
    out_done_ns[flight.number] = $realtime;
  endtask

  // Core reset drops every block
  task automatic core_flush();
    for (int l = 0; l < 4; l++) begin
      lane_flight[l].delete();
    end
    send_queue.delete();
    send_mode.delete();
    intake_busy = 1'b0;
    intake_beat = 0;
    block_number = 0;
    blocks_in = 0;
    blocks_out = 0;
    stall_cycles = 0;
    held_valid = 1'b0;
    in_done_cycle.delete();
    out_done_cycle.delete();
    in_done_ns.delete();
    out_done_ns.delete();
  endtask

  // Core clock: sample on the rising edge
  task automatic sample_core();
    Flight flight;

    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      $fatal(1, "watchdog");
    end
    if (shift_on) begin
      return;
    end

    // reset window
    if (core_edges_after_fall() >= CORE_QUIET_FROM) begin
      core_checks_on = 1'b1;
    end
    core_quiet = core_edges_after_fall() >= CORE_QUIET_FROM && (!rst_n || core_edges_after_rise() <= CORE_QUIET_TO);
    if (!rst_n && core_edges_after_fall() == 1) begin
      core_flush();
    end

    // feedthrough, two stages, no reset
    ft_history[cycle % 4] = ft_in;
    if (cycle > 2 && ft_out !== ft_history[(cycle - 2) % 4]) begin
      fail($sformatf("ft_out %h, expected ft_in of two cycles before %h", ft_out, ft_history[(cycle - 2) % 4]));
    end

    if (!core_checks_on) begin
      return;
    end

    if (core_quiet) begin
      if (in_ready !== 1'b0) begin
        fail("in_ready is not 0 in core reset");
      end
      if (out_valid !== 1'b0) begin
        fail("out_valid is not 0 in core reset");
      end
    end
    if (in_ready_must_be_low && in_ready !== 1'b0) begin
      fail("in_ready is 1 while CONTROL.hold is 1");
    end

    // in_ready out of reset: one beat per cycle inside a block, and drops
    // of single cycles only while the last beat is awaited
    if (rst_n && hold_off) begin
      if (core_edges_after_rise() == CORE_READY_AT && in_ready !== 1'b1) begin
        fail("in_ready is not 1 after core reset");
      end
      if (core_edges_after_rise() > CORE_READY_AT && intake_busy && intake_beat > 0 && intake_beat < 255 && in_ready !== 1'b1) begin
        fail($sformatf("in_ready is 0 inside a block, before beat %0d", intake_beat));
      end
      last_beat_waits = intake_busy && intake_beat == 255 && in_ready !== 1'b1 ? last_beat_waits + 1 : 0;
      if (last_beat_waits > 1) begin
        fail("in_ready is 0 for two cycles while the last beat of a block is awaited");
      end
    end

    // codestream: a held beat stays unchanged until it moves
    if (held_valid && rst_n) begin
      if (out_valid !== 1'b1) begin
        fail("out_valid fell before the beat moved");
      end else if ({out_last, out_data, out_lane, out_plane, out_pass, out_length} !== held_beat) begin
        fail($sformatf("held beat changed from %h to %h", held_beat, {out_last, out_data, out_lane, out_plane, out_pass, out_length}));
      end
    end
    held_valid = rst_n && out_valid && !out_ready;
    held_beat = {out_last, out_data, out_lane, out_plane, out_pass, out_length};
    if (rst_n && out_valid && !out_ready) begin
      stall_cycles++;
    end
    if (out_valid && out_ready) begin
      check_beat();
    end

    // intake
    intake_taken = in_valid && in_ready;
    if (intake_taken) begin
      if (!intake_busy) begin
        fail("intake beat taken with no block presented");
      end else begin
        if (intake_beat == 0) begin
          flight = new();
          flight.block = intake_block;
          flight.number = block_number;
          lane_flight[block_number % lanes].push_back(flight);
          block_number++;
        end
        intake_beat++;
        if (intake_beat == 256) begin
          in_done_cycle[block_number - 1] = cycle;
          in_done_ns[block_number - 1] = $realtime;
          blocks_in++;
          intake_busy = 1'b0;
          intake_beat = 0;
        end
      end
    end
  endtask

  // Core clock: drive on the falling edge
  task automatic drive_core();
    logic [287:0] noise;
    bit core_running;
    bit present;

    if (shift_on) begin
      in_valid = 1'b0;
      out_ready = 1'b1;
      return;
    end
    noise = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    ft_in = noise[FT_WIDTH-1:0];
    core_running = core_driven() && lanes > 0;

    out_ready = core_running && !ready_low && $urandom_range(99) < ready_pct;

    if (in_valid && !intake_taken && rst_n) begin
      return;
    end
    present = 1'b0;
    if (core_running && !intake_busy && send_queue.size() > 0) begin
      intake_block = send_queue.pop_front();
      intake_busy = 1'b1;
      intake_mode = send_mode.pop_front();
      intake_mark = $urandom_range(254);
      intake_beat = 0;
    end
    if (core_running && intake_busy && intake_beat != intake_stop_at) begin
      present = $urandom_range(99) >= intake_gap_pct;
    end
    if (present) begin
      in_valid = 1'b1;
      in_data = intake_block.beat[intake_beat];
      in_band = intake_beat == 0 ? intake_block.band[1:0] : 2'($urandom);
      case (intake_mode)
        LAST_EARLY: in_last = intake_beat == intake_mark;
        LAST_MISSING: in_last = 1'b0;
        LAST_EXTRA: in_last = intake_beat == intake_mark || intake_beat == 255;
        default: in_last = intake_beat == 255;
      endcase
    end else begin
      in_valid = 1'b0;
      in_data = {$urandom, $urandom};
      in_band = 2'($urandom);
      in_last = 1'($urandom);
    end
  endtask

  // Ring clock: sample on the rising edge
  task automatic sample_ring();
    ring_cycle++;
    if (shift_on) begin
      return;
    end
    if (ring_cycle - ring_fall_edge + 1 >= RING_QUIET_FROM) begin
      ring_checks_on = 1'b1;
    end
    ring_quiet = ring_cycle - ring_fall_edge + 1 >= RING_QUIET_FROM && (!ring_rst_n || ring_cycle - ring_rise_edge + 1 <= RING_QUIET_TO);

    if (ring_in_valid) begin
      ring_sent++;
      ring_sent_edge = ring_cycle;
    end

    if (ring_checks_on && ring_quiet && {ring_out_valid, ring_out_sof, ring_out_data} !== '0) begin
      fail($sformatf("ring_out not 0 in ring reset: valid %b sof %b data %h", ring_out_valid, ring_out_sof, ring_out_data));
    end

    // A ring reset drops a frame that the node was forwarding.
    if (!ring_checks_on || !ring_rst_n || ring_quiet) begin
      rx_count = 0;
      return;
    end

    if (ring_out_valid) begin
      if (ring_out_sof) begin
        if (rx_count != 0) begin
          fail($sformatf("forwarded frame cut after %0d beats", rx_count));
        end
        rx_frame[47:32] = ring_out_data;
        rx_first_edge = ring_cycle;
        rx_count = 1;
      end else if (rx_count == 0) begin
        fail("ring_out beat without a frame start");
      end else begin
        if (ring_cycle != rx_prev_edge + 1) begin
          fail("forwarded frame beats not on consecutive ring cycles");
        end
        if (rx_count == 1) begin
          rx_frame[31:16] = ring_out_data;
          rx_count = 2;
        end else begin
          rx_frame[15:0] = ring_out_data;
          rx_count = 0;
          ring_rx.push_back(rx_frame);
          ring_rx_edge.push_back(rx_first_edge);
        end
      end
      rx_prev_edge = ring_cycle;
    end else if (rx_count != 0) begin
      fail("idle cycle inside a forwarded frame");
      rx_count = 0;
    end
  endtask

  // Ring clock: drive on the falling edge
  task automatic drive_ring();
    logic [17:0] beat;

    if (shift_on) begin
      ring_in_valid = 1'b0;
      return;
    end
    // Queued beats wait for the end of a ring reset unless the gate is open.
    if (ring_tx.size() > 0 && (!ring_tx_gate || ring_driven())) begin
      beat = ring_tx.pop_front();
    end else begin
      beat = {1'b0, 1'($urandom), 16'($urandom)};
    end
    ring_in_valid = beat[17];
    ring_in_sof = beat[16];
    ring_in_data = beat[15:0];
  endtask

  // Clocks
  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin : ring_clock
    void'($value$plusargs("seed=%d", seed));
    ring_phase_ns = 0.25 + (((seed * 7919) % 950) / 100.0);
    #(ring_phase_ns);
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  initial begin : core_side
    forever begin
      @(posedge clk);
      sample_core();
      @(negedge clk);
      drive_core();
    end
  end

  initial begin : ring_side
    forever begin
      @(posedge ring_clk);
      sample_ring();
      @(negedge ring_clk);
      drive_ring();
    end
  end

  // Waits
  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_traffic_done(input int limit);
    longint start;
    start = cycle;
    while (!traffic_done() || out_valid) begin
      @(negedge clk);
      if (cycle - last_beat_cycle > limit && cycle - start > limit) begin
        fail($sformatf("no codestream beat for %0d cycles with %0d blocks in flight", limit, blocks_in_flight()));
        $fatal(1, "watchdog");
      end
    end
  endtask

  task automatic wait_blocks_in(input int count, input int limit);
    longint start;
    start = cycle;
    while (blocks_in < count) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("intake took %0d of %0d blocks in %0d cycles", blocks_in, count, limit));
        $fatal(1, "watchdog");
      end
    end
  endtask

  // Ring frames
  function automatic logic [15:0] header(input int hop, input bit write, input bit done, input bit error, input logic [7:0] address);
    return {4'(hop), write, done, error, 1'b0, address};
  endfunction

  task automatic ring_push(input logic [47:0] frame, input int gap_max);
    for (int i = 0; i < 3; i++) begin
      if (i > 0) begin
        repeat ($urandom_range(gap_max)) ring_tx.push_back('0);
      end
      ring_tx.push_back({1'b1, i == 0, frame[47 - 16 * i -: 16]});
    end
  endtask

  // Ring controller. Every frame goes through this one process, which
  // keeps the bench small: Verilator copies a task into each of its callers.
  localparam int EXPECT_NOTHING = 0;
  localparam int EXPECT_VALUE = 1;
  localparam int EXPECT_REFUSED = 2;
  localparam int EXPECT_DONE = 3;
  localparam int EXPECT_ANY = 4;

  event        ring_request;
  bit          ring_busy = 1'b0;
  logic [47:0] request_frame = '0;
  int          request_gap = 0;
  int          request_expect = EXPECT_NOTHING;
  logic [31:0] request_value = '0;
  logic [31:0] request_mask = '0;
  logic [47:0] ring_reply = '0;
  bit          ring_replied = 1'b0;
  int          ring_gap_max = 2;

  // Latency and refusal that the interface gives for a frame, wherever the
  // node's view of the core is sure. A frame racing a core reset has neither.
  task automatic check_latency(input logic [47:0] frame, input logic [47:0] reply, input longint last_edge, input longint latency);
    bit local_frame;
    bit in_reset;
    bit running;
    bit rated;

    local_frame = frame[42] || frame[47:44] != 4'd0 || frame[39:32] == REG_ID || frame[39:32] == REG_RING_STATUS;
    in_reset = last_edge >= core_fall_ring_edge + NODE_IN_RESET_FROM - 1 && (!rst_n || last_edge <= node_running_edge() - 3);
    running = rst_n && last_edge >= node_running_edge();
    rated = period_ns > 1.164 && period_ns < 1.188;
    if (local_frame || in_reset) begin
      if (latency != LOCAL_LATENCY) begin
        fail($sformatf("frame %h came back %0d ring cycles after its last beat, expected %0d", frame, latency, LOCAL_LATENCY));
      end
    end else if (running && rated) begin
      if (latency < CORE_LATENCY_MIN || latency > CORE_LATENCY_MAX) begin
        fail($sformatf("frame %h came back %0d ring cycles after its last beat, expected %0d to %0d", frame, latency, CORE_LATENCY_MIN, CORE_LATENCY_MAX));
      end
    end
    if (in_reset && !local_frame && reply[42:41] != 2'b11) begin
      fail($sformatf("frame %h for a core register came back as %h while the node sees the core in reset", frame, reply));
    end
  endtask

  initial begin : ring_controller
    int     target;
    longint last_edge;
    bit     write;
    bit     refused;
    logic [31:0] value;
    string  what;

    forever begin
      @(ring_request);

      // send, then wait for the frame to come back
      if (ring_rx.size() != 0) begin
        fail($sformatf("frame %h came back unasked", ring_rx[0]));
        ring_rx.delete();
        ring_rx_edge.delete();
      end
      target = ring_sent + 3;
      ring_push(request_frame, request_gap);
      while (ring_sent < target) begin
        @(negedge ring_clk);
      end
      last_edge = ring_sent_edge;
      while (ring_rx.size() == 0 && ring_cycle <= last_edge + REPLY_TIMEOUT) begin
        @(negedge ring_clk);
      end
      ring_replied = ring_rx.size() > 0;
      ring_reply = '0;
      if (ring_replied) begin
        ring_reply = ring_rx.pop_front();
        check_latency(request_frame, ring_reply, last_edge, ring_rx_edge.pop_front() - last_edge);
      end

      // register access at hop count 0
      if (request_expect != EXPECT_NOTHING) begin
        write = request_frame[43];
        value = ring_reply[31:0];
        refused = ring_reply[41];
        what = $sformatf("%s of register %h", write ? "write" : "read", request_frame[39:32]);
        if (!ring_replied) begin
          fail($sformatf("%s: no frame came back", what));
        end else begin
          if (ring_reply[47:42] != {4'd0, write, 1'b1} || ring_reply[40:32] != request_frame[40:32]) begin
            fail($sformatf("%s: reply header %h", what, ring_reply[47:32]));
          end
          if ((refused || write) && value != request_frame[31:0]) begin
            fail($sformatf("%s: reply data %h, sent %h", what, value, request_frame[31:0]));
          end
          if (request_expect == EXPECT_REFUSED && !refused) begin
            fail($sformatf("%s not refused", what));
          end
          if ((request_expect == EXPECT_VALUE || request_expect == EXPECT_DONE) && refused) begin
            fail($sformatf("%s refused", what));
          end
          if (request_expect == EXPECT_VALUE && !refused && (value & request_mask) != (request_value & request_mask)) begin
            fail($sformatf("register %h reads %h, expected %h under mask %h", request_frame[39:32], value, request_value, request_mask));
          end
        end
      end
      ring_busy = 1'b0;
    end
  end

  task automatic ring_request_wait(input logic [47:0] frame, input int gap_max, input int expectation, input logic [31:0] value, input logic [31:0] mask);
    request_frame = frame;
    request_gap = gap_max;
    request_expect = expectation;
    request_value = value;
    request_mask = mask;
    ring_busy = 1'b1;
    -> ring_request;
    wait (!ring_busy);
  endtask

  task automatic ring_frame(input logic [47:0] frame, input int gap_max, output logic [47:0] reply, output bit replied);
    ring_request_wait(frame, gap_max, EXPECT_NOTHING, '0, '0);
    reply = ring_reply;
    replied = ring_replied;
  endtask

  // Register access through the node at hop count 0
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] value, output bit refused);
    ring_request_wait({header(0, write, 0, 0, address), data}, ring_gap_max, EXPECT_ANY, '0, '0);
    value = ring_reply[31:0];
    refused = ring_reply[41];
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    ring_request_wait({header(0, 1'b0, 0, 0, address), 32'($urandom)}, ring_gap_max, EXPECT_DONE, '0, '0);
    value = ring_reply[31:0];
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    ring_request_wait({header(0, 1'b1, 0, 0, address), data}, ring_gap_max, EXPECT_DONE, '0, '0);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask);
    ring_request_wait({header(0, 1'b0, 0, 0, address), 32'($urandom)}, ring_gap_max, EXPECT_VALUE, expected, mask);
  endtask

  task automatic expect_refused(input bit write, input logic [7:0] address);
    ring_request_wait({header(0, write, 0, 0, address), 32'($urandom)}, ring_gap_max, EXPECT_REFUSED, '0, '0);
  endtask

  // Counters against the blocks seen at the ports, with traffic stopped
  task automatic expect_counters();
    expect_register(REG_BLOCKS_IN, blocks_in, '1);
    expect_register(REG_BLOCKS_OUT, blocks_out, '1);
    expect_register(REG_STALL_CYCLES, stall_cycles, '1);
  endtask

  // A counter read under traffic lies between the counts at sending and at
  // reply. BLOCKS_OUT counts at the lanes, up to two beats ahead of the port.
  task automatic expect_counter_between(input logic [7:0] address, ref int count);
    int low;
    int ahead;
    logic [31:0] value;
    ahead = address == REG_BLOCKS_OUT ? 2 : 0;
    low = count;
    reg_read(address, value);
    if (int'(value) < low || int'(value) > count + ahead) begin
      fail($sformatf("register %h reads %0d under traffic, expected %0d to %0d", address, value, low, count + ahead));
    end
  endtask

  // Throughput of a run in which the intake never waits and out_ready is 1
  task automatic report_throughput(input bit figures);
    longint worst;
    longint start_cycle;
    longint end_cycle;
    longint from;
    longint to;
    int     measured;
    int     count;
    int     dry;
    real    samples;
    real    rate;

    count = block_number;
    if (count < 2 * lanes) begin
      fail($sformatf("%0d blocks are too few to measure %0d lanes", count, lanes));
      return;
    end

    // block cycles, between last beats of consecutive blocks of a lane
    worst = 0;
    measured = 0;
    for (int n = lanes; n < count; n++) begin
      if (in_done_cycle[n] + 4 <= out_done_cycle[n - lanes]) begin
        if (out_done_cycle[n] - out_done_cycle[n - lanes] > worst) begin
          worst = out_done_cycle[n] - out_done_cycle[n - lanes];
        end
        measured++;
      end
    end
    if (measured == 0) begin
      fail("every lane waited for input, no block measured");
    end

    // steady state, from every lane busy until the first lane runs dry
    from = in_done_cycle[lanes - 1];
    dry = count - 1;
    for (int n = count - lanes; n < count; n++) begin
      if (out_done_cycle[n] < out_done_cycle[dry]) begin
        dry = n;
      end
    end
    to = out_done_cycle[dry];
    if (to <= from) begin
      fail("no cycle with every lane busy");
      return;
    end

    // samples coded in that window, each block taken as coded at an even pace
    samples = 0.0;
    for (int n = 0; n < count; n++) begin
      start_cycle = in_done_cycle[n];
      if (n >= lanes && out_done_cycle[n - lanes] > start_cycle) begin
        start_cycle = out_done_cycle[n - lanes];
      end
      end_cycle = out_done_cycle[n];
      if (end_cycle > start_cycle && end_cycle > from && start_cycle < to) begin
        samples += 1024.0 * real'((end_cycle < to ? end_cycle : to) - (start_cycle > from ? start_cycle : from)) / real'(end_cycle - start_cycle);
      end
    end
    rate = 1000.0 * samples / real'(to - from);

    $display("throughput: %0d blocks, %0d measured, steady state from cycle %0d to %0d", count, measured, from, to);
    if (figures) begin
      $display("FIGURE block_cycles %0d", worst);
      $display("FIGURE samples_per_kcycle %0d", longint'(rate));
      $display("FIGURE lanes %0d", lanes);
    end else begin
      $display("FIGURE busy_from_ns %0d", longint'(in_done_ns[lanes - 1]));
      $display("FIGURE busy_to_ns %0d", longint'(out_done_ns[dry]));
    end
  endtask

  // Resets, at times unrelated to either clock. The short wait lets the
  // edge records follow before the caller reads them.
  task automatic core_reset_fall();
    #(period_ns * 0.37);
    rst_n = 1'b0;
    #0.01;
  endtask

  task automatic core_reset_rise();
    #(period_ns * 0.61);
    rst_n = 1'b1;
    #0.01;
  endtask

  task automatic wait_core_running();
    while (!core_driven()) begin
      @(negedge clk);
    end
  endtask

  // Return where a frame queued now without gaps has its last beat at the
  // given ring edge, or as early as possible when that edge is too close
  task automatic ring_align(input longint last_edge);
    while (ring_cycle < last_edge - 4) begin
      @(negedge ring_clk);
    end
    if (ring_cycle == last_edge - 4) begin
      @(posedge ring_clk);
      #1.0;
    end else begin
      ring_first_cycle();
    end
  endtask

  task automatic wait_node_running();
    while (ring_cycle < node_running_edge()) begin
      @(negedge ring_clk);
    end
  endtask

  // Return where a beat queued now is driven in the next ring cycle
  task automatic ring_first_cycle();
    #0.01;
    if (!ring_clk) begin
      @(posedge ring_clk);
      #0.5;
    end
  endtask

  task automatic wait_ring_running();
    while (!ring_driven()) begin
      @(negedge ring_clk);
    end
  endtask

  // Stop the intake inside a block and hold the codestream, ahead of a core reset
  task automatic quiet_ports(input int stop_beat);
    longint start;
    ready_pct = 10;
    intake_stop_at = stop_beat;
    start = cycle;
    while (!(intake_busy && intake_beat == stop_beat && !in_valid)) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("intake did not reach beat %0d of a block", stop_beat));
        $fatal(1, "watchdog");
      end
    end
    ready_low = 1'b1;
    start = cycle;
    while (!out_valid) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail("no codestream beat waiting ahead of the core reset");
        $fatal(1, "watchdog");
      end
    end
    core_cycles(2);
  endtask

  // Power-on reset of both domains, then the lane count from ID
  task automatic power_on();
    logic [31:0] id;
    #(ring_phase_ns + 60.0);
    fork
      begin
        @(negedge ring_clk);
        #(3.3);
        ring_rst_n = 1'b1;
      end
      begin
        @(negedge clk);
        core_reset_rise();
      end
    join
    wait_ring_running();
    wait_core_running();

    // lanes from ID, before any block
    reg_read(REG_ID, id);
    lanes = int'(id[11:8]);
    if (id[31:12] != 20'hEBC00 || id[7:0] != 8'h01 || lanes < 1 || lanes > 4) begin
      fail($sformatf("ID reads %h", id));
      $fatal(1, "no lane count");
    end
    $display("ID %h: %0d lanes", id, lanes);
    wait_node_running();
    expect_register(REG_RING_STATUS, 32'h0, '1);
  endtask

  // Runs

  // natural-image workload: throughput figures
  task automatic run_natural();
    load_case("natural");
    cycle_limit = 400000;
    ready_pct = 100;
    intake_gap_pct = 0;
    enqueue("natural", case_block["natural"].size(), 0, LAST_NORMAL);
    wait_traffic_done(40000);
    report_throughput(1'b1);
    expect_counters();
    expect_register(REG_STATUS, 32'h0, '1);
  endtask

  // dense planes in every lane: functional peak power
  task automatic run_dense();
    load_case("dense");
    cycle_limit = 400000;
    ready_pct = 100;
    intake_gap_pct = 0;
    enqueue("dense", case_block["dense"].size(), 0, LAST_NORMAL);
    wait_traffic_done(40000);
    report_throughput(1'b0);
    expect_counters();
  endtask

  // every directed block at full rate
  task automatic run_directed();
    load_case("directed");
    cycle_limit = 400000;
    ready_pct = 100;
    intake_gap_pct = 0;
    enqueue("directed", case_block["directed"].size(), 0, LAST_NORMAL);
    wait_traffic_done(40000);
    expect_counters();
    expect_register(REG_STATUS, 32'h0, '1);
  endtask

  // Blocks of the directed case
  localparam int DIRECTED_ZERO = 0;
  localparam int DIRECTED_R4 = 3;

  // Offsets of the output hold, in cycles from the first intake beat of R4
  localparam int TERMINATION_HOLD_FIRST = 2910;
  localparam int TERMINATION_HOLD_STEP = 4;
  localparam int TERMINATION_HOLDS = 12;
  localparam int TERMINATION_HOLD_END = 3400;

  int termination_hold_shift = 0;
  int termination_holds_reached = 0;

  // MRP termination at a plane change under a held port. In lane 2, R4
  // pushes a word of its raw MRP pass of plane 3 while the termination of that
  // pass waits behind it, with the plane 2 records already queued. The
  // offsets drop out_ready so that this word finds the MRP segment queue
  // full, and the last word of the segment must still carry plane 3. The
  // lane probe counts the holds that reach this state.
  task automatic held_raw_termination(input int offset);
    int lane;
    int first;
    int seen;
    lane = lanes > 2 ? 2 : lanes - 1;
    first = block_number;
    while (first % lanes != lane) begin
      enqueue("directed", 1, DIRECTED_ZERO, LAST_NORMAL);
      first++;
    end
    enqueue("directed", 1, DIRECTED_R4, LAST_NORMAL);
    intake_hold(first, 0);
    intake_stop_at = -1;
    core_cycles(offset + termination_hold_shift);
`ifdef CRUX_EBC_PROBES
    seen = crux_ebc_probe_pkg::held_termination_cycles[lane];
`endif
    ready_low = 1'b1;
    core_cycles(TERMINATION_HOLD_END - offset);
    ready_low = 1'b0;
`ifdef CRUX_EBC_PROBES
    if (crux_ebc_probe_pkg::held_termination_cycles[lane] != seen) begin
      termination_holds_reached++;
    end
`endif
    wait_traffic_done(40000);
  endtask

  // random out_ready and intake gaps, with long output stalls
  task automatic run_backpressure();
    int short_count;
    load_case("short");
    load_case("directed");
    cycle_limit = 600000;
    short_count = case_block["short"].size();
    enqueue("short", short_count, 0, LAST_NORMAL);
    enqueue("directed", case_block["directed"].size(), 0, LAST_NORMAL);
    enqueue("short", short_count, 1, LAST_NORMAL);
    while (!traffic_done()) begin
      case ($urandom_range(5))
        0: ready_pct = 0;
        1: ready_pct = 10;
        2: ready_pct = 50;
        3: ready_pct = 90;
        default: ready_pct = 100;
      endcase
      intake_gap_pct = $urandom_range(2) * 30;
      core_cycles($urandom_range(1500, 100));
    end
    ready_pct = 100;
    wait_traffic_done(40000);

    intake_gap_pct = 0;
    void'($value$plusargs("hold_shift=%d", termination_hold_shift));
    for (int i = 0; i < TERMINATION_HOLDS; i++) begin
      held_raw_termination(TERMINATION_HOLD_FIRST + i * TERMINATION_HOLD_STEP);
    end
`ifdef CRUX_EBC_PROBES
    if (crux_ebc_probe_pkg::lane_probes == 0) begin
      $display("held raw termination not observed: the design has no lane to probe");
    end else begin
      $display("held raw termination reached in %0d of %0d holds", termination_holds_reached, TERMINATION_HOLDS);
      if (termination_holds_reached == 0) begin
        fail("no hold reached the raw MRP termination of plane 3 behind a full segment queue");
      end
    end
`endif
    expect_counters();
  endtask

  // Core reset alone in mid-traffic, with ring accesses during and right after it
  // Ring access right after a core reset: a write in the first ring cycle
  // after the reset ends, with either outcome, or a write or a read that
  // ends at the edge from which the node sees the core running
  localparam int AFTER_FIRST_CYCLE = 0;
  localparam int AFTER_NODE_WRITE = 1;
  localparam int AFTER_NODE_READ = 2;

  task automatic access_after_core_reset(input int kind, inout logic [31:0] scratch);
    logic [31:0] value;
    bit refused;

    if (kind == AFTER_FIRST_CYCLE) begin
      wait_core_running();
      ring_first_cycle();
      value = $urandom;
      reg_access(1'b1, REG_SCRATCH, value, value, refused);
      if (!refused) begin
        scratch = value;
      end
    end else begin
      ring_gap_max = 0;
      ring_align(node_running_edge());
      if (kind == AFTER_NODE_WRITE) begin
        scratch = $urandom;
        reg_write(REG_SCRATCH, scratch);
      end else begin
        expect_register(REG_SCRATCH, scratch, '1);
      end
      ring_gap_max = 2;
    end
  endtask

  task automatic core_reset_mid_traffic(input int stop_beat, input int after);
    logic [31:0] scratch;
    logic [31:0] value;
    bit refused;

    quiet_ports(stop_beat);
    core_reset_fall();

    // during reset: ring registers answer, core registers are refused
    ring_cycles(NODE_IN_RESET_FROM);
    expect_register(REG_ID, {20'hEBC00, 4'(lanes), 8'h01}, '1);
    expect_register(REG_RING_STATUS, 32'h1, '1);
    expect_refused(1'b0, REG_SCRATCH);
    expect_refused(1'b1, REG_CONTROL);
    expect_refused(1'b0, REG_BLOCKS_IN);
    reg_access(1'b1, REG_SCRATCH, 32'hC0DE_0001, value, refused);
    if (!refused) begin
      fail("write of SCRATCH accepted in core reset");
    end

    // traffic in the first cycle after reset ends
    intake_stop_at = -1;
    ready_low = 1'b0;
    ready_pct = 70;
    enqueue("short", 2 * lanes + 1, stop_beat, LAST_NORMAL);
    @(negedge clk);
    core_reset_rise();

    // ring access right after reset
    scratch = 32'h0;
    access_after_core_reset(after, scratch);
    wait_node_running();
    expect_register(REG_RING_STATUS, 32'h0, '1);
    expect_register(REG_SCRATCH, scratch, '1);
    expect_register(REG_CONTROL, 32'h0, '1);
    expect_counter_between(REG_BLOCKS_IN, blocks_in);

    wait_traffic_done(40000);
    expect_counters();
    expect_register(REG_STATUS, 32'h0, '1);
  endtask

  // Ring write racing a core reset: error or done, never performed after the
  // reset. A short reset ends before the node can have seen it.
  task automatic core_reset_racing_write(input int delay, input bit short_reset);
    logic [47:0] reply;
    bit replied;
    logic [31:0] written;
    int target;

    reg_write(REG_SCRATCH, 32'h1357_9BDF);
    written = $urandom;
    target = ring_sent + 3;
    fork
      ring_frame({header(0, 1'b1, 1'b0, 1'b0, REG_SCRATCH), written}, 0, reply, replied);
      begin
        while (ring_sent < target) begin
          @(negedge clk);
        end
        core_cycles(delay);
        core_reset_fall();
        if (short_reset) begin
          core_cycles(3);
        end else begin
          ring_cycles(8);
          @(negedge clk);
        end
        core_reset_rise();
      end
    join
    if (!replied || reply[42] != 1'b1 || reply[31:0] != written) begin
      fail($sformatf("write racing a core reset %0d cycles after its last beat came back as %h", delay, reply));
    end

    // right after reset, the three kinds of access in turn
    written = 32'h0;
    access_after_core_reset(delay % 3, written);
    wait_node_running();
    expect_register(REG_SCRATCH, written, '1);
    ring_cycles(8);
    expect_register(REG_SCRATCH, written, '1);
  endtask

  task automatic run_core_reset();
    int delays[$] = '{0, 1, 2, 3, 4, 5, 6, 7, 9, 11, 13, 16, 18, 19, 20, 21, 22, 23, 27, 32, 38, 45};
    load_case("short");
    cycle_limit = 300000;
    ready_pct = 60;
    intake_gap_pct = 20;
    enqueue("short", 2 * lanes + 2, 0, LAST_NORMAL);
    wait_blocks_in(lanes + 1, 40000);
    core_reset_mid_traffic(100, AFTER_NODE_WRITE);

    ready_pct = 40;
    enqueue("short", 2 * lanes + 2, 1, LAST_NORMAL);
    wait_blocks_in(blocks_in + lanes, 40000);
    core_reset_mid_traffic(201, AFTER_FIRST_CYCLE);

    ready_pct = 100;
    intake_gap_pct = 0;
    foreach (delays[i]) begin
      core_reset_racing_write(delays[i], 1'b0);
      core_reset_racing_write(delays[i], 1'b1);
    end

    enqueue("short", 2 * lanes, 0, LAST_NORMAL);
    wait_traffic_done(40000);
    expect_counters();
  endtask

  // Ring reset alone during a core-register write. The write either reached
  // the core or is never performed; coding goes on meanwhile.
  task automatic ring_reset_racing_write(input int offset, input bit short_reset, inout logic [31:0] scratch);
    logic [47:0] reply;
    bit replied;
    logic [31:0] written;
    logic [31:0] first;
    logic [31:0] second;
    int target;

    written = $urandom;
    target = ring_sent + (offset < 0 ? 3 + offset : 3);
    ring_rx.delete();
    ring_rx_edge.delete();
    ring_push({header(0, 1'b1, 1'b0, 1'b0, REG_SCRATCH), written}, 0);
    while (ring_sent < target) begin
      @(negedge ring_clk);
    end
    ring_cycles(offset < 0 ? 0 : offset);
    #(1.7);
    ring_rst_n = 1'b0;
    ring_tx.delete();

    // a frame sent in reset is never taken
    ring_cycles(RING_QUIET_FROM);
    if (!short_reset) begin
      ring_tx_gate = 1'b0;
      ring_push({header(0, 1'b1, 1'b0, 1'b0, REG_SCRATCH), 32'hDEAD_0000 | 32'(offset)}, 0);
      ring_cycles(5);
      ring_tx_gate = 1'b1;
    end

    // a frame was complete before the reset only if the write was done
    replied = ring_rx.size() > 0;
    reply = replied ? ring_rx[0] : '0;
    ring_rx.delete();
    ring_rx_edge.delete();

    // On odd offsets a frame starts at the first edge after the reset, where
    // beats are ignored, so it is lost. Otherwise the read is queued now and
    // starts at the third edge, from which every beat is taken.
    if (offset % 2 != 0) begin
      @(posedge ring_clk);
      #1.0;
      ring_tx_gate = 1'b0;
      ring_push({header(0, 1'b1, 1'b0, 1'b0, REG_SCRATCH), 32'hBEEF_0000 | 32'(offset)}, 0);
      @(negedge ring_clk);
      #(2.9);
      ring_rst_n = 1'b1;
      while (ring_tx.size() > 0) begin
        @(negedge ring_clk);
      end
      ring_tx_gate = 1'b1;
    end else begin
      #(2.9);
      ring_rst_n = 1'b1;
    end
    reg_read(REG_SCRATCH, first);
    if (first != scratch && first != written) begin
      fail($sformatf("SCRATCH reads %h after a ring reset, expected %h or %h", first, scratch, written));
    end
    if (replied && (reply[41] || first != written)) begin
      fail($sformatf("write returned as %h before the ring reset, SCRATCH reads %h", reply, first));
    end
    ring_cycles(12);
    reg_read(REG_SCRATCH, second);
    if (second != first) begin
      fail($sformatf("SCRATCH changed from %h to %h after a ring reset", first, second));
    end
    scratch = first;
  endtask

  task automatic run_ring_reset();
    int offsets[$] = '{-2, -1, 0, 1, 2, 3, 4, 5, 6, 8, 10};
    logic [31:0] scratch;
    load_case("short");
    cycle_limit = 300000;
    ready_pct = 70;
    intake_gap_pct = 10;
    scratch = 32'h2468_ACE0;
    reg_write(REG_SCRATCH, scratch);
    foreach (offsets[i]) begin
      if (send_queue.size() < 2) begin
        enqueue("short", 4, i, LAST_NORMAL);
      end
      ring_reset_racing_write(offsets[i], 1'b0, scratch);
      ring_reset_racing_write(offsets[i], 1'b1, scratch);
    end
    expect_register(REG_RING_STATUS, 32'h0, '1);
    expect_register(REG_CONTROL, 32'h0, '1);
    wait_traffic_done(40000);
    expect_counters();
    expect_register(REG_STATUS, 32'h0, '1);
  endtask

  // Every register and frame kind
  task automatic run_ring();
    logic [7:0]  unknown[$] = '{8'h02, 8'h03, 8'h0F, 8'h16, 8'h17, 8'h20, 8'h7F, 8'h80, 8'hFF};
    logic [7:0]  read_only[$] = '{REG_ID, REG_RING_STATUS, REG_STATUS, REG_BLOCKS_IN, REG_BLOCKS_OUT, REG_STALL_CYCLES};
    logic [31:0] patterns[$] = '{32'h0000_0000, 32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h0000_0001, 32'h8000_0000};
    logic [47:0] frame;
    logic [47:0] reply;
    bit          replied;
    logic [31:0] scratch;
    logic [31:0] value;
    int          hop;
    int          held_at;
    int          ahead;
    int          sent_count[3];
    int          back_count[3];
    int          end_count[3];

    load_case("short");
    load_case("natural");
    cycle_limit = 300000;

    // reset values
    expect_register(REG_CONTROL, 32'h0, '1);
    expect_register(REG_STATUS, 32'h0, '1);
    expect_register(REG_BLOCKS_IN, 32'h0, '1);
    expect_register(REG_BLOCKS_OUT, 32'h0, '1);
    expect_register(REG_STALL_CYCLES, 32'h0, '1);
    expect_register(REG_SCRATCH, 32'h0, '1);

    // SCRATCH
    foreach (patterns[i]) begin
      reg_write(REG_SCRATCH, patterns[i]);
      expect_register(REG_SCRATCH, patterns[i], '1);
    end
    scratch = $urandom;
    reg_write(REG_SCRATCH, scratch);

    // refused: unknown addresses and read-only registers
    foreach (unknown[i]) begin
      expect_refused(1'b0, unknown[i]);
      expect_refused(1'b1, unknown[i]);
    end
    foreach (read_only[i]) begin
      expect_refused(1'b1, read_only[i]);
    end
    expect_register(REG_ID, {20'hEBC00, 4'(lanes), 8'h01}, '1);
    expect_register(REG_BLOCKS_IN, 32'h0, '1);
    expect_register(REG_SCRATCH, scratch, '1);

    // frames for other nodes pass with the hop count decremented
    for (int i = 0; i < 6; i++) begin
      hop = i == 0 ? 15 : $urandom_range(15, 1);
      frame = {header(hop, 1'($urandom), 1'b0, 1'b0, i < 3 ? REG_SCRATCH : 8'($urandom)), 32'($urandom)};
      ring_frame(frame, 3, reply, replied);
      if (!replied || reply != {4'(hop - 1), frame[43:0]}) begin
        fail($sformatf("frame %h for a later node came back as %h", frame, reply));
      end
    end

    // done frames pass unchanged
    for (int i = 0; i < 6; i++) begin
      frame = {header($urandom_range(15), 1'($urandom), 1'b1, 1'($urandom), i < 3 ? REG_SCRATCH : 8'($urandom)), 32'($urandom)};
      ring_frame(frame, 3, reply, replied);
      if (!replied || reply != frame) begin
        fail($sformatf("done frame %h came back as %h", frame, reply));
      end
    end
    expect_register(REG_SCRATCH, scratch, '1);

    // a frame cut short by a new start is dropped, stray beats are ignored
    ring_tx.push_back({2'b11, header(0, 1'b1, 1'b0, 1'b0, REG_SCRATCH)});
    ring_tx.push_back({2'b10, 16'hBAD0});
    ring_cycles(4);
    reg_read(REG_SCRATCH, value);
    if (value != scratch) begin
      fail($sformatf("a cut frame changed SCRATCH to %h", value));
    end
    ring_tx.push_back({2'b10, 16'hBAD1});
    ring_tx.push_back({2'b10, 16'hBAD2});
    ring_tx.push_back({2'b10, 16'hBAD3});
    ring_cycles(4 + REPLY_TIMEOUT);
    expect_register(REG_SCRATCH, scratch, '1);

    // a frame that arrives while the node holds one is dropped
    ring_push({header(0, 1'b0, 1'b0, 1'b0, REG_SCRATCH), 32'($urandom)}, 0);
    ring_push({header(0, 1'b1, 1'b0, 1'b0, REG_SCRATCH), 32'hFEED_0001}, 0);
    ring_cycles(6 + REPLY_TIMEOUT);
    if (ring_rx.size() != 1 || ring_rx[0][47:32] != header(0, 1'b0, 1'b1, 1'b0, REG_SCRATCH) || ring_rx[0][31:0] != scratch) begin
      fail($sformatf("%0d frames came back from a read followed at once by a write, the first %h", ring_rx.size(), ring_rx.size() > 0 ? ring_rx[0] : '0));
    end
    ring_rx.delete();
    ring_rx_edge.delete();
    expect_register(REG_SCRATCH, scratch, '1);

    // hold stops the intake, before a block and inside one
    hold_off = 1'b0;
    reg_write(REG_CONTROL, 32'h1);
    expect_register(REG_CONTROL, 32'h1, '1);
    in_ready_must_be_low = 1'b1;
    enqueue("short", 2, 0, LAST_NORMAL);
    core_cycles(400);
    if (blocks_in != 0 || block_number != 0) begin
      fail("intake took a block while CONTROL.hold was 1");
    end
    in_ready_must_be_low = 1'b0;
    reg_write(REG_CONTROL, 32'h0);
    core_cycles(4);
    hold_off = 1'b1;
    while (intake_beat < 100) begin
      @(negedge clk);
    end
    hold_off = 1'b0;
    reg_write(REG_CONTROL, 32'h1);
    in_ready_must_be_low = 1'b1;
    held_at = intake_beat;
    core_cycles(400);
    if (intake_beat != held_at) begin
      fail("intake took a beat while CONTROL.hold was 1");
    end
    in_ready_must_be_low = 1'b0;
    reg_write(REG_CONTROL, 32'h0);
    core_cycles(4);
    hold_off = 1'b1;
    wait_traffic_done(40000);
    expect_counters();

    // Lane busy while blocks cannot leave, stall cycles counted. The blocks
    // are large, so that none fits into the queues on its way out.
    ready_low = 1'b1;
    enqueue("natural", lanes, 0, LAST_NORMAL);
    wait_blocks_in(2 + lanes, 40000);
    core_cycles(50);
    expect_register(REG_STATUS, 32'((1 << lanes) - 1), '1);
    expect_counter_between(REG_STALL_CYCLES, stall_cycles);
    ready_low = 1'b0;
    wait_traffic_done(40000);
    expect_register(REG_STATUS, 32'h0, '1);
    expect_counters();

    // counters under random traffic
    ready_pct = 50;
    intake_gap_pct = 30;
    enqueue("short", 3 * lanes, 1, LAST_NORMAL);
    for (int i = 0; i < 4; i++) begin
      expect_counter_between(REG_BLOCKS_IN, blocks_in);
      expect_counter_between(REG_BLOCKS_OUT, blocks_out);
      expect_counter_between(REG_STALL_CYCLES, stall_cycles);
    end
    wait_traffic_done(40000);
    expect_counters();

    // unused CONTROL bits are ignored and read 0
    reg_write(REG_CONTROL, 32'hFFFF_FFFC);
    expect_register(REG_CONTROL, 32'h0, '1);
    expect_counters();
    hold_off = 1'b0;
    reg_write(REG_CONTROL, 32'hFFFF_FFFD);
    expect_register(REG_CONTROL, 32'h1, '1);
    reg_write(REG_CONTROL, 32'h0);
    core_cycles(4);
    hold_off = 1'b1;

    // Clear under traffic: what is counted afterwards lies between the
    // events since the write was sent and those since it came back.
    enqueue("short", 2 * lanes, 2, LAST_NORMAL);
    core_cycles(300);
    sent_count = '{blocks_in, blocks_out, stall_cycles};
    reg_write(REG_CONTROL, 32'h2);
    back_count = '{blocks_in, blocks_out, stall_cycles};
    wait_traffic_done(40000);
    end_count = '{blocks_in, blocks_out, stall_cycles};
    foreach (end_count[i]) begin
      ahead = i == 1 ? 2 : 0;
      reg_read(REG_BLOCKS_IN + 8'(i), value);
      if (int'(value) < end_count[i] - back_count[i] - ahead || int'(value) > end_count[i] - sent_count[i] + ahead) begin
        fail($sformatf("register %h reads %0d after a clear under traffic, expected %0d to %0d", REG_BLOCKS_IN + 8'(i), value, end_count[i] - back_count[i] - ahead, end_count[i] - sent_count[i] + ahead));
      end
      end_count[i] = int'(value);
    end
    blocks_in = end_count[0];
    blocks_out = end_count[1];
    stall_cycles = end_count[2];
    expect_counters();

    // clear, alone and with hold
    reg_write(REG_CONTROL, 32'h2);
    blocks_in = 0;
    blocks_out = 0;
    stall_cycles = 0;
    expect_register(REG_CONTROL, 32'h0, '1);
    expect_counters();
    hold_off = 1'b0;
    reg_write(REG_CONTROL, 32'h3);
    expect_register(REG_CONTROL, 32'h1, '1);
    reg_write(REG_CONTROL, 32'h0);
    core_cycles(4);
    hold_off = 1'b1;
    expect_register(REG_SCRATCH, scratch, '1);
    ready_pct = 100;
    intake_gap_pct = 0;
    enqueue("short", 1, 0, LAST_NORMAL);
    wait_traffic_done(40000);
    expect_counters();
  endtask

  // in_last wrong: early, missing and extra; blocks still end after 256 beats
  task automatic error_block(input int mode, input int first);
    enqueue("short", 1, first, mode);
    enqueue("short", 1, first + 1, LAST_NORMAL);
    wait_traffic_done(40000);
    expect_register(REG_STATUS, FRAME_ERROR, '1);
    expect_counters();
    reg_write(REG_CONTROL, 32'h2);
    blocks_in = 0;
    blocks_out = 0;
    stall_cycles = 0;
    expect_register(REG_STATUS, 32'h0, '1);
  endtask

  task automatic run_frame_error();
    load_case("short");
    cycle_limit = 300000;
    ready_pct = 80;
    intake_gap_pct = 10;
    enqueue("short", lanes + 1, 0, LAST_NORMAL);
    wait_traffic_done(40000);
    expect_register(REG_STATUS, 32'h0, '1);
    expect_counters();

    error_block(LAST_EARLY, 1);

    // the flag is sticky across good blocks
    enqueue("short", 1, 0, LAST_MISSING);
    enqueue("short", 2, 1, LAST_NORMAL);
    wait_traffic_done(40000);
    expect_register(REG_STATUS, FRAME_ERROR, '1);
    enqueue("short", 1, 2, LAST_NORMAL);
    wait_traffic_done(40000);
    expect_register(REG_STATUS, FRAME_ERROR, '1);
    expect_counters();
    reg_write(REG_CONTROL, 32'h2);
    blocks_in = 0;
    blocks_out = 0;
    stall_cycles = 0;
    expect_register(REG_STATUS, 32'h0, '1);

    error_block(LAST_EXTRA, 2);
    error_block(LAST_MISSING, 3);
    error_block(LAST_EARLY, 0);
  endtask

  // Hold the intake before a beat of a block, counted from reset
  task automatic intake_hold(input int number, input int beat);
    longint start;
    int started;
    started = beat == 0 ? number : number + 1;
    start = cycle;
    while (block_number < started) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("intake did not reach block %0d", number));
        $fatal(1, "watchdog");
      end
    end
    intake_stop_at = beat;
    while (!(intake_busy && block_number == started && intake_beat == beat && !in_valid)) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("intake did not reach beat %0d of block %0d", beat, number));
        $fatal(1, "watchdog");
      end
    end
  endtask

  // Blocks of the sparse case
  localparam int SPARSE_ZERO = 0;
  localparam int SPARSE_FOUR_PLANES = 1;
  localparam int SPARSE_ONE_PLANE = 4;
  localparam int SPARSE_TWO_PLANES = 5;
  localparam int HOLD_SETTLE = 3000;

  // Offsets of the last beat from the release of out_ready, in cycles. The
  // RTL lines the descriptor up with the start at -2.
  localparam int RACE_LATEST = 4;
  localparam int RACE_OFFSETS = 12;

  // Descriptor arriving as the lane starts the block ahead of it. With
  // out_ready low, the next two lanes fill the port queue with their markers,
  // so the target lane keeps its first all-zero block (C) busy, and the
  // second one (D) waits in its descriptor queue. The last beat of the third
  // block (E) is then taken at an offset from the release of out_ready. One
  // offset makes the descriptor of E arrive in the cycle in which D starts.
  task automatic descriptor_race(input int offset, input int last_block);
    int first;
    first = block_number;
    ready_low = 1'b1;
    repeat (8) enqueue("sparse", 1, SPARSE_ZERO, LAST_NORMAL);
    enqueue("sparse", 1, last_block, LAST_NORMAL);
    intake_hold(first + 8, 255);
    core_cycles(50);
    if (offset >= 0) begin
      ready_low = 1'b0;
      core_cycles(offset);
      intake_stop_at = -1;
    end else begin
      intake_stop_at = -1;
      core_cycles(-offset);
      ready_low = 1'b0;
    end
    wait_traffic_done(40000);

    // one more block, so that the next race targets the next lane
    enqueue("sparse", 1, SPARSE_ZERO, LAST_NORMAL);
    wait_traffic_done(40000);
  endtask

  // Engine output held with out_ready low. A four-plane block whose segments
  // fit one beat each leaves at most two words in each segment queue, with
  // the third word of each pass still in its engine, so the lane finishes
  // every sweep and frees the bank. The next block for that lane, two blocks
  // later, must then be taken at once.
  task automatic held_output_bank(input int block);
    int first;
    first = block_number;
    ready_low = 1'b1;
    enqueue("sparse", 1, block, LAST_NORMAL);
    repeat (6) enqueue("sparse", 1, SPARSE_ZERO, LAST_NORMAL);
    intake_hold(first + 6, 0);
    core_cycles(HOLD_SETTLE);
    for (int i = 0; i < 8; i++) begin
      @(posedge clk);
      #0.01;
      if (in_ready !== 1'b1) begin
        fail($sformatf("in_ready is 0 before block %0d, whose lane has a free bank while out_ready is low", first + 6));
      end
    end
    @(negedge clk);
    intake_stop_at = -1;
    ready_low = 1'b0;
    wait_traffic_done(40000);
  endtask

  // Round-robin after a long hold. Every lane codes a four-plane block with
  // out_ready low. Its first three sweeps cannot stall, so each pass has the
  // words of its first two segments waiting, less the two beats in the port
  // queue. Each such stream must leave among the next 3 * LANES beats.
  task automatic held_output_round_robin();
    int ready_words[4][3];
    bit served;
    longint start;
    string streams;
    ready_low = 1'b1;
    for (int l = 0; l < lanes; l++) begin
      enqueue("sparse", 1, SPARSE_FOUR_PLANES + l % 3, LAST_NORMAL);
    end
    wait_blocks_in(blocks_in + lanes, 40000);
    core_cycles(HOLD_SETTLE);
    foreach (ready_words[l, p]) begin
      ready_words[l][p] = l < lanes ? 2 : 0;
    end
    beat_log.delete();
    beat_log_on = 1'b1;
    ready_low = 1'b0;
    start = cycle;
    while (beat_log.size() < 2 + 3 * lanes) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("%0d beats left after out_ready rose", beat_log.size()));
        $fatal(1, "watchdog");
      end
    end
    beat_log_on = 1'b0;
    for (int i = 0; i < 2; i++) begin
      ready_words[beat_log[i] / 4][beat_log[i] % 4]--;
    end
    streams = "";
    foreach (beat_log[i]) begin
      streams = {streams, $sformatf(" %0d.%0d", beat_log[i] / 4, beat_log[i] % 4)};
    end
    for (int l = 0; l < lanes; l++) begin
      for (int p = 0; p < 3; p++) begin
        served = 1'b0;
        for (int i = 2; i < beat_log.size(); i++) begin
          served = served || beat_log[i] == 4 * l + p;
        end
        if (ready_words[l][p] > 0 && !served) begin
          fail($sformatf("lane %0d pass %0d waited for more than %0d beats with a word ready, lane.pass of the first beats:%s", l, p, 3 * lanes - 1, streams));
        end
      end
    end
    wait_traffic_done(40000);
  endtask

  task automatic run_queues();
    load_case("sparse");
    cycle_limit = 400000;
    ready_pct = 100;
    intake_gap_pct = 0;

    // Races from late to early, each offset for every lane in turn. The
    // last block alternates, so a descriptor that was lost shows as another
    // block.
    for (int i = 0; i < RACE_OFFSETS * lanes; i++) begin
      descriptor_race(RACE_LATEST - i / lanes, (i / lanes) % 2 == 0 ? SPARSE_ONE_PLANE : SPARSE_TWO_PLANES);
    end

    for (int l = 0; l < lanes; l++) begin
      held_output_bank(SPARSE_FOUR_PLANES + l % 3);
    end
    held_output_round_robin();
    expect_counters();
    expect_register(REG_STATUS, 32'h0, '1);
  endtask

  // scan shift with random fill: activity for the shift power
  task automatic set_scan_clock(input int group, input logic level);
    case (group)
      0: scan_clk0 = level;
      1: scan_clk1 = level;
      2: scan_clk2 = level;
      default: scan_clk3 = level;
    endcase
  endtask

  task automatic shift_group(input int group);
    int chains_per_group;
    chains_per_group = SCAN_CHAINS / SCAN_GROUPS;
    #(group * SHIFT_PERIOD_NS / SCAN_GROUPS);
    repeat (SHIFT_CYCLES) begin
      set_scan_clock(group, 1'b1);
      #(SCAN_INPUT_DELAY_NS);
      for (int chain = group * chains_per_group; chain < (group + 1) * chains_per_group; chain++) begin
        scan_in[chain] = 1'($urandom);
      end
      #(SHIFT_HIGH_NS - SCAN_INPUT_DELAY_NS);
      set_scan_clock(group, 1'b0);
      #(SHIFT_PERIOD_NS - SHIFT_HIGH_NS);
    end
  endtask

  // The functional clocks keep running, but the group muxes pass only the
  // scan clocks. Nothing at the ports is known in shift: the RTL has no chains.
  task automatic run_shift();
    real start_ns;

    core_cycles(2);
    shift_on = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    start_ns = ($floor($realtime / SHIFT_PERIOD_NS) + 2.0) * SHIFT_PERIOD_NS;
    #(start_ns - $realtime);
    for (int group = 0; group < SCAN_GROUPS; group++) begin
      fork
        automatic int fixed = group;
        shift_group(fixed);
      join_none
    end
    wait fork;
    $display("FIGURE shift_from_ns %0d", longint'(start_ns));
    $display("FIGURE shift_to_ns %0d", longint'(start_ns + SHIFT_CYCLES * SHIFT_PERIOD_NS));
  endtask

`ifdef CRUX_EBC_PROBES
  // Bound checkers: every engine and every lane, or none in a netlist
  task automatic check_probes();
    int checks;
    int probes;
    checks = crux_ebc_probe_pkg::byte_out_checks;
    probes = crux_ebc_probe_pkg::lane_probes;
    if (checks == 0 && probes == 0) begin
      $display("bound checks: none, the design has no MQ byte-out stage or lane of its own");
      return;
    end
    if (checks != 3 * lanes || probes != lanes) begin
      fail($sformatf("bound checks on %0d engines and %0d lanes, expected %0d and %0d", checks, probes, 3 * lanes, lanes));
    end
    $display("byte-out check on %0d engines: %0d decisions with two bytes out", checks, crux_ebc_probe_pkg::two_byte_decisions);
  endtask
`endif

  // Each run is a process of its own, which keeps the generated code of any
  // one process small enough to compile quickly.
  string runs[$] = '{"natural", "dense", "directed", "backpressure", "core_reset", "ring_reset", "ring", "frame_error", "queues", "shift"};
  bit    run_started = 1'b0;
  bit    run_finished = 1'b0;

  initial begin : natural
    wait (run_started);
    if (test_name == "natural") begin
      run_natural();
      run_finished = 1'b1;
    end
  end

  initial begin : dense
    wait (run_started);
    if (test_name == "dense") begin
      run_dense();
      run_finished = 1'b1;
    end
  end

  initial begin : directed
    wait (run_started);
    if (test_name == "directed") begin
      run_directed();
      run_finished = 1'b1;
    end
  end

  initial begin : backpressure
    wait (run_started);
    if (test_name == "backpressure") begin
      run_backpressure();
      run_finished = 1'b1;
    end
  end

  initial begin : core_reset
    wait (run_started);
    if (test_name == "core_reset") begin
      run_core_reset();
      run_finished = 1'b1;
    end
  end

  initial begin : ring_reset
    wait (run_started);
    if (test_name == "ring_reset") begin
      run_ring_reset();
      run_finished = 1'b1;
    end
  end

  initial begin : ring
    wait (run_started);
    if (test_name == "ring") begin
      run_ring();
      run_finished = 1'b1;
    end
  end

  initial begin : frame_error
    wait (run_started);
    if (test_name == "frame_error") begin
      run_frame_error();
      run_finished = 1'b1;
    end
  end

  initial begin : queues
    wait (run_started);
    if (test_name == "queues") begin
      run_queues();
      run_finished = 1'b1;
    end
  end

  initial begin : shift
    wait (run_started);
    if (test_name == "shift") begin
      run_shift();
      run_finished = 1'b1;
    end
  end

  // Main sequence
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run %s, seed %0d, clk %0.3f ns", test_name, seed, period_ns);
    if (runs.find_first_index(name) with (name == test_name) .size() == 0) begin
      fail($sformatf("unknown test %s", test_name));
      $fatal(1, "unknown test");
    end

    power_on();
    run_started = 1'b1;
    wait (run_finished);

    // nothing left over, unless the chains have shifted
    core_cycles(20);
    if (!shift_on && out_valid) begin
      fail("codestream beat left over at the end");
    end
    if (!shift_on && ring_rx.size() != 0) begin
      fail($sformatf("frame %h came back unasked", ring_rx[0]));
    end
    $display("%s: %0d blocks, %0d cycles", test_name, block_number, cycle);
`ifdef CRUX_EBC_PROBES
    check_probes();
`endif
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
