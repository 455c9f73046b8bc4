// Takes code-blocks from the intake port and writes each into a lane buffer.
// Beats are registered at the port, counted 256 to a block and written to the
// free bank of the lane that the round-robin order names, while their
// magnitudes are ORed to find the number of coded planes. After the last
// write the lane gets a one-cycle block descriptor. Every lane has two bank
// flags, set when a block starts for it and cleared by its bank_release.
module ebc_intake #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             port_reset,
  input  logic             test_enable,
  input  logic             hold,

  input  logic             in_valid,
  input  logic             in_last,
  input  logic [1:0]       in_band,
  input  logic [63:0]      in_data,
  output logic             in_ready,

  output logic [LANES-1:0] write_valid,
  output logic             write_bank,
  output logic [7:0]       write_address,
  output logic [63:0]      write_data,
  output logic [LANES-1:0] block_valid,
  output logic             block_bank,
  output logic [3:0]       block_planes,
  output logic [1:0]       block_band,
  input  logic [LANES-1:0] bank_release,

  output logic             block_accepted,
  output logic             frame_error
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int LANE_SLOTS = 1 << LANE_BITS;

  // Port registers
  logic        port_take;
  logic        port_clk;
  logic        beat_valid;
  logic        beat_last;
  logic [1:0]  beat_band;
  logic [63:0] beat_data;

  assign port_take = in_valid & in_ready;

  ebc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_take),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= port_take;
    end
  end

  always_ff @(posedge port_clk) begin
    beat_last <= in_last;
    beat_band <= in_band;
    beat_data <= in_data;
  end

  // Beat count and lane order
  logic                 beat_clk;
  logic [7:0]           beat_index;
  logic [LANE_BITS-1:0] lane;
  logic [LANE_BITS-1:0] next_lane;
  logic                 first_beat;
  logic                 final_beat;

  assign first_beat = beat_index == 8'd0;
  assign final_beat = beat_index == 8'd255;
  assign next_lane = (lane == LANE_BITS'(LANES - 1)) ? '0 : lane + 1'b1;

  ebc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (reset) begin
      beat_index <= '0;
      lane <= '0;
    end else begin
      beat_index <= beat_index + 1'b1;
      if (final_beat) begin
        lane <= next_lane;
      end
    end
  end

  // Bank flags
  logic [LANES-1:0]      release_pending;
  logic [LANES-1:0][1:0] bank_busy;
  logic [LANES-1:0]      fill_bank;
  logic [LANES-1:0]      drain_bank;
  logic [LANES-1:0]      bank_free;
  logic                  block_start;
  logic                  current_bank;

  assign block_start = beat_valid & first_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_pending <= '0;
    end else begin
      release_pending <= bank_release;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (reset) begin
        bank_busy[l] <= 2'b00;
        fill_bank[l] <= 1'b0;
        drain_bank[l] <= 1'b0;
      end else begin
        if (block_start && lane == LANE_BITS'(l)) begin
          bank_busy[l][fill_bank[l]] <= 1'b1;
          fill_bank[l] <= ~fill_bank[l];
        end
        if (release_pending[l]) begin
          bank_busy[l][drain_bank[l]] <= 1'b0;
          drain_bank[l] <= ~drain_bank[l];
        end
      end
    end
  end

  // A bank being released this cycle counts as free already.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      bank_free[l] = ~bank_busy[l][fill_bank[l]] | release_pending[l];
    end
  end

  // Lane-indexed reads go through copies that cover every value of the lane
  // counter. With three lanes the counter never reaches 3, but a read beyond
  // an array is not defined, and synthesis and the equivalence check would
  // each choose their own value for it.
  logic [LANE_SLOTS-1:0] free_by_lane;
  logic [LANE_SLOTS-1:0] fill_by_lane;

  assign free_by_lane = LANE_SLOTS'(bank_free);
  assign fill_by_lane = LANE_SLOTS'(fill_bank);

  always_ff @(posedge beat_clk) begin
    if (block_start) begin
      current_bank <= fill_by_lane[lane];
    end
  end

  // Ready one cycle ahead
  //
  // The port registers hide whether a beat is taken in this cycle, so both
  // cases are checked. seen_beats counts the beats of the block that are
  // already known, including the one in the port registers.
  logic [8:0] seen_beats;
  logic       start_if_idle;
  logic       start_if_taken;
  logic       start_lane_free;
  logic       next_lane_free;
  logic       ready_next;

  assign seen_beats = {1'b0, beat_index} + {8'd0, beat_valid};
  assign next_lane_free = free_by_lane[next_lane];

  always_comb begin
    start_lane_free = 1'b1;
    if (seen_beats == 9'd0) begin
      start_lane_free = free_by_lane[lane];
    end
    if (seen_beats == 9'd256) begin
      start_lane_free = next_lane_free;
    end
    start_if_idle = start_lane_free;
    start_if_taken = 1'b1;
    if (in_ready && seen_beats == 9'd255) begin
      start_if_taken = next_lane_free;
    end
  end

  assign ready_next = ~hold & start_if_idle & start_if_taken;

  always_ff @(posedge clk) begin
    if (reset || port_reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_next;
    end
  end

  // Magnitude OR and band
  logic [14:0] beat_magnitude;
  logic [14:0] block_magnitude;
  logic [1:0]  band;

  assign beat_magnitude = beat_data[14:0] | beat_data[30:16] | beat_data[46:32] | beat_data[62:48];

  always_ff @(posedge beat_clk) begin
    if (first_beat) begin
      block_magnitude <= beat_magnitude;
      band <= beat_band;
    end else begin
      block_magnitude <= block_magnitude | beat_magnitude;
    end
  end

  // Write bus
  logic [LANES-1:0] lane_select;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_select[l] = lane == LANE_BITS'(l);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= '0;
    end else begin
      write_valid <= beat_valid ? lane_select : '0;
    end
  end

  always_ff @(posedge beat_clk) begin
    write_bank <= first_beat ? fill_by_lane[lane] : current_bank;
    write_address <= beat_index;
    write_data <= beat_data;
  end

  // Framing
  always_ff @(posedge clk) begin
    if (reset) begin
      block_accepted <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      block_accepted <= beat_valid & final_beat;
      frame_error <= beat_valid & (beat_last ^ final_beat);
    end
  end

  // Block descriptor
  //
  // The cycle after the last beat, write_valid and write_bank still name the
  // lane and bank of the finished block, and block_magnitude and band keep
  // their values until the next edge even if a new block starts now.
  logic       descriptor_clk;
  logic [3:0] planes;

  always_comb begin
    planes = 4'd0;
    for (int p = 0; p < 15; p++) begin
      if (block_magnitude[p]) begin
        planes = 4'(p + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      block_valid <= '0;
    end else begin
      block_valid <= block_accepted ? write_valid : '0;
    end
  end

  ebc_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (block_accepted),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    block_bank <= write_bank;
    block_planes <= planes;
    block_band <= band;
  end

endmodule
