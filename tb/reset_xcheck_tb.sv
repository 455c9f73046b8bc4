// Four-state reset check: no control output of crux_ebc is unknown once reset has acted
`timescale 1ns / 1ps

module reset_xcheck_tb;

  import crux_ebc_pkg::*;

  // Ports
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   ring_clk = 1'b0;
  logic                   ring_rst_n = 1'b0;
  wire                    in_ready;
  wire                    ring_out_valid;
  wire                    ring_out_sof;
  wire [15:0]             ring_out_data;
  wire                    out_valid;
  wire                    out_last;
  wire [63:0]             out_data;
  wire [1:0]              out_lane;
  wire [3:0]              out_plane;
  wire [1:0]              out_pass;
  wire [15:0]             out_length;
  wire [SCAN_CHAINS-1:0]  scan_out;
  wire [FT_WIDTH-1:0]     ft_out;

  // Inputs stay idle: in_valid and out_ready are low across reset and after it.
  crux_ebc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (1'b0),
    .in_last        (1'b0),
    .in_band        (2'b00),
    .in_data        (64'h0),
    .in_ready       (in_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_sof    (1'b0),
    .ring_in_data   (16'h0),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data),
    .scan_clk0      (1'b0),
    .scan_clk1      (1'b0),
    .scan_clk2      (1'b0),
    .scan_clk3      (1'b0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ({SCAN_CHAINS{1'b0}}),
    .out_valid      (out_valid),
    .out_last       (out_last),
    .out_data       (out_data),
    .out_lane       (out_lane),
    .out_plane      (out_plane),
    .out_pass       (out_pass),
    .out_length     (out_length),
    .out_ready      (1'b0),
    .scan_out       (scan_out),
    .ft_in          ({FT_WIDTH{1'b0}}),
    .ft_out         (ft_out)
  );

  // Clocks, the ring clock at an unrelated phase
  always #0.588 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // The core outputs are known after the fourth clk edge, the ring outputs
  // after the third ring_clk edge.
  int  core_edges = 0;
  int  ring_edges = 0;
  bit  core_checked = 1'b0;
  bit  ring_checked = 1'b0;
  int  failures = 0;

  always @(posedge clk) begin
    core_edges++;
    core_checked <= core_edges >= 4;
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    ring_checked <= ring_edges >= 3;
  end

  // Checked on every change and on both edges of either clock
  task automatic check_outputs();
    if (core_checked && $isunknown({in_ready, out_valid, out_last})) begin
      failures++;
      if (failures <= 10) begin
        $display("XCHECK FAIL at %0t: in_ready %b out_valid %b out_last %b", $time, in_ready, out_valid, out_last);
      end
    end
    if (ring_checked && $isunknown({ring_out_valid, ring_out_sof})) begin
      failures++;
      if (failures <= 10) begin
        $display("XCHECK FAIL at %0t: ring_out_valid %b ring_out_sof %b", $time, ring_out_valid, ring_out_sof);
      end
    end
  endtask

  always @(in_ready or out_valid or out_last or ring_out_valid or ring_out_sof or clk or ring_clk or core_checked or ring_checked) begin
    #0.001;
    check_outputs();
  end

  // Both resets from time 0, released apart, then idle
  initial begin
    #100.0;
    ring_rst_n = 1'b1;
    #7.7;
    rst_n = 1'b1;
    #400.0;
    if (failures != 0) begin
      $display("XCHECK FAIL: %0d unknown control outputs after reset", failures);
      $fatal(1, "unknown control output");
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
