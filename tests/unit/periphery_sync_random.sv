// Bench model of the two-flop synchronizer. A bit that changes close to the
// sampling edge can resolve either way, so the first stage here keeps its old
// value for one more edge at random when its input changes.
module ebc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage1 = '0;
  logic [WIDTH-1:0] stage2 = '0;
  logic [WIDTH-1:0] late = '0;

  always @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      late[i] <= 1'b0;
      if (async_in[i] == stage1[i] || late[i] || ($urandom % 2) == 0) begin
        stage1[i] <= async_in[i];
      end else begin
        late[i] <= 1'b1;
      end
    end
    stage2 <= stage1;
  end

  assign sync_out = stage2;

endmodule
