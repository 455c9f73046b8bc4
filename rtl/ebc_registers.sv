// Core registers behind the ring node
module ebc_registers #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,

  input  logic             request,
  input  logic             write,
  input  logic [7:0]       address,
  input  logic [31:0]      write_data,
  output logic [31:0]      read_data,
  output logic             error,

  input  logic [LANES-1:0] lane_busy,
  input  logic [LANES-1:0] lane_block_done,
  input  logic             block_accepted,
  input  logic             frame_error,
  input  logic             beat_stalled,
  output logic             intake_hold
);

  localparam logic [7:0] ADDRESS_CONTROL = 8'h10;
  localparam logic [7:0] ADDRESS_STATUS = 8'h11;
  localparam logic [7:0] ADDRESS_BLOCKS_IN = 8'h12;
  localparam logic [7:0] ADDRESS_BLOCKS_OUT = 8'h13;
  localparam logic [7:0] ADDRESS_STALL_CYCLES = 8'h14;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h15;

  // Event registers
  //
  // Every event comes from another part of the floorplan, so it is
  // registered here before it reaches a counter.
  logic [LANES-1:0] busy_seen;
  logic [LANES-1:0] done_seen;
  logic             accepted_seen;
  logic             error_seen;
  logic             stall_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_seen <= '0;
      done_seen <= '0;
      accepted_seen <= 1'b0;
      error_seen <= 1'b0;
      stall_seen <= 1'b0;
    end else begin
      busy_seen <= lane_busy;
      done_seen <= lane_block_done;
      accepted_seen <= block_accepted;
      error_seen <= frame_error;
      stall_seen <= beat_stalled;
    end
  end

  // Access decode
  logic control_write;
  logic scratch_write;
  logic clear;

  assign control_write = request & write & (address == ADDRESS_CONTROL);
  assign scratch_write = request & write & (address == ADDRESS_SCRATCH);
  assign clear = control_write & write_data[1];

  // CONTROL and SCRATCH
  logic        scratch_clk;
  logic [31:0] scratch;

  always_ff @(posedge clk) begin
    if (reset) begin
      intake_hold <= 1'b0;
    end else if (control_write) begin
      intake_hold <= write_data[0];
    end
  end

  ebc_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (scratch_write),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (reset) begin
      scratch <= '0;
    end else begin
      scratch <= write_data;
    end
  end

  // Sticky frame error
  logic frame_error_flag;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      frame_error_flag <= 1'b0;
    end else if (error_seen) begin
      frame_error_flag <= 1'b1;
    end
  end

  // Counters
  logic        blocks_in_clk;
  logic        blocks_out_clk;
  logic        stall_clk;
  logic [31:0] blocks_in;
  logic [31:0] blocks_out;
  logic [31:0] stall_cycles;
  logic [31:0] done_count;

  always_comb begin
    done_count = '0;
    for (int l = 0; l < LANES; l++) begin
      done_count = done_count + 32'(done_seen[l]);
    end
  end

  ebc_clock_gate u_blocks_in_gate (
    .clk         (clk),
    .enable      (accepted_seen | clear),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (blocks_in_clk)
  );

  ebc_clock_gate u_blocks_out_gate (
    .clk         (clk),
    .enable      ((done_seen != '0) | clear),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (blocks_out_clk)
  );

  ebc_clock_gate u_stall_gate (
    .clk         (clk),
    .enable      (stall_seen | clear),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (stall_clk)
  );

  always_ff @(posedge blocks_in_clk) begin
    if (reset || clear) begin
      blocks_in <= '0;
    end else begin
      blocks_in <= blocks_in + 32'd1;
    end
  end

  always_ff @(posedge blocks_out_clk) begin
    if (reset || clear) begin
      blocks_out <= '0;
    end else begin
      blocks_out <= blocks_out + done_count;
    end
  end

  always_ff @(posedge stall_clk) begin
    if (reset || clear) begin
      stall_cycles <= '0;
    end else begin
      stall_cycles <= stall_cycles + 32'd1;
    end
  end

  // Read and refusal
  logic [31:0] status;

  always_comb begin
    status = '0;
    status[LANES-1:0] = busy_seen;
    status[8] = frame_error_flag;
  end

  always_comb begin
    read_data = '0;
    error = 1'b0;
    case (address)
      ADDRESS_CONTROL: read_data = {31'd0, intake_hold};
      ADDRESS_STATUS: begin
        read_data = status;
        error = write;
      end
      ADDRESS_BLOCKS_IN: begin
        read_data = blocks_in;
        error = write;
      end
      ADDRESS_BLOCKS_OUT: begin
        read_data = blocks_out;
        error = write;
      end
      ADDRESS_STALL_CYCLES: begin
        read_data = stall_cycles;
        error = write;
      end
      ADDRESS_SCRATCH: read_data = scratch;
      default: error = 1'b1;
    endcase
  end

endmodule
