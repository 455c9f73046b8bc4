// Ring node and core register bench: frames, registers, errors, latency, and
// each reset alone in mid-access and in the first cycle after it
`timescale 1ns / 1ps

module periphery_ring_tb;

  localparam int LANES = 4;
  localparam real CORE_HALF = 0.588;
  localparam real RING_HALF = 5.0;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_RING_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h10;
  localparam logic [7:0] ADDRESS_STATUS = 8'h11;
  localparam logic [7:0] ADDRESS_BLOCKS_IN = 8'h12;
  localparam logic [7:0] ADDRESS_BLOCKS_OUT = 8'h13;
  localparam logic [7:0] ADDRESS_STALL_CYCLES = 8'h14;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h15;

  // Clocks and resets, synchronized as in the top level
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_reset_synced;
  logic core_reset = 1'b1;
  logic ring_reset;

  always #(CORE_HALF) clk = ~clk;

  initial begin
    #(3.3);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  ebc_reset_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (core_reset_synced)
  );

  always_ff @(posedge clk) begin
    core_reset <= core_reset_synced;
  end

  ebc_reset_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .reset (ring_reset)
  );

  // Units
  logic             ring_in_valid = 1'b0;
  logic             ring_in_sof = 1'b0;
  logic [15:0]      ring_in_data = '0;
  logic             ring_out_valid;
  logic             ring_out_sof;
  logic [15:0]      ring_out_data;
  logic             register_request;
  logic             register_write;
  logic [7:0]       register_address;
  logic [31:0]      register_write_data;
  logic [31:0]      register_read_data;
  logic             register_error;
  logic [LANES-1:0] lane_busy = '0;
  logic [LANES-1:0] lane_block_done = '0;
  logic             block_accepted = 1'b0;
  logic             frame_error = 1'b0;
  logic             beat_stalled = 1'b0;
  logic             intake_hold;

  ebc_ring_node #(
    .LANES (LANES)
  ) dut (
    .ring_clk            (ring_clk),
    .ring_reset          (ring_reset),
    .ring_in_valid       (ring_in_valid),
    .ring_in_sof         (ring_in_sof),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_sof        (ring_out_sof),
    .ring_out_data       (ring_out_data),
    .clk                 (clk),
    .reset               (core_reset),
    .register_request    (register_request),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .register_error      (register_error)
  );

  ebc_registers #(
    .LANES (LANES)
  ) registers (
    .clk             (clk),
    .reset           (core_reset),
    .test_enable     (1'b0),
    .request         (register_request),
    .write           (register_write),
    .address         (register_address),
    .write_data      (register_write_data),
    .read_data       (register_read_data),
    .error           (register_error),
    .lane_busy       (lane_busy),
    .lane_block_done (lane_block_done),
    .block_accepted  (block_accepted),
    .frame_error     (frame_error),
    .beat_stalled    (beat_stalled),
    .intake_hold     (intake_hold)
  );

  int checks = 0;
  int failures = 0;

  // Bookkeeping of the sequences
  int          events_done_total = 0;
  logic [31:0] scratch_now = '0;
  int          latency_min = 1000;
  int          latency_max = 0;
  int          core_refusals = 0;
  int          ring_writes_kept = 0;
  int          ring_early_answers = 0;
  int          first_cycle_refusals = 0;
  int          cut_frames = 0;
  int          ring_first_edge_ignored = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures < 30) begin
        $display("FAIL %0t: %s", $time, message);
      end
    end
  endtask

  // Stimulus changes away from the clock edges
  task automatic ring_tick();
    @(posedge ring_clk);
    #1;
  endtask

  task automatic core_tick();
    @(posedge clk);
    #0.1;
  endtask

  // Ring monitors
  //
  // Frames leaving the node are collected with the ring cycle of their first
  // beat. The last input beat's cycle gives the latency.
  int          ring_cycle = 0;
  int          last_in_cycle = 0;
  logic [15:0] out_frame [$][3];
  int          out_latency [$];
  logic [15:0] collecting [3];
  int          collected = 0;
  bit          ring_reset_before = 1'b1;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_in_valid) begin
      last_in_cycle <= ring_cycle;
    end
    if (ring_reset && ring_reset_before) begin
      check(!ring_out_valid && !ring_out_sof && ring_out_data == '0, "ring output not 0 in ring reset");
    end
    ring_reset_before <= ring_reset;
    if (collected > 0) begin
      check(ring_out_valid && !ring_out_sof, "frame beats are not consecutive");
    end
    if (ring_out_valid) begin
      if (ring_out_sof) begin
        check(collected == 0, "sof inside a frame");
        collected = 0;
        out_latency.push_back(ring_cycle - last_in_cycle);
      end
      collecting[collected] = ring_out_data;
      collected++;
      if (collected == 3) begin
        out_frame.push_back(collecting);
        collected = 0;
      end
    end
    // a frame being sent when the ring reset came is cut short
    if (ring_reset && collected > 0) begin
      collected = 0;
      cut_frames++;
    end
  end

  // How long the node sees the core in reset, in ring_clk edges counted
  // from the fall and the rise of rst_n
  int fall_edges = 0;
  int rise_edges = 0;
  bit seen_before = 1'b1;

  always @(negedge rst_n) begin
    fall_edges = ring_cycle;
  end

  always @(posedge rst_n) begin
    rise_edges = ring_cycle;
  end

  always @(posedge ring_clk) begin
    if (dut.core_reset_seen && !seen_before) begin
      check(ring_cycle <= fall_edges + 4, $sformatf("core reset seen at edge %0d after the fall", ring_cycle - fall_edges));
    end
    if (!dut.core_reset_seen && seen_before && rst_n) begin
      check(ring_cycle <= rise_edges + 4 || ring_cycle <= fall_edges + 8,
            $sformatf("core seen out of reset at edge %0d after the rise, %0d after the fall", ring_cycle - rise_edges, ring_cycle - fall_edges));
    end
    seen_before <= dut.core_reset_seen;
  end

  // Core register requests seen by the registers
  int          request_count = 0;
  logic [31:0] last_request_data;
  logic [7:0]  last_request_address;
  logic        last_request_write;

  always @(posedge clk) begin
    if (register_request && !core_reset) begin
      request_count++;
      last_request_data = register_write_data;
      last_request_address = register_address;
      last_request_write = register_write;
    end
  end

  // Frames
  function automatic logic [15:0] header(input int hop, input bit write, input bit done, input bit error, input logic [7:0] address);
    return {4'(hop), write, done, error, 1'b0, address};
  endfunction

  int beat_gap_max = 0;

  task automatic send_beat(input bit sof, input logic [15:0] data);
    ring_in_valid = 1'b1;
    ring_in_sof = sof;
    ring_in_data = data;
    ring_tick();
    ring_in_valid = 1'b0;
    ring_in_sof = 1'b0;
    ring_in_data = 16'($urandom);
    if (beat_gap_max > 0) begin
      repeat ($urandom % (beat_gap_max + 1)) ring_tick();
    end
  endtask

  task automatic send_frame(input logic [15:0] first, input logic [31:0] data);
    send_beat(1'b1, first);
    send_beat(1'b0, data[31:16]);
    send_beat(1'b0, data[15:0]);
  endtask

  // Called when a reset input rises: the first beat is sampled at the given
  // ring_clk edge after that.
  task automatic send_frame_from_edge(input int edge_number, input logic [15:0] first, input logic [31:0] data);
    if (edge_number > 1) begin
      repeat (edge_number - 1) @(posedge ring_clk);
      #1;
    end
    send_frame(first, data);
  endtask

  // Waits for the next frame from the node; returns 0 if none comes.
  task automatic receive_frame(output bit received, output logic [15:0] first, output logic [31:0] data, input int limit);
    int count;
    count = 0;
    while (out_frame.size() == 0 && count < limit) begin
      ring_tick();
      count++;
    end
    received = out_frame.size() > 0;
    first = '0;
    data = '0;
    if (received) begin
      first = out_frame[0][0];
      data = {out_frame[0][1], out_frame[0][2]};
      void'(out_frame.pop_front());
    end
  endtask

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data_in,
                        output logic [31:0] data_out, output bit error);
    bit          received;
    logic [15:0] first;
    send_frame(header(0, write, 1'b0, 1'b0, address), data_in);
    receive_frame(received, first, data_out, 100);
    check(received, $sformatf("no answer for address %02h", address));
    check(first[15:12] == 4'd0 && first[11] == write && first[10] && first[8] == 1'b0 && first[7:0] == address,
          $sformatf("answer header %04h for address %02h", first, address));
    error = first[9];
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    bit          error;
    logic [31:0] probe;
    probe = $urandom;
    access(1'b0, address, probe, value, error);
    check(!error, $sformatf("read of %02h refused", address));
    check(value == expected, $sformatf("read of %02h gave %08h, expected %08h", address, value, expected));
  endtask

  task automatic write_expect(input logic [7:0] address, input logic [31:0] value, input bit refused);
    logic [31:0] echo;
    bit          error;
    access(1'b1, address, value, echo, error);
    check(error == refused, $sformatf("write of %02h: error %0d, expected %0d", address, error, refused));
    check(echo == value, $sformatf("write of %02h did not forward its data", address));
  endtask

  task automatic read_refused(input logic [7:0] address);
    logic [31:0] value;
    bit          error;
    logic [31:0] probe;
    probe = $urandom;
    access(1'b0, address, probe, value, error);
    check(error, $sformatf("read of %02h not refused", address));
    check(value == probe, $sformatf("refused read of %02h changed the data", address));
  endtask

  // Core events
  task automatic pulse_events(input int accepted, input int done_rounds, input int stalls, input bit error_pulse);
    int count;
    int done_total;
    done_total = 0;
    count = 0;
    while (count < accepted || count < done_rounds || count < stalls) begin
      block_accepted = count < accepted;
      lane_block_done = (count < done_rounds) ? LANES'($urandom) : '0;
      done_total += $countones(lane_block_done);
      beat_stalled = count < stalls;
      frame_error = error_pulse && count == 0;
      core_tick();
      count++;
    end
    block_accepted = 1'b0;
    lane_block_done = '0;
    beat_stalled = 1'b0;
    frame_error = 1'b0;
    events_done_total += done_total;
  endtask

  task automatic wait_core_seen_out_of_reset();
    int count;
    logic [31:0] value;
    bit error;
    count = 0;
    do begin
      access(1'b0, ADDRESS_RING_STATUS, 32'd0, value, error);
      count++;
    end while (value[0] && count < 20);
    check(!value[0], "node still sees the core in reset");
  endtask

  // Sequences
  task automatic register_tests();
    logic [31:0] value;
    logic [31:0] scratch;
    int          requests_then;

    // Identity and ring status
    read_expect(ADDRESS_ID, 32'hEBC0_0001 | (32'(LANES) << 8));
    read_expect(ADDRESS_RING_STATUS, 32'd0);
    write_expect(ADDRESS_ID, 32'h1234_5678, 1'b1);
    write_expect(ADDRESS_RING_STATUS, 32'h0000_0001, 1'b1);

    // Reset values
    read_expect(ADDRESS_CONTROL, 32'd0);
    read_expect(ADDRESS_STATUS, 32'd0);
    read_expect(ADDRESS_BLOCKS_IN, 32'd0);
    read_expect(ADDRESS_BLOCKS_OUT, 32'd0);
    read_expect(ADDRESS_STALL_CYCLES, 32'd0);
    read_expect(ADDRESS_SCRATCH, 32'd0);

    // Scratch and hold
    requests_then = request_count;
    for (int k = 0; k < 8; k++) begin
      scratch = $urandom;
      write_expect(ADDRESS_SCRATCH, scratch, 1'b0);
      read_expect(ADDRESS_SCRATCH, scratch);
    end
    check(request_count - requests_then == 16, $sformatf("%0d requests for 16 accesses", request_count - requests_then));
    write_expect(ADDRESS_CONTROL, 32'hFFFF_FFFD, 1'b0);
    core_tick();
    check(intake_hold, "hold not set");
    read_expect(ADDRESS_CONTROL, 32'd1);
    write_expect(ADDRESS_CONTROL, 32'd0, 1'b0);
    core_tick();
    check(!intake_hold, "hold not cleared");

    // Read-only registers and unknown addresses
    write_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, 1'b1);
    write_expect(ADDRESS_BLOCKS_IN, 32'd5, 1'b1);
    write_expect(ADDRESS_BLOCKS_OUT, 32'd5, 1'b1);
    write_expect(ADDRESS_STALL_CYCLES, 32'd5, 1'b1);
    read_expect(ADDRESS_BLOCKS_IN, 32'd0);
    read_refused(8'h02);
    read_refused(8'h0F);
    read_refused(8'h16);
    read_refused(8'hFF);
    write_expect(8'h02, 32'd1, 1'b1);
    write_expect(8'h16, 32'd1, 1'b1);
    write_expect(8'hFF, 32'd1, 1'b1);

    // Counters, status and clear
    lane_busy = LANES'(4'b1010);
    pulse_events(37, 25, 301, 1'b1);
    repeat (4) core_tick();
    read_expect(ADDRESS_BLOCKS_IN, 32'd37);
    read_expect(ADDRESS_BLOCKS_OUT, 32'(events_done_total));
    read_expect(ADDRESS_STALL_CYCLES, 32'd301);
    value = '0;
    value[LANES-1:0] = lane_busy;
    value[8] = 1'b1;
    read_expect(ADDRESS_STATUS, value);
    write_expect(ADDRESS_CONTROL, 32'd2, 1'b0);
    read_expect(ADDRESS_CONTROL, 32'd0);
    read_expect(ADDRESS_BLOCKS_IN, 32'd0);
    read_expect(ADDRESS_BLOCKS_OUT, 32'd0);
    read_expect(ADDRESS_STALL_CYCLES, 32'd0);
    value[8] = 1'b0;
    read_expect(ADDRESS_STATUS, value);
    lane_busy = '0;
    events_done_total = 0;

    // Every lane finishing in the same cycle
    lane_block_done = '1;
    core_tick();
    lane_block_done = '0;
    repeat (4) core_tick();
    read_expect(ADDRESS_BLOCKS_OUT, 32'(LANES));
    write_expect(ADDRESS_CONTROL, 32'd2, 1'b0);

    // Counting goes on during ring traffic
    fork
      pulse_events(500, 0, 0, 1'b0);
      repeat (3) read_expect(ADDRESS_SCRATCH, scratch);
    join
    repeat (4) core_tick();
    read_expect(ADDRESS_BLOCKS_IN, 32'd500);
    write_expect(ADDRESS_CONTROL, 32'd2, 1'b0);
    scratch_now = scratch;
  endtask

  task automatic frame_tests();
    bit          received;
    logic [15:0] first;
    logic [31:0] data;
    int          latency;

    // Pass-through with hop count
    for (int hop = 1; hop < 16; hop++) begin
      logic [15:0] sent;
      sent = header(hop, hop % 2, 1'b0, hop % 3 == 0, 8'(hop * 17));
      send_frame(sent, 32'hCAFE_0000 + 32'(hop));
      receive_frame(received, first, data, 50);
      check(received, "pass-through frame lost");
      check(first == {sent[15:12] - 4'd1, sent[11:0]}, $sformatf("hop %0d forwarded as %04h", hop, first));
      check(data == 32'hCAFE_0000 + 32'(hop), "pass-through data changed");
    end

    // Done frames pass unchanged, for this node too
    for (int hop = 0; hop < 3; hop++) begin
      logic [15:0] sent;
      sent = header(hop, 1'b1, 1'b1, hop == 1, ADDRESS_SCRATCH);
      send_frame(sent, 32'h0BAD_F00D);
      receive_frame(received, first, data, 50);
      check(received && first == sent && data == 32'h0BAD_F00D, "done frame changed");
    end
    read_expect(ADDRESS_SCRATCH, scratch_now);

    // Latency of frames the node answers itself or passes on
    out_latency.delete();
    send_frame(header(2, 1'b0, 1'b0, 1'b0, 8'h00), 32'd0);
    receive_frame(received, first, data, 50);
    send_frame(header(0, 1'b0, 1'b0, 1'b0, ADDRESS_ID), 32'd0);
    receive_frame(received, first, data, 50);
    foreach (out_latency[i]) begin
      check(out_latency[i] == 3, $sformatf("local latency %0d cycles", out_latency[i]));
    end

    // Latency of core registers
    out_latency.delete();
    repeat (40) begin
      read_expect(ADDRESS_SCRATCH, scratch_now);
      repeat ($urandom % 3) ring_tick();
      #($urandom % 1000 / 100.0);
    end
    foreach (out_latency[i]) begin
      latency = out_latency[i];
      if (latency < latency_min) begin
        latency_min = latency;
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
    end
    check(latency_min >= 7 && latency_max <= 8, $sformatf("core latency %0d to %0d cycles", latency_min, latency_max));

    // Gaps between beats
    beat_gap_max = 4;
    for (int k = 0; k < 6; k++) begin
      scratch_now = $urandom;
      write_expect(ADDRESS_SCRATCH, scratch_now, 1'b0);
      read_expect(ADDRESS_SCRATCH, scratch_now);
    end
    beat_gap_max = 0;

    // A new sof drops the frame it cuts short; stray beats are ignored
    send_beat(1'b0, 16'h1111);
    send_beat(1'b1, header(0, 1'b1, 1'b0, 1'b0, ADDRESS_SCRATCH));
    send_beat(1'b0, 16'hDEAD);
    send_beat(1'b1, header(0, 1'b0, 1'b0, 1'b0, ADDRESS_ID));
    send_beat(1'b0, 16'h0000);
    send_beat(1'b0, 16'h0000);
    send_beat(1'b0, 16'h2222);
    receive_frame(received, first, data, 50);
    check(received && first == header(0, 1'b0, 1'b1, 1'b0, ADDRESS_ID) && data == 32'hEBC0_0001 + (32'(LANES) << 8),
          "frame after a cut-short one not answered");
    receive_frame(received, first, data, 30);
    check(!received, "a cut-short frame or stray beat gave a frame");
    read_expect(ADDRESS_SCRATCH, scratch_now);

    // A frame sent while the node holds one is dropped
    send_frame(header(0, 1'b1, 1'b0, 1'b0, ADDRESS_SCRATCH), 32'h5555_AAAA);
    send_frame(header(0, 1'b1, 1'b0, 1'b0, ADDRESS_SCRATCH), 32'h6666_BBBB);
    receive_frame(received, first, data, 50);
    check(received && data == 32'h5555_AAAA && !first[9], "first of two frames not answered");
    receive_frame(received, first, data, 30);
    check(!received, "a frame sent while the node held one was answered");
    scratch_now = 32'h5555_AAAA;
    read_expect(ADDRESS_SCRATCH, scratch_now);
  endtask

  // Core reset alone during a core-register access. The reset starts a
  // chosen time after the frame's last beat, or after the core acknowledges.
  task automatic core_reset_during_access(input int delay, input bit after_acknowledge, input bit write);
    bit          received;
    logic [15:0] first;
    logic [31:0] data;
    logic [31:0] value;
    int          requests_before;
    int          requests_at_reset;
    logic [31:0] probe;

    value = $urandom;
    write_expect(ADDRESS_SCRATCH, value, 1'b0);
    probe = $urandom;
    requests_before = request_count;
    send_frame(header(0, write, 1'b0, 1'b0, ADDRESS_SCRATCH), probe);
    if (after_acknowledge) begin
      fork
        begin
          @(posedge dut.acknowledge);
        end
        begin
          repeat (30) ring_tick();
        end
      join_any
      disable fork;
    end
    repeat (delay) core_tick();
    rst_n = 1'b0;
    requests_at_reset = request_count;
    repeat (2 + $urandom % 30) core_tick();
    rst_n = 1'b1;
    receive_frame(received, first, data, 100);
    check(received, "frame lost in a core reset");
    check(first[10], "frame not done after a core reset");
    if (!first[9]) begin
      check(request_count == requests_before + 1, "access answered but not performed");
      if (!write) begin
        check(data == value, "read answered with wrong data around a core reset");
      end
    end else begin
      check(data == probe, "refused access changed the data");
      core_refusals++;
    end
    check(request_count <= requests_before + 1, "access performed twice");
    // Nothing is performed after the reset ends.
    requests_at_reset = request_count;
    repeat (20) ring_tick();
    check(request_count == requests_at_reset, "a request was performed after the core reset");
    wait_core_seen_out_of_reset();
    read_expect(ADDRESS_SCRATCH, 32'd0);
    check(request_count == requests_at_reset + 1, "stray requests after the core reset");
  endtask

  // Ring reset alone during a core-register write. The reset starts a
  // chosen time after the frame's first beat.
  task automatic ring_reset_during_access(input real delay);
    bit          received;
    logic [15:0] first;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int          requests_before;
    int          performed;

    old_value = $urandom;
    write_expect(ADDRESS_SCRATCH, old_value, 1'b0);
    new_value = $urandom;
    requests_before = request_count;
    fork
      send_frame(header(0, 1'b1, 1'b0, 1'b0, ADDRESS_SCRATCH), new_value);
      begin
        #(delay);
        ring_rst_n = 1'b0;
        repeat (2 + $urandom % 4) ring_tick();
        ring_rst_n = 1'b1;
      end
    join
    repeat (4) ring_tick();
    while (out_frame.size() > 0) begin
      // A frame that had fully left requests_then the reset is the only one allowed.
      void'(out_frame.pop_front());
      ring_early_answers++;
    end
    receive_frame(received, first, data, 40);
    check(!received, "a frame held in a ring reset came out afterwards");
    performed = request_count - requests_before;
    check(performed <= 1, "write performed twice");
    if (performed == 1) begin
      check(last_request_data == new_value && last_request_write, "wrong write performed");
      ring_writes_kept++;
      read_expect(ADDRESS_SCRATCH, new_value);
    end else begin
      read_expect(ADDRESS_SCRATCH, old_value);
    end
    check(request_count == requests_before + performed + 1, "stray requests after the ring reset");
  endtask

  initial begin
    bit          received;
    logic [15:0] first;
    logic [31:0] data;
    logic [31:0] value;
    bit          error;
    int          requests_then;

    repeat (3) ring_tick();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6) ring_tick();

    register_tests();
    frame_tests();

    // Core in reset: ID and RING_STATUS answer, core registers are refused
    rst_n = 1'b0;
    repeat (5) ring_tick();
    read_expect(ADDRESS_ID, 32'hEBC0_0001 | (32'(LANES) << 8));
    read_expect(ADDRESS_RING_STATUS, 32'd1);
    requests_then = request_count;
    access(1'b1, ADDRESS_SCRATCH, 32'h7777_7777, data, error);
    check(error && data == 32'h7777_7777, "core write not refused in core reset");
    access(1'b0, ADDRESS_BLOCKS_IN, 32'h1357_9BDF, data, error);
    check(error && data == 32'h1357_9BDF, "core read not refused in core reset");
    check(request_count == requests_then, "access performed in core reset");
    rst_n = 1'b1;
    wait_core_seen_out_of_reset();
    read_expect(ADDRESS_SCRATCH, 32'd0);

    // Core reset alone in mid-access, swept over the handshake
    for (int delay = 0; delay < 60; delay++) begin
      core_reset_during_access(delay, 1'b0, delay % 2);
    end
    for (int delay = 0; delay < 12; delay++) begin
      core_reset_during_access(delay, 1'b1, 1'b1);
      core_reset_during_access(delay, 1'b1, 1'b0);
    end
    check(core_refusals > 0, "no core reset hit an access in flight");

    // Ring reset alone in mid-access, swept over the handshake
    for (int step = 0; step < 90; step++) begin
      ring_reset_during_access(step * 1.1);
    end
    check(ring_writes_kept > 0 && ring_writes_kept < 90, $sformatf("%0d of 90 cut writes were kept", ring_writes_kept));

    // A frame in the first ring cycles after a ring reset ends. Beats
    // sampled from the third ring_clk edge after ring_rst_n rises are taken,
    // and beats sampled at the first edge never are.
    scratch_now = 32'h0F0F_0F0F;
    write_expect(ADDRESS_SCRATCH, scratch_now, 1'b0);
    for (int k = 0; k < 18; k++) begin
      int          edge_number;
      logic [31:0] old_value;
      edge_number = 1 + k % 3;
      old_value = scratch_now;
      value = $urandom;
      ring_rst_n = 1'b0;
      repeat (3) ring_tick();
      #(0.5 + ($urandom % 80) / 10.0);
      ring_rst_n = 1'b1;
      requests_then = request_count;
      send_frame_from_edge(edge_number, header(0, 1'b1, 1'b0, 1'b0, ADDRESS_SCRATCH), value);
      receive_frame(received, first, data, 30);
      if (edge_number == 3) begin
        check(received, "frame at the third edge after a ring reset not answered");
      end
      if (edge_number == 1) begin
        check(!received, "frame at the first edge after a ring reset answered");
      end
      if (received) begin
        check(!first[9] && data == value, "frame after a ring reset answered wrongly");
        check(request_count == requests_then + 1, "answered write not performed");
        scratch_now = value;
      end else begin
        check(request_count == requests_then, "ignored frame was performed");
      end
      read_expect(ADDRESS_SCRATCH, scratch_now);
      if (old_value == scratch_now) begin
        ring_first_edge_ignored++;
      end
    end

    // A frame in the first ring cycles after a core reset ends. With rst_n
    // low for six ring cycles, a frame whose last beat is sampled at the
    // fourth edge after rst_n rises or later is performed.
    for (int k = 0; k < 24; k++) begin
      int edge_number;
      edge_number = 1 + k % 4;
      value = $urandom;
      rst_n = 1'b0;
      repeat (6) ring_tick();
      #(0.5 + ($urandom % 80) / 10.0);
      rst_n = 1'b1;
      requests_then = request_count;
      send_frame_from_edge(edge_number, header(0, 1'b1, 1'b0, 1'b0, ADDRESS_SCRATCH), value);
      receive_frame(received, first, data, 30);
      check(received && first[10], "frame after a core reset not answered");
      if (edge_number >= 2) begin
        check(!first[9], $sformatf("frame ending at edge %0d after a core reset refused", edge_number + 2));
      end
      if (first[9]) begin
        check(request_count == requests_then && data == value, "refused write was performed");
        first_cycle_refusals++;
        wait_core_seen_out_of_reset();
        read_expect(ADDRESS_SCRATCH, 32'd0);
      end else begin
        check(request_count == requests_then + 1, "answered write not performed");
        read_expect(ADDRESS_SCRATCH, value);
      end
    end
    scratch_now = 32'd0;

    $display("periphery_ring: core latency %0d to %0d cycles, %0d core refusals, %0d ring writes kept, %0d frames cut",
             latency_min, latency_max, core_refusals, ring_writes_kept, cut_frames);
    $display("periphery_ring: after a ring reset %0d frames ignored, after a core reset %0d frames refused",
             ring_first_edge_ignored, first_cycle_refusals);

    $display("periphery_ring: %0d checks, %0d failures", checks, failures);
    $display("%s", (failures == 0) ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
