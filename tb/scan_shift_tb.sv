// Staggered-shift flush of every scan chain of a crux_ebc netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  import scan_chain_params::*;

  localparam real PERIOD_NS = 5.0;
  localparam real PHASE_NS = PERIOD_NS / GROUPS;
  localparam real START_NS = 20.0;
  localparam real INPUT_DELAY_NS = 2.0;
  localparam real HIGH_NS = 2.5;
  // A chain output may lag its group's edge by cell delays, but never by
  // as much as the step to the next group.
  localparam real SETTLE_NS = 0.5;
  localparam int  EXTRA_SHIFTS = 64;
  localparam int  SHIFTS = LONGEST + EXTRA_SHIFTS;

  // Ports
  logic [GROUPS-1:0] scan_clock = '0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  crux_ebc dut (
    .clk            (1'b0),
    .rst_n          (1'b1),
    .in_valid       (1'b0),
    .in_last        (1'b0),
    .in_band        ('0),
    .in_data        ('0),
    .in_ready       (),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_sof    (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_sof   (),
    .ring_out_data  (),
    .scan_clk0      (scan_clock[0]),
    .scan_clk1      (scan_clock[1]),
    .scan_clk2      (scan_clock[2]),
    .scan_clk3      (scan_clock[3]),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .out_valid      (),
    .out_last       (),
    .out_data       (),
    .out_lane       (),
    .out_plane      (),
    .out_pass       (),
    .out_length     (),
    .out_ready      (1'b1),
    .scan_out       (scan_out),
    .ft_in          ('0),
    .ft_out         ()
  );

  // Pattern and results by chain
  logic [SHIFTS:1] pattern [CHAINS];
  int   compared [CHAINS];
  int   mismatches [CHAINS];
  int   off_phase [CHAINS];
  int   seed = 1;
  logic [CHAINS-1:0] last_out = 'x;

  function automatic real edge_ns(input int group, input int shift);
    return START_NS + (shift - 1) * PERIOD_NS + group * PHASE_NS;
  endfunction

  // After edge k a chain of length n shows the bit shifted in at edge
  // k - n + 1, inverted once for every QN hop.
  task automatic check_chain(input int chain, input int shift);
    int   length;
    logic expected;

    length = CHAIN_LENGTH[chain];
    if (shift < length) begin
      return;
    end
    expected = pattern[chain][shift - length + 1] ^ length[0];
    compared[chain]++;
    if (scan_out[chain] !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= 3) begin
        $display("SCAN MISMATCH chain %0d group %0d after shift %0d: scan_out %b, expected %b", chain, CHAIN_GROUP[chain], shift, scan_out[chain], expected);
      end
    end
  endtask

  // Each group shifts on its own clock, a quarter period after the one before.
  task automatic clock_group(input int group);
    #(edge_ns(group, 1));
    repeat (SHIFTS) begin
      scan_clock[group] = 1'b1;
      #(HIGH_NS);
      scan_clock[group] = 1'b0;
      #(PERIOD_NS - HIGH_NS);
    end
  endtask

  // Inputs change and outputs are sampled at the input delay after the edge.
  task automatic shift_group(input int group);
    #(edge_ns(group, 1) - PERIOD_NS + INPUT_DELAY_NS);
    for (int shift = 1; shift <= SHIFTS + 1; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_GROUP[chain] == group) begin
          check_chain(chain, shift - 1);
          scan_in[chain] = shift <= SHIFTS ? pattern[chain][shift] : 1'b0;
        end
      end
      #(PERIOD_NS);
    end
  endtask

  // Output phase: a chain output may change only just after its group's edge
  always @(scan_out) begin
    real phase;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (scan_out[chain] !== last_out[chain] && $realtime > START_NS) begin
        phase = $realtime - edge_ns(CHAIN_GROUP[chain], 1);
        phase = phase - PERIOD_NS * $floor(phase / PERIOD_NS);
        if (phase > SETTLE_NS) begin
          off_phase[chain]++;
          if (off_phase[chain] <= 3) begin
            $display("SCAN PHASE chain %0d group %0d changed to %b at %0.3f ns, %0.3f ns after its edge", chain, CHAIN_GROUP[chain], scan_out[chain], $realtime, phase);
          end
        end
      end
    end
    last_out = scan_out;
  end

  // Watchdog
  initial begin
    #(edge_ns(GROUPS - 1, SHIFTS) + 10 * PERIOD_NS);
    $display("SCAN FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  initial begin : main
    int failed;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int shift = 1; shift <= SHIFTS; shift++) begin
        pattern[chain][shift] = 1'($urandom);
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      off_phase[chain] = 0;
    end
    $display("scan shift: %0d chains, %0d shifts, clocks %0.2f ns apart, seed %0d", CHAINS, SHIFTS, PHASE_NS, seed);

    for (int group = 0; group < GROUPS; group++) begin
      fork
        automatic int fixed = group;
        clock_group(fixed);
        shift_group(fixed);
      join_none
    end
    wait fork;

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d group %0d length %0d: %0d bits compared, %0d wrong, %0d changes off phase", chain, CHAIN_GROUP[chain], CHAIN_LENGTH[chain], compared[chain], mismatches[chain], off_phase[chain]);
      if (mismatches[chain] != 0 || off_phase[chain] != 0 || compared[chain] < EXTRA_SHIFTS) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
