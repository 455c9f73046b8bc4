// Merges the segment queues of all lanes onto the codestream port.
// A round-robin arbiter picks one source with a word each cycle and pushes
// it, tagged with its lane, into a two-entry queue whose head drives the port.
// The arbiter only looks at the registered queue count, so out_ready reaches
// nothing but the queue itself.
module ebc_output #(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       port_reset,
  input  logic                       test_enable,

  input  logic [3*LANES-1:0]         source_valid,
  output logic [3*LANES-1:0]         source_ready,
  input  logic [3*LANES-1:0][63:0]   source_data,
  input  logic [3*LANES-1:0]         source_last,
  input  logic [3*LANES-1:0][15:0]   source_length,
  input  logic [3*LANES-1:0][3:0]    source_plane,
  input  logic [3*LANES-1:0][1:0]    source_pass,

  output logic                       out_valid,
  output logic                       out_last,
  output logic [63:0]                out_data,
  output logic [1:0]                 out_lane,
  output logic [3:0]                 out_plane,
  output logic [1:0]                 out_pass,
  output logic [15:0]                out_length,
  input  logic                       out_ready,

  output logic                       stalled
);

  localparam int SOURCES = 3 * LANES;
  localparam int SOURCE_BITS = $clog2(SOURCES);

  // Round-robin choice
  //
  // Sources above the last grant win first; if there is none, the lowest
  // valid source wins.
  logic [1:0]             queue_count;
  logic                   room;
  logic [SOURCES-1:0]     after_last;
  logic [SOURCES-1:0]     upper_valid;
  logic [SOURCES-1:0]     grant;
  logic [SOURCE_BITS-1:0] grant_index;
  logic [SOURCE_BITS-1:0] last_grant;
  logic                   push;

  assign room = ~reset & (queue_count != 2'd2);

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      after_last[s] = SOURCE_BITS'(s) > last_grant;
    end
  end

  assign upper_valid = source_valid & after_last;

  always_comb begin
    grant = '0;
    grant_index = '0;
    for (int s = SOURCES - 1; s >= 0; s--) begin
      if (source_valid[s]) begin
        grant = '0;
        grant[s] = 1'b1;
        grant_index = SOURCE_BITS'(s);
      end
    end
    for (int s = SOURCES - 1; s >= 0; s--) begin
      if (upper_valid[s]) begin
        grant = '0;
        grant[s] = 1'b1;
        grant_index = SOURCE_BITS'(s);
      end
    end
  end

  assign push = room & (source_valid != '0);
  assign source_ready = room ? grant : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_grant <= SOURCE_BITS'(SOURCES - 1);
    end else if (push) begin
      last_grant <= grant_index;
    end
  end

  // Chosen word
  logic [63:0] chosen_data;
  logic        chosen_last;
  logic [15:0] chosen_length;
  logic [3:0]  chosen_plane;
  logic [1:0]  chosen_pass;
  logic [1:0]  chosen_lane;

  always_comb begin
    chosen_data = '0;
    chosen_last = 1'b0;
    chosen_length = '0;
    chosen_plane = '0;
    chosen_pass = '0;
    chosen_lane = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (grant[s]) begin
        chosen_data = chosen_data | source_data[s];
        chosen_last = chosen_last | source_last[s];
        chosen_length = chosen_length | source_length[s];
        chosen_plane = chosen_plane | source_plane[s];
        chosen_pass = chosen_pass | source_pass[s];
        chosen_lane = chosen_lane | 2'(s / 3);
      end
    end
  end

  // Output queue
  //
  // The head registers drive the port and the spare entry holds a word
  // pushed while the head is stalled. The head loads from the spare only
  // when both entries are full, so its select is registered and out_ready
  // reaches the load enables alone.
  logic        pop;
  logic        head_load;
  logic        spare_load;
  logic        head_clk;
  logic        spare_clk;
  logic [63:0] spare_data;
  logic        spare_last;
  logic [15:0] spare_length;
  logic [3:0]  spare_plane;
  logic [1:0]  spare_pass;
  logic [1:0]  spare_lane;

  assign pop = out_valid & out_ready;

  always_comb begin
    head_load = 1'b0;
    spare_load = 1'b0;
    case (queue_count)
      2'd0: head_load = push;
      2'd1: begin
        head_load = push & pop;
        spare_load = push & ~pop;
      end
      default: head_load = pop;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= 2'd0;
      out_valid <= 1'b0;
    end else if (port_reset) begin
      out_valid <= 1'b0;
    end else begin
      case ({push, pop})
        2'b10: begin
          queue_count <= queue_count + 2'd1;
          out_valid <= 1'b1;
        end
        2'b01: begin
          queue_count <= queue_count - 2'd1;
          out_valid <= queue_count == 2'd2;
        end
        default: begin
        end
      endcase
    end
  end

  ebc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  ebc_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    if (reset) begin
      out_data <= '0;
      out_last <= 1'b0;
      out_length <= '0;
      out_plane <= '0;
      out_pass <= '0;
      out_lane <= '0;
    end else if (queue_count == 2'd2) begin
      out_data <= spare_data;
      out_last <= spare_last;
      out_length <= spare_length;
      out_plane <= spare_plane;
      out_pass <= spare_pass;
      out_lane <= spare_lane;
    end else begin
      out_data <= chosen_data;
      out_last <= chosen_last;
      out_length <= chosen_length;
      out_plane <= chosen_plane;
      out_pass <= chosen_pass;
      out_lane <= chosen_lane;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= chosen_data;
    spare_last <= chosen_last;
    spare_length <= chosen_length;
    spare_plane <= chosen_plane;
    spare_pass <= chosen_pass;
    spare_lane <= chosen_lane;
  end

  // Stall flag, registered because out_ready arrives late in the cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      stalled <= 1'b0;
    end else begin
      stalled <= out_valid & ~out_ready;
    end
  end

endmodule
