// Significance propagation step of one stripe column
module ebc_column_step (
  input  logic       enable,
  input  logic [3:0] prior,
  input  logic [3:0] bits,
  input  logic [3:0] left,
  input  logic [3:0] right,
  input  logic [2:0] top,
  output logic [3:0] significant,
  output logic [3:0] visited
);

  // Neighbours known before the step, rows -1 to 4
  logic [5:0] left_rows;
  logic [5:0] right_rows;
  logic [5:0] own_rows;
  logic [3:0] known;

  assign left_rows = {1'b0, left, top[0]};
  assign right_rows = {1'b0, right, top[2]};
  assign own_rows = {1'b0, prior, top[1]};

  for (genvar r = 0; r < 4; r++) begin : g_known
    assign known[r] = (|left_rows[r +: 3]) | (|right_rows[r +: 3]) | own_rows[r] | own_rows[r + 2];
  end

  // The sample above can become significant in this same step, so the
  // rows resolve one after the other from the top.
  logic [3:0] gained;

  assign visited[0] = enable & ~prior[0] & known[0];
  assign gained[0] = visited[0] & bits[0];

  for (genvar r = 1; r < 4; r++) begin : g_chain
    assign visited[r] = enable & ~prior[r] & (known[r] | gained[r - 1]);
    assign gained[r] = visited[r] & bits[r];
  end

  assign significant = prior | gained;

endmodule
