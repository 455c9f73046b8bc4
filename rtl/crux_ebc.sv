module crux_ebc
  import crux_ebc_pkg::*;
#(
  parameter int LANES = 3
) (
  // west: core clock, intake, ring, scan
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic                  in_last,
  input  logic [1:0]            in_band,
  input  logic [63:0]           in_data,
  output logic                  in_ready,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  ring_in_valid,
  input  logic                  ring_in_sof,
  input  logic [15:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic                  ring_out_sof,
  output logic [15:0]           ring_out_data,
  input  logic                  scan_clk0,
  input  logic                  scan_clk1,
  input  logic                  scan_clk2,
  input  logic                  scan_clk3,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,

  // east: codestream, scan
  output logic                  out_valid,
  output logic                  out_last,
  output logic [63:0]           out_data,
  output logic [1:0]            out_lane,
  output logic [3:0]            out_plane,
  output logic [1:0]            out_pass,
  output logic [15:0]           out_length,
  input  logic                  out_ready,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // north to south: video bus feedthrough
  input  logic [FT_WIDTH-1:0]   ft_in,
  output logic [FT_WIDTH-1:0]   ft_out
);

  // Scan chains are stitched in the layout flow.
  assign scan_out = '0;

  // Scan groups. Lane l is in group l. With four lanes each lane also keeps
  // its MRP engine, and the top units and feedthrough bits are spread to even
  // out the groups. With three lanes, group 3 holds the three MRP engines, the
  // intake, the output assembler and the core registers instead, which evens
  // out the flop counts from whole units. The ring node is always in group 0.
  localparam bit FOUR_LANES = (LANES == 4);
  localparam int INTAKE_GROUP = FOUR_LANES ? 2 : 3;
  localparam int OUTPUT_GROUP = FOUR_LANES ? 1 : 3;
  localparam int REGISTER_GROUP = FOUR_LANES ? 0 : 3;
  localparam int FT_GROUP0_BITS = FOUR_LANES ? 66 : 0;
  localparam int FT_GROUP2_BITS = 67;
  localparam int FT_GROUP1_BITS = FOUR_LANES ? 66 : 67;

  // Group clocks
  logic [SCAN_GROUPS-1:0] group_clk;
  logic [SCAN_GROUPS-1:0] scan_clk;
  logic                   ring_group_clk;

  assign scan_clk = {scan_clk3, scan_clk2, scan_clk1, scan_clk0};

  for (genvar g = 0; g < SCAN_GROUPS; g++) begin : g_group_clock
    ebc_clock_mux u_clock_mux (
      .functional_clk (clk),
      .test_clk       (scan_clk[g]),
      .test_mode      (test_mode),
      .clk_out        (group_clk[g])
    );
  end

  ebc_clock_mux u_ring_clock_mux (
    .functional_clk (ring_clk),
    .test_clk       (scan_clk0),
    .test_mode      (test_mode),
    .clk_out        (ring_group_clk)
  );

  // Resets. The core reset is synchronized once and then registered once
  // in each group, so that every group leaves reset on the same edge. The
  // port registers in_ready and out_valid take the synchronized reset
  // directly, one edge before their units, so that no handshake completes
  // while the intake or the output assembler is in reset.
  logic                   core_reset;
  logic [SCAN_GROUPS-1:0] group_reset;
  logic                   ring_reset;

  ebc_reset_sync u_core_reset_sync (
    .clk   (group_clk[0]),
    .rst_n (rst_n),
    .reset (core_reset)
  );

  for (genvar g = 0; g < SCAN_GROUPS; g++) begin : g_group_reset
    always_ff @(posedge group_clk[g]) begin
      group_reset[g] <= core_reset;
    end
  end

  ebc_reset_sync u_ring_reset_sync (
    .clk   (ring_group_clk),
    .rst_n (ring_rst_n),
    .reset (ring_reset)
  );

  // Intake to lanes
  logic [LANES-1:0] write_valid;
  logic             write_bank;
  logic [7:0]       write_address;
  logic [63:0]      write_data;
  logic [LANES-1:0] block_valid;
  logic             block_bank;
  logic [3:0]       block_planes;
  logic [1:0]       block_band;
  logic [LANES-1:0] bank_release;
  logic             intake_hold;
  logic             block_accepted;
  logic             frame_error;

  ebc_intake #(
    .LANES (LANES)
  ) u_intake (
    .clk            (group_clk[INTAKE_GROUP]),
    .reset          (group_reset[INTAKE_GROUP]),
    .port_reset     (core_reset),
    .test_enable    (scan_en),
    .hold           (intake_hold),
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

  // Lanes
  logic [3*LANES-1:0]       segment_valid;
  logic [3*LANES-1:0]       segment_ready;
  logic [3*LANES-1:0][63:0] segment_data;
  logic [3*LANES-1:0]       segment_last;
  logic [3*LANES-1:0][15:0] segment_length;
  logic [3*LANES-1:0][3:0]  segment_plane;
  logic [3*LANES-1:0][1:0]  segment_pass;
  logic [LANES-1:0]         lane_busy;
  logic [LANES-1:0]         lane_block_done;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int REFINEMENT_GROUP = FOUR_LANES ? l : 3;

    ebc_lane #(
      .LANE (l)
    ) u_lane (
      .clk            (group_clk[l]),
      .refinement_clk (group_clk[REFINEMENT_GROUP]),
      .reset          (group_reset[l]),
      .test_enable    (scan_en),
      .write_valid    (write_valid[l]),
      .write_bank     (write_bank),
      .write_address  (write_address),
      .write_data     (write_data),
      .block_valid    (block_valid[l]),
      .block_bank     (block_bank),
      .block_planes   (block_planes),
      .block_band     (block_band),
      .bank_release   (bank_release[l]),
      .segment_valid  (segment_valid[3*l +: 3]),
      .segment_ready  (segment_ready[3*l +: 3]),
      .segment_data   (segment_data[3*l +: 3]),
      .segment_last   (segment_last[3*l +: 3]),
      .segment_length (segment_length[3*l +: 3]),
      .segment_plane  (segment_plane[3*l +: 3]),
      .segment_pass   (segment_pass[3*l +: 3]),
      .busy           (lane_busy[l]),
      .block_done     (lane_block_done[l])
    );
  end

  // Output assembler
  logic beat_stalled;

  ebc_output #(
    .LANES (LANES)
  ) u_output (
    .clk            (group_clk[OUTPUT_GROUP]),
    .reset          (group_reset[OUTPUT_GROUP]),
    .port_reset     (core_reset),
    .test_enable    (scan_en),
    .source_valid   (segment_valid),
    .source_ready   (segment_ready),
    .source_data    (segment_data),
    .source_last    (segment_last),
    .source_length  (segment_length),
    .source_plane   (segment_plane),
    .source_pass    (segment_pass),
    .out_valid      (out_valid),
    .out_last       (out_last),
    .out_data       (out_data),
    .out_lane       (out_lane),
    .out_plane      (out_plane),
    .out_pass       (out_pass),
    .out_length     (out_length),
    .out_ready      (out_ready),
    .stalled        (beat_stalled)
  );

  // Register ring node and core registers
  logic        register_request;
  logic        register_write;
  logic [7:0]  register_address;
  logic [31:0] register_write_data;
  logic [31:0] register_read_data;
  logic        register_error;

  ebc_ring_node #(
    .LANES (LANES)
  ) u_ring_node (
    .ring_clk            (ring_group_clk),
    .ring_reset          (ring_reset),
    .ring_in_valid       (ring_in_valid),
    .ring_in_sof         (ring_in_sof),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_sof        (ring_out_sof),
    .ring_out_data       (ring_out_data),
    .clk                 (group_clk[0]),
    .reset               (group_reset[0]),
    .register_request    (register_request),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .register_error      (register_error)
  );

  ebc_registers #(
    .LANES (LANES)
  ) u_registers (
    .clk             (group_clk[REGISTER_GROUP]),
    .reset           (group_reset[REGISTER_GROUP]),
    .test_enable     (scan_en),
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

  // Feedthrough
  ebc_feedthrough #(
    .GROUP0_BITS (FT_GROUP0_BITS),
    .GROUP2_BITS (FT_GROUP2_BITS),
    .GROUP1_BITS (FT_GROUP1_BITS)
  ) u_feedthrough (
    .group_clk (group_clk),
    .ft_in     (ft_in),
    .ft_out    (ft_out)
  );

endmodule
