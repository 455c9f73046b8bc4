--- a/tb/crux_ebc_tb.sv
+++ b/tb/crux_ebc_tb.sv
@@ -29,6 +29,17 @@
     int   beat_index[4];
   endclass
 
+  // Read of BYTES_OUT, and of BLOCKS_OUT with it, checked once the
+  // segments around it have left the port
+  class CounterRead;
+    int          base;
+    int          low;
+    int          high;
+    logic [31:0] bytes;
+    bit          with_blocks;
+    logic [31:0] blocks;
+  endclass
+
   // Ports
   logic                   clk = 1'b0;
   logic                   rst_n = 1'b0;
@@ -109,6 +120,7 @@
   localparam logic [7:0] REG_BLOCKS_OUT = 8'h13;
   localparam logic [7:0] REG_STALL_CYCLES = 8'h14;
   localparam logic [7:0] REG_SCRATCH = 8'h15;
+  localparam logic [7:0] REG_BYTES_OUT = 8'h16;
 
   localparam logic [31:0] FRAME_ERROR = 32'h0000_0100;
 
@@ -142,6 +154,7 @@
 
   // Run options
   string test_name = "natural";
+  string step = "";
   int    seed = 1;
   real   period_ns = 1.176;
   real   ring_phase_ns = 0.0;
@@ -197,6 +210,24 @@
   bit     beat_log_on = 1'b0;
   int     beat_log[$];
 
+  // Last beats in port order, which is the order in which the segments left
+  // their lanes, since the output queue is first in, first out. BYTES_OUT
+  // counts from entry bytes_base on.
+  int     bytes_out = 0;
+  int     bytes_base = 0;
+  int     segment_length[$];
+  bit     segment_ends_block[$];
+  longint segment_cycle[$];
+  bit     segment_after_idle[$];
+  bit     valid_before = 1'b0;
+  bit     port_was_idle = 1'b1;
+
+  // Marks at the ports: the first beat of the last block taken, and the
+  // last fall of in_ready
+  longint intake_start_cycle = 0;
+  longint ready_fall_cycle = 0;
+  bit     ready_before = 1'b0;
+
   // Scan shift run: the port checks stop while the chains shift
   localparam real SHIFT_PERIOD_NS = 5.0;
   localparam real SHIFT_HIGH_NS = 2.5;
@@ -217,6 +248,7 @@
   bit          ring_tx_gate = 1'b1;
   int          ring_sent = 0;
   longint      ring_sent_edge = 0;
+  longint      ring_sent_core_cycle = 0;
   logic [47:0] ring_rx[$];
   longint      ring_rx_edge[$];
   int          rx_count = 0;
@@ -273,6 +305,9 @@
   // that the sign-off reads is printed ahead of it.
   task automatic fail(input string message);
     errors++;
+    if (step != "") begin
+      message = {step, ": ", message};
+    end
     $display("BENCH FAIL: %s: cycle %0d, ring cycle %0d, %0t: %s", test_name, cycle, ring_cycle, $time, message);
     $error("%s", message);
     if (errors >= 20) begin
@@ -381,6 +416,53 @@
     return count;
   endfunction
 
+  // BYTES_OUT model
+  task automatic log_segment(input int length, input Flight flight);
+    bit ends_block;
+    ends_block = 1'b1;
+    for (int p = 0; p < 4; p++) begin
+      ends_block = ends_block && flight.segment_index[p] >= flight.block.pass_segment[p].size();
+    end
+    bytes_out += length;
+    segment_length.push_back(length);
+    segment_ends_block.push_back(ends_block);
+    segment_cycle.push_back(cycle);
+    segment_after_idle.push_back(port_was_idle);
+  endtask
+
+  task automatic bytes_cleared();
+    bytes_out = 0;
+    bytes_base = segment_length.size();
+  endtask
+
+  function automatic int bytes_between(input int first, input int next);
+    int sum;
+    sum = 0;
+    for (int i = first; i < next; i++) begin
+      sum += segment_length[i];
+    end
+    return sum;
+  endfunction
+
+  function automatic int blocks_between(input int first, input int next);
+    int count;
+    count = 0;
+    for (int i = first; i < next; i++) begin
+      count += int'(segment_ends_block[i]);
+    end
+    return count;
+  endfunction
+
+  // Entries whose last beat left the port at or before a cycle
+  function automatic int segments_by(input longint last_cycle);
+    int count;
+    count = segment_length.size();
+    while (count > 0 && segment_cycle[count - 1] > last_cycle) begin
+      count--;
+    end
+    return count;
+  endfunction
+
   // Every beat taken from the codestream port
   task automatic check_beat();
     Flight  flight;
@@ -440,6 +522,9 @@
     end else begin
       flight.beat_index[pass]++;
     end
+    if (last) begin
+      log_segment(segment.length, flight);
+    end
     for (int p = 0; p < 4; p++) begin
       if (flight.segment_index[p] < flight.block.pass_segment[p].size()) begin
         return;
@@ -464,6 +549,7 @@
     blocks_in = 0;
     blocks_out = 0;
     stall_cycles = 0;
+    bytes_cleared();
     held_valid = 1'b0;
     in_done_cycle.delete();
     out_done_cycle.delete();
@@ -530,8 +616,11 @@
       end
     end
 
-    // codestream: a held beat stays unchanged until it moves
-    if (held_valid && rst_n) begin
+    // Codestream: a held beat stays unchanged until it moves. A core reset
+    // shorter than the synchronizer's delay ends before it drops out_valid,
+    // so neither the held beat nor a stall is judged until out_valid must be
+    // 0 after the fall.
+    if (held_valid && rst_n && core_edges_after_fall() > CORE_QUIET_FROM) begin
       if (out_valid !== 1'b1) begin
         fail("out_valid fell before the beat moved");
       end else if ({out_last, out_data, out_lane, out_plane, out_pass, out_length} !== held_beat) begin
@@ -540,12 +629,18 @@
     end
     held_valid = rst_n && out_valid && !out_ready;
     held_beat = {out_last, out_data, out_lane, out_plane, out_pass, out_length};
-    if (rst_n && out_valid && !out_ready) begin
+    if (rst_n && out_valid && !out_ready && core_edges_after_fall() >= CORE_QUIET_FROM) begin
       stall_cycles++;
     end
+    port_was_idle = !valid_before;
+    valid_before = rst_n && out_valid === 1'b1;
     if (out_valid && out_ready) begin
       check_beat();
     end
+    if (ready_before && in_ready !== 1'b1) begin
+      ready_fall_cycle = cycle;
+    end
+    ready_before = in_ready === 1'b1;
 
     // intake
     intake_taken = in_valid && in_ready;
@@ -554,6 +649,7 @@
         fail("intake beat taken with no block presented");
       end else begin
         if (intake_beat == 0) begin
+          intake_start_cycle = cycle;
           flight = new();
           flight.block = intake_block;
           flight.number = block_number;
@@ -635,6 +731,7 @@
     if (ring_in_valid) begin
       ring_sent++;
       ring_sent_edge = ring_cycle;
+      ring_sent_core_cycle = cycle;
     end
 
     if (ring_checks_on && ring_quiet && {ring_out_valid, ring_out_sof, ring_out_data} !== '0) begin
@@ -935,6 +1032,7 @@
     expect_register(REG_BLOCKS_IN, blocks_in, '1);
     expect_register(REG_BLOCKS_OUT, blocks_out, '1);
     expect_register(REG_STALL_CYCLES, stall_cycles, '1);
+    expect_register(REG_BYTES_OUT, bytes_out, '1);
   endtask
 
   // A counter read under traffic lies between the counts at sending and at
@@ -951,6 +1049,75 @@
     end
   endtask
 
+  // A read of BYTES_OUT gives the bytes of the first k last beats since the
+  // count began, in port order. The bench sees neither a last word leave
+  // its lane nor the cycle in which the request reaches the core, so k is
+  // bounded at the port instead of through K. A segment taken at the port
+  // before the frame's last beat reached the node left its lane at least K
+  // cycles before the request reached the core, so it is in. The output
+  // queue holds at most two words beyond those taken when the reply is back.
+  CounterRead counter_reads[$];
+
+  task automatic read_bytes_under_traffic();
+    CounterRead counter_read;
+    logic [31:0] value;
+    counter_read = new();
+    counter_read.base = bytes_base;
+    reg_read(REG_BYTES_OUT, value);
+    counter_read.bytes = value;
+    counter_read.low = segments_by(ring_sent_core_cycle - 1);
+    counter_read.high = segment_length.size() + 2;
+    counter_read.with_blocks = 1'b0;
+    counter_reads.push_back(counter_read);
+  endtask
+
+  function automatic int prefix_match(input CounterRead counter_read);
+    int first;
+    int last;
+    first = counter_read.low > counter_read.base ? counter_read.low : counter_read.base;
+    last = counter_read.high < segment_length.size() ? counter_read.high : segment_length.size();
+    for (int k = first; k <= last; k++) begin
+      if (32'(bytes_between(counter_read.base, k)) == counter_read.bytes
+          && (!counter_read.with_blocks || 32'(blocks_between(counter_read.base, k)) == counter_read.blocks)) begin
+        return k;
+      end
+    end
+    return -1;
+  endfunction
+
+  task automatic settle_reads();
+    CounterRead counter_read;
+    int first;
+    int last;
+    string sums;
+    while (counter_reads.size() > 0) begin
+      counter_read = counter_reads.pop_front();
+      if (prefix_match(counter_read) < 0) begin
+        first = counter_read.low > counter_read.base ? counter_read.low : counter_read.base;
+        last = counter_read.high < segment_length.size() ? counter_read.high : segment_length.size();
+        sums = "";
+        for (int k = first; k <= last; k++) begin
+          sums = {sums, $sformatf(" %0d", bytes_between(counter_read.base, k))};
+        end
+        fail($sformatf("BYTES_OUT reads %0d, expected the bytes of the first %0d to %0d segments of the count:%s",
+                       counter_read.bytes, first - counter_read.base, last - counter_read.base, sums));
+      end
+    end
+  endtask
+
+  // After a clear, BYTES_OUT and BLOCKS_OUT count the segments from one
+  // entry on, which lies between first and last
+  function automatic int match_suffix(input int first, input int last, input logic [31:0] bytes, input logic [31:0] blocks);
+    int size;
+    size = segment_length.size();
+    for (int j = first; j <= last && j <= size; j++) begin
+      if (32'(bytes_between(j, size)) == bytes && 32'(blocks_between(j, size)) == blocks) begin
+        return j;
+      end
+    end
+    return -1;
+  endfunction
+
   // Throughput of a run in which the intake never waits and out_ready is 1
   task automatic report_throughput(input bit figures);
     longint worst;
@@ -1502,8 +1669,8 @@
 
   // Every register and frame kind
   task automatic run_ring();
-    logic [7:0]  unknown[$] = '{8'h02, 8'h03, 8'h0F, 8'h16, 8'h17, 8'h20, 8'h7F, 8'h80, 8'hFF};
-    logic [7:0]  read_only[$] = '{REG_ID, REG_RING_STATUS, REG_STATUS, REG_BLOCKS_IN, REG_BLOCKS_OUT, REG_STALL_CYCLES};
+    logic [7:0]  unknown[$] = '{8'h02, 8'h03, 8'h0F, 8'h17, 8'h20, 8'h7F, 8'h80, 8'hFF};
+    logic [7:0]  read_only[$] = '{REG_ID, REG_RING_STATUS, REG_STATUS, REG_BLOCKS_IN, REG_BLOCKS_OUT, REG_STALL_CYCLES, REG_BYTES_OUT};
     logic [31:0] patterns[$] = '{32'h0000_0000, 32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h0000_0001, 32'h8000_0000};
     logic [47:0] frame;
     logic [47:0] reply;
@@ -1516,6 +1683,9 @@
     int          sent_count[3];
     int          back_count[3];
     int          end_count[3];
+    int          sent_segments;
+    int          back_segments;
+    int          split;
 
     load_case("short");
     load_case("natural");
@@ -1528,6 +1698,7 @@
     expect_register(REG_BLOCKS_OUT, 32'h0, '1);
     expect_register(REG_STALL_CYCLES, 32'h0, '1);
     expect_register(REG_SCRATCH, 32'h0, '1);
+    expect_register(REG_BYTES_OUT, 32'h0, '1);
 
     // SCRATCH
     foreach (patterns[i]) begin
@@ -1647,8 +1818,10 @@
       expect_counter_between(REG_BLOCKS_IN, blocks_in);
       expect_counter_between(REG_BLOCKS_OUT, blocks_out);
       expect_counter_between(REG_STALL_CYCLES, stall_cycles);
+      read_bytes_under_traffic();
     end
     wait_traffic_done(40000);
+    settle_reads();
     expect_counters();
 
     // unused CONTROL bits are ignored and read 0
@@ -1667,8 +1840,10 @@
     enqueue("short", 2 * lanes, 2, LAST_NORMAL);
     core_cycles(300);
     sent_count = '{blocks_in, blocks_out, stall_cycles};
+    sent_segments = segment_length.size();
     reg_write(REG_CONTROL, 32'h2);
     back_count = '{blocks_in, blocks_out, stall_cycles};
+    back_segments = segment_length.size();
     wait_traffic_done(40000);
     end_count = '{blocks_in, blocks_out, stall_cycles};
     foreach (end_count[i]) begin
@@ -1682,6 +1857,16 @@
     blocks_in = end_count[0];
     blocks_out = end_count[1];
     stall_cycles = end_count[2];
+
+    // BYTES_OUT keeps the segments from the same one on as BLOCKS_OUT
+    reg_read(REG_BYTES_OUT, value);
+    split = match_suffix(sent_segments, back_segments + 2, value, end_count[1]);
+    if (split < 0) begin
+      fail($sformatf("BYTES_OUT reads %0d after a clear under traffic, with BLOCKS_OUT at %0d: no last segment from %0d on gives both", value, end_count[1], sent_segments));
+    end else begin
+      bytes_out = int'(value);
+      bytes_base = split;
+    end
     expect_counters();
 
     // clear, alone and with hold
@@ -1689,6 +1874,7 @@
     blocks_in = 0;
     blocks_out = 0;
     stall_cycles = 0;
+    bytes_cleared();
     expect_register(REG_CONTROL, 32'h0, '1);
     expect_counters();
     hold_off = 1'b0;
@@ -1716,6 +1902,7 @@
     blocks_in = 0;
     blocks_out = 0;
     stall_cycles = 0;
+    bytes_cleared();
     expect_register(REG_STATUS, 32'h0, '1);
   endtask
 
@@ -1744,6 +1931,7 @@
     blocks_in = 0;
     blocks_out = 0;
     stall_cycles = 0;
+    bytes_cleared();
     expect_register(REG_STATUS, 32'h0, '1);
 
     error_block(LAST_EXTRA, 2);
@@ -1914,6 +2102,384 @@
     expect_register(REG_STATUS, 32'h0, '1);
   endtask
 
+  // BYTES_OUT run
+
+  // The port is held while one-plane blocks are coded, one in each lane.
+  // Such a block is a single one-beat segment, so the output queue ends up
+  // holding the whole of two blocks, and BLOCKS_OUT and BYTES_OUT must both
+  // count them before they leave the port.
+  task automatic bytes_held_port();
+    CounterRead counter_read;
+    logic [31:0] value;
+    int held;
+    int k;
+
+    ready_low = 1'b1;
+    repeat (lanes) enqueue("sparse", 1, SPARSE_ONE_PLANE, LAST_NORMAL);
+    wait_blocks_in(blocks_in + lanes, 40000);
+    core_cycles(HOLD_SETTLE);
+    held = segment_length.size();
+    counter_read = new();
+    counter_read.base = bytes_base;
+    counter_read.low = held;
+    counter_read.high = held + 2;
+    counter_read.with_blocks = 1'b1;
+    reg_read(REG_BLOCKS_OUT, value);
+    counter_read.blocks = value;
+    reg_read(REG_BYTES_OUT, value);
+    counter_read.bytes = value;
+    ready_low = 1'b0;
+    wait_traffic_done(40000);
+
+    k = prefix_match(counter_read);
+    if (k < 0) begin
+      fail($sformatf("BLOCKS_OUT %0d and BYTES_OUT %0d disagree: %0d blocks and %0d bytes had left the port, %0d and %0d with the next two segments",
+                     counter_read.blocks, counter_read.bytes, blocks_between(bytes_base, held), bytes_between(bytes_base, held),
+                     blocks_between(bytes_base, held + 2), bytes_between(bytes_base, held + 2)));
+    end else if (blocks_between(held, k) == 0 || bytes_between(held, k) == 0) begin
+      fail("no finished block with bytes waited in the output queue");
+    end
+  endtask
+
+  // Writes to BYTES_OUT and accesses to the first free address are refused
+  task automatic bytes_refused();
+    logic [31:0] data[3];
+    logic [31:0] value;
+    bit refused;
+
+    if (bytes_out == 0) begin
+      fail("the count is 0, so a write that cleared it would not show");
+    end
+    data = '{32'h0, ~32'(bytes_out), $urandom};
+    foreach (data[i]) begin
+      reg_access(1'b1, REG_BYTES_OUT, data[i], value, refused);
+      if (!refused) begin
+        fail($sformatf("write of %h to BYTES_OUT not refused", data[i]));
+      end
+    end
+    expect_register(REG_BYTES_OUT, bytes_out, '1);
+    expect_refused(1'b0, REG_BYTES_OUT + 8'h1);
+    expect_refused(1'b1, REG_BYTES_OUT + 8'h1);
+    expect_register(REG_BYTES_OUT, bytes_out, '1);
+  endtask
+
+  // Clearing write against last words. The cases are t - w from -3 to 1,
+  // for a last word that leaves its lane at the end of cycle t and a
+  // clearing write in cycle w.
+  localparam int CLEAR_FIRST_CASE = -3;
+  localparam int CLEAR_CASES = 5;
+  localparam int CLEAR_TRIES = 3;
+
+  int     clear_hits[CLEAR_CASES];
+  longint clear_latency = 40;
+  longint clear_start = 0;
+
+  // Core edges up to 1 ns after a ring edge, from the two clock generators
+  function automatic longint core_cycle_after_ring_edge(input longint edge_number);
+    real edge_ns;
+    edge_ns = ring_phase_ns + 5.0 + 10.0 * real'(edge_number - 1) + 1.0;
+    return longint'($floor(edge_ns / period_ns + 0.5));
+  endfunction
+
+  // One block alone with out_ready at 1 and a write of CONTROL that clears
+  // and sets hold, aimed to reach the core offset cycles after the first
+  // intake beat. in_ready falls in cycle w + 2, which shows the write's
+  // cycle w at the port, and clear_latency keeps the cycles from queuing the
+  // frame to w. A word moves from the two-entry output queue in one or two
+  // cycles while out_ready is 1, so a last word taken at the port in cycle p
+  // left its lane at the end of cycle p - 2 or p - 1, and of p - 1 exactly
+  // when the port was idle in the cycle before.
+  task automatic clear_trial(input int block, input longint offset, input int aim, output longint aim_case);
+    longint ring_edge;
+    longint queue_cycle;
+    longint start;
+    longint w;
+    longint late;
+    longint early;
+    int     first;
+    int     low;
+    int     high;
+    int     split;
+    logic [31:0] bytes_value;
+    logic [31:0] blocks_value;
+    string  entries;
+
+    first = segment_length.size();
+    aim_case = CLEAR_FIRST_CASE - 1;
+    ring_edge = ring_cycle + 2;
+    while (core_cycle_after_ring_edge(ring_edge) + clear_latency - offset < cycle + 3) begin
+      ring_edge++;
+    end
+    start = core_cycle_after_ring_edge(ring_edge) + clear_latency - offset;
+    while (cycle < start - 1) begin
+      @(posedge clk);
+      #0.1;
+    end
+    enqueue("sparse", 1, block, LAST_NORMAL);
+    while (ring_cycle < ring_edge) begin
+      @(posedge ring_clk);
+      #1.0;
+    end
+    queue_cycle = cycle;
+    hold_off = 1'b0;
+    ring_gap_max = 0;
+    reg_write(REG_CONTROL, 32'h3);
+    ring_gap_max = 2;
+    core_cycles(4);
+    clear_start = intake_start_cycle;
+    if (ready_fall_cycle <= queue_cycle) begin
+      fail("in_ready did not fall after the write that set hold");
+      return;
+    end
+    w = ready_fall_cycle - 2;
+    clear_latency = w - queue_cycle;
+    // The block must be in BLOCKS_IN before the clear, so that the clear
+    // leaves BLOCKS_IN at 0.
+    if (w < clear_start + 255 + 4) begin
+      fail($sformatf("the write reached the core in cycle %0d, too close to the block that started in cycle %0d", w, clear_start));
+    end
+
+    wait_traffic_done(40000);
+    reg_write(REG_CONTROL, 32'h0);
+    core_cycles(4);
+    hold_off = 1'b1;
+    reg_read(REG_BYTES_OUT, bytes_value);
+    reg_read(REG_BLOCKS_OUT, blocks_value);
+
+    // last words surely before and surely after the split
+    low = bytes_base;
+    high = segment_length.size();
+    entries = "";
+    for (int i = bytes_base; i < segment_length.size(); i++) begin
+      late = segment_cycle[i] - 1;
+      early = i >= first && !segment_after_idle[i] ? late - 1 : late;
+      if (late <= w - 2) begin
+        low = i + 1;
+      end
+      if (i >= first && early >= w - 1 && high > i) begin
+        high = i;
+      end
+      if (i >= first && early == late) begin
+        entries = {entries, $sformatf(" %0d:%0d", late - w, segment_length[i])};
+      end else if (i >= first) begin
+        entries = {entries, $sformatf(" %0d/%0d:%0d", early - w, late - w, segment_length[i])};
+      end
+    end
+    split = match_suffix(low, high, bytes_value, blocks_value);
+    if (split < 0) begin
+      fail($sformatf("write in cycle %0d, BYTES_OUT %0d and BLOCKS_OUT %0d, expected %0d to %0d bytes with the last words from t = w - 1 on (t - w:length%s)",
+                     w, bytes_value, blocks_value, bytes_between(high, segment_length.size()), bytes_between(low, segment_length.size()), entries));
+      return;
+    end
+    bytes_out = int'(bytes_value);
+    bytes_base = split;
+    blocks_out = int'(blocks_value);
+    blocks_in = 0;
+    stall_cycles = 0;
+
+    // cases reached, by last words whose t is known
+    for (int i = first; i < segment_length.size(); i++) begin
+      late = segment_cycle[i] - 1 - w;
+      if (segment_after_idle[i] && (segment_length[i] > 0 || segment_ends_block[i])
+          && late >= CLEAR_FIRST_CASE && late < CLEAR_FIRST_CASE + CLEAR_CASES) begin
+        clear_hits[late - CLEAR_FIRST_CASE]++;
+        if (i - first == aim) begin
+          aim_case = late;
+        end
+      end
+    end
+  endtask
+
+  // For each block, the first trial writes after it, and the next ones aim
+  // the write at the last word with the widest gaps around it. In the
+  // four-plane block that is a segment inside the block. The one-plane
+  // block is a single segment, which BLOCKS_OUT counts too.
+  task automatic bytes_clear_sweep();
+    int     blocks[2];
+    int     first;
+    int     aim;
+    int     gap;
+    int     widest;
+    longint aim_case;
+    longint aim_offset;
+
+    ready_pct = 100;
+    intake_gap_pct = 0;
+    blocks = '{SPARSE_FOUR_PLANES, SPARSE_ONE_PLANE};
+    foreach (blocks[b]) begin
+      first = segment_length.size();
+      clear_trial(blocks[b], 3000, 0, aim_case);
+      aim = -1;
+      widest = 0;
+      for (int i = first; i < segment_length.size(); i++) begin
+        gap = 1000;
+        if (i > first && segment_cycle[i] - segment_cycle[i - 1] < gap) begin
+          gap = int'(segment_cycle[i] - segment_cycle[i - 1]);
+        end
+        if (i + 1 < segment_length.size() && segment_cycle[i + 1] - segment_cycle[i] < gap) begin
+          gap = int'(segment_cycle[i + 1] - segment_cycle[i]);
+        end
+        if (segment_after_idle[i] && segment_length[i] > 0 && gap > widest) begin
+          widest = gap;
+          aim = i - first;
+        end
+      end
+      if (aim < 0) begin
+        fail($sformatf("sparse block %0d has no last word after an idle port cycle to aim at", blocks[b]));
+        return;
+      end
+
+      aim_offset = segment_cycle[first + aim] - 1 - clear_start;
+      for (int c = CLEAR_FIRST_CASE; c < CLEAR_FIRST_CASE + CLEAR_CASES; c++) begin
+        aim_case = CLEAR_FIRST_CASE - 1;
+        for (int i = 0; i < CLEAR_TRIES && aim_case != c; i++) begin
+          clear_trial(blocks[b], aim_offset - c, aim, aim_case);
+        end
+      end
+    end
+    $display("clearing write against a last word: t = w - 3 %0d times, w - 2 %0d, w - 1 %0d, w %0d, w + 1 %0d",
+             clear_hits[0], clear_hits[1], clear_hits[2], clear_hits[3], clear_hits[4]);
+    foreach (clear_hits[c]) begin
+      if (clear_hits[c] == 0) begin
+        fail($sformatf("no trial put a last word at t = w %0d", CLEAR_FIRST_CASE + c));
+      end
+    end
+  endtask
+
+  // Core reset alone in mid-traffic with bytes counted, then a read in the
+  // first ring cycle after it, which may be refused, or at the edge from
+  // which the node sees the core running. No block can be coded so soon, so
+  // the read gives 0.
+  task automatic bytes_core_reset(input bit first_cycle);
+    logic [31:0] value;
+    bit refused;
+
+    ready_pct = 60;
+    intake_gap_pct = 10;
+    enqueue("short", 2 * lanes + 2, 0, LAST_NORMAL);
+    wait_blocks_in(blocks_in + lanes + 1, 40000);
+    while (bytes_out == 0) begin
+      @(negedge clk);
+    end
+    quiet_ports(90);
+    core_reset_fall();
+    ring_cycles(NODE_IN_RESET_FROM);
+    expect_refused(1'b0, REG_BYTES_OUT);
+
+    intake_stop_at = -1;
+    ready_low = 1'b0;
+    ready_pct = 70;
+    enqueue("short", lanes + 1, 1, LAST_NORMAL);
+    @(negedge clk);
+    core_reset_rise();
+    if (first_cycle) begin
+      ring_first_cycle();
+      reg_access(1'b0, REG_BYTES_OUT, $urandom, value, refused);
+      if (!refused && value != 32'h0) begin
+        fail($sformatf("BYTES_OUT reads %0d in the first ring cycle after reset", value));
+      end
+    end else begin
+      ring_gap_max = 0;
+      ring_align(node_running_edge());
+      expect_register(REG_BYTES_OUT, 32'h0, '1);
+      ring_gap_max = 2;
+    end
+    wait_traffic_done(40000);
+    expect_counters();
+  endtask
+
+  // The shortest core reset, low for two clk cycles and so at two edges,
+  // while the port is held with a last word waiting behind the full output
+  // queue. The word's length is offered to the queue as the reset comes, and
+  // the count must still read 0 after it.
+  task automatic bytes_short_core_reset();
+    ready_low = 1'b1;
+    repeat (lanes + 1) enqueue("sparse", 1, SPARSE_ONE_PLANE, LAST_NORMAL);
+    wait_blocks_in(blocks_in + lanes + 1, 40000);
+    core_cycles(HOLD_SETTLE);
+    @(posedge clk);
+    #0.1;
+    rst_n = 1'b0;
+    #(2.0 * period_ns);
+    rst_n = 1'b1;
+    #0.01;
+    ready_low = 1'b0;
+    ring_gap_max = 0;
+    ring_align(node_running_edge());
+    expect_register(REG_BYTES_OUT, 32'h0, '1);
+    ring_gap_max = 2;
+    enqueue("short", lanes, 0, LAST_NORMAL);
+    wait_traffic_done(40000);
+    expect_counters();
+  endtask
+
+  // Ring reset alone in mid-traffic: the first frame starts at the third
+  // ring edge after it, and the count goes on
+  task automatic bytes_ring_reset();
+    ready_pct = 70;
+    intake_gap_pct = 10;
+    enqueue("short", 2 * lanes, 2, LAST_NORMAL);
+    wait_blocks_in(blocks_in + 2, 40000);
+    read_bytes_under_traffic();
+    @(negedge ring_clk);
+    #(1.7);
+    ring_rst_n = 1'b0;
+    ring_tx.delete();
+    ring_cycles(RING_QUIET_FROM);
+    #(2.9);
+    ring_rst_n = 1'b1;
+    read_bytes_under_traffic();
+    core_cycles(400);
+    read_bytes_under_traffic();
+    wait_traffic_done(40000);
+    settle_reads();
+    expect_counters();
+  endtask
+
+  task automatic run_bytes_out();
+    load_case("short");
+    load_case("sparse");
+    cycle_limit = 300000;
+    expect_register(REG_BYTES_OUT, 32'h0, '1);
+
+    step = "read under traffic";
+    ready_pct = 60;
+    intake_gap_pct = 20;
+    enqueue("short", 2 * lanes, 0, LAST_NORMAL);
+    for (int i = 0; i < 6; i++) begin
+      core_cycles($urandom_range(700, 100));
+      read_bytes_under_traffic();
+    end
+    wait_traffic_done(40000);
+    settle_reads();
+    expect_counters();
+
+    step = "held port";
+    ready_pct = 100;
+    intake_gap_pct = 0;
+    bytes_held_port();
+    expect_counters();
+
+    step = "refused access";
+    bytes_refused();
+
+    step = "clearing write";
+    bytes_clear_sweep();
+    expect_counters();
+
+    step = "core reset, first ring cycle";
+    bytes_core_reset(1'b1);
+    step = "core reset, node running";
+    bytes_core_reset(1'b0);
+    step = "short core reset";
+    bytes_short_core_reset();
+
+    step = "ring reset";
+    bytes_ring_reset();
+    expect_register(REG_STATUS, 32'h0, '1);
+    step = "";
+  endtask
+
   // scan shift with random fill: activity for the shift power
   task automatic set_scan_clock(input int group, input logic level);
     case (group)
@@ -1982,7 +2548,7 @@
 
   // Each run is a process of its own, which keeps the generated code of any
   // one process small enough to compile quickly.
-  string runs[$] = '{"natural", "dense", "directed", "backpressure", "core_reset", "ring_reset", "ring", "frame_error", "queues", "shift"};
+  string runs[$] = '{"natural", "dense", "directed", "backpressure", "core_reset", "ring_reset", "ring", "frame_error", "queues", "shift", "bytes_out"};
   bit    run_started = 1'b0;
   bit    run_finished = 1'b0;
 
@@ -2065,6 +2631,14 @@
       run_finished = 1'b1;
     end
   end
+
+  initial begin : bytes_out_run
+    wait (run_started);
+    if (test_name == "bytes_out") begin
+      run_bytes_out();
+      run_finished = 1'b1;
+    end
+  end
 
   // Main sequence
   initial begin : main
