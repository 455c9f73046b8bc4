// Register ring node. It collects a three-beat frame, then passes it on,
// answers ID and RING_STATUS itself, or performs a core-register access
// through a four-phase request and acknowledge handshake, and sends the
// frame on in three consecutive beats. Each side of the handshake is held in
// reset until the other side has seen the reset, so a request that a reset
// cut off is never completed later.
module ebc_ring_node #(
  parameter int LANES = 4
) (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sof,
  output logic [15:0] ring_out_data,

  input  logic        clk,
  input  logic        reset,
  output logic        register_request,
  output logic        register_write,
  output logic [7:0]  register_address,
  output logic [31:0] register_write_data,
  input  logic [31:0] register_read_data,
  input  logic        register_error
);

  localparam logic [31:0] ID = 32'hEBC0_0001 | (32'(LANES) << 8);
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_RING_STATUS = 8'h01;

  // Header fields of beat 0
  localparam int HOP_HIGH = 15;
  localparam int HOP_LOW = 12;
  localparam int WRITE_BIT = 11;
  localparam int DONE_BIT = 10;
  localparam int ERROR_BIT = 9;

  // Crossings
  logic        request;
  logic        acknowledge;
  logic        core_end_reset;
  logic        ring_end_reset;
  logic        request_seen;
  logic        acknowledge_seen;
  logic        core_reset_seen;
  logic        ring_reset_seen;
  logic [31:0] read_hold;
  logic        error_hold;

  ebc_sync #(
    .WIDTH (2)
  ) u_core_to_ring (
    .clk      (ring_clk),
    .async_in ({acknowledge, core_end_reset}),
    .sync_out ({acknowledge_seen, core_reset_seen})
  );

  ebc_sync #(
    .WIDTH (2)
  ) u_ring_to_core (
    .clk      (clk),
    .async_in ({request, ring_end_reset}),
    .sync_out ({request_seen, ring_reset_seen})
  );

  // Ring input registers
  logic        beat_valid;
  logic        beat_sof;
  logic [15:0] beat_data;

  always_ff @(posedge ring_clk) begin
    beat_valid <= ring_in_valid;
    beat_sof <= ring_in_sof;
    beat_data <= ring_in_data;
  end

  // Frame handling
  typedef enum logic [1:0] {
    RECEIVE,
    ACCESS,
    SEND
  } state_t;

  state_t      state;
  logic [1:0]  beat_count;
  logic [15:0] header;
  logic [15:0] data_high;
  logic [15:0] data_low;
  logic        frame_complete;
  logic        passing_on;
  logic        for_this_node;
  logic        local_address;
  logic [31:0] local_value;
  logic        refuse_access;
  logic        access_done;

  assign frame_complete = (state == RECEIVE) & beat_valid & ~beat_sof & (beat_count == 2'd2);
  assign passing_on = ~header[DONE_BIT] & (header[HOP_HIGH:HOP_LOW] != 4'd0);
  assign for_this_node = ~header[DONE_BIT] & (header[HOP_HIGH:HOP_LOW] == 4'd0);
  assign local_address = (header[7:0] == ADDRESS_ID) | (header[7:0] == ADDRESS_RING_STATUS);
  assign local_value = (header[7:0] == ADDRESS_ID) ? ID : {31'd0, core_reset_seen};
  assign refuse_access = core_reset_seen;
  assign access_done = request & acknowledge_seen;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      state <= RECEIVE;
      beat_count <= 2'd0;
      request <= 1'b0;
    end else begin
      case (state)
        RECEIVE: begin
          if (beat_valid && beat_sof) begin
            header <= beat_data;
            beat_count <= 2'd1;
          end else if (beat_valid && beat_count == 2'd1) begin
            data_high <= beat_data;
            beat_count <= 2'd2;
          end else if (frame_complete) begin
            beat_count <= 2'd0;
            data_low <= beat_data;
            state <= SEND;
            if (passing_on) begin
              header[HOP_HIGH:HOP_LOW] <= header[HOP_HIGH:HOP_LOW] - 4'd1;
            end else if (for_this_node) begin
              if (local_address) begin
                header[DONE_BIT] <= 1'b1;
                header[ERROR_BIT] <= header[WRITE_BIT];
                if (!header[WRITE_BIT]) begin
                  data_high <= local_value[31:16];
                  data_low <= local_value[15:0];
                end
              end else if (refuse_access) begin
                header[DONE_BIT] <= 1'b1;
                header[ERROR_BIT] <= 1'b1;
              end else begin
                state <= ACCESS;
              end
            end
          end
        end

        ACCESS: begin
          if (refuse_access) begin
            request <= 1'b0;
            header[DONE_BIT] <= 1'b1;
            header[ERROR_BIT] <= 1'b1;
            state <= SEND;
          end else if (access_done) begin
            request <= 1'b0;
            header[DONE_BIT] <= 1'b1;
            header[ERROR_BIT] <= error_hold;
            if (!header[WRITE_BIT] && !error_hold) begin
              data_high <= read_hold[31:16];
              data_low <= read_hold[15:0];
            end
            state <= SEND;
          end else if (!request && !acknowledge_seen && !ring_end_reset) begin
            request <= 1'b1;
          end
        end

        default: begin
          beat_count <= beat_count + 2'd1;
          if (beat_count == 2'd2) begin
            beat_count <= 2'd0;
            state <= RECEIVE;
          end
        end
      endcase
    end
  end

  // Ring output registers
  always_ff @(posedge ring_clk) begin
    if (ring_reset || state != SEND) begin
      ring_out_valid <= 1'b0;
      ring_out_sof <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= 1'b1;
      ring_out_sof <= beat_count == 2'd0;
      case (beat_count)
        2'd0: ring_out_data <= header;
        2'd1: ring_out_data <= data_high;
        default: ring_out_data <= data_low;
      endcase
    end
  end

  // Ring end of the handshake
  //
  // The ring end is in reset with the ring, and also while it sees the core
  // end in reset, which clears any request before the core end can leave.
  always_ff @(posedge ring_clk) begin
    ring_end_reset <= ring_reset | core_reset_seen;
  end

  // Core end of the handshake
  //
  // A core reset holds the core end in reset until the ring end is seen in
  // reset, however short the core reset was, so that the ring end has
  // dropped its request before the core end can act again. The core end
  // also starts no access while it sees the ring end in reset, which drops a
  // request that arrives together with a ring reset.
  logic core_idle;

  assign core_idle = reset | core_end_reset;

  always_ff @(posedge clk) begin
    core_end_reset <= reset | (core_end_reset & ~ring_reset_seen);
  end

  always_ff @(posedge clk) begin
    if (core_idle) begin
      register_request <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      register_request <= request_seen & ~acknowledge & ~register_request & ~ring_reset_seen;
      if (register_request) begin
        acknowledge <= 1'b1;
      end else if (!request_seen || ring_reset_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (register_request) begin
      read_hold <= register_read_data;
      error_hold <= register_error;
    end
  end

  // The request fields come straight from the frame registers, which keep
  // their values while the request is up.
  assign register_write = header[WRITE_BIT];
  assign register_address = header[7:0];
  assign register_write_data = {data_high, data_low};

endmodule
