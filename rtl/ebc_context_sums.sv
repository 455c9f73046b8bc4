// Neighbour sums of Table D.1 for the four rows of a stripe column
module ebc_context_sums (
  input  logic [3:0]      left,
  input  logic [3:0]      right,
  input  logic [3:0]      above,
  input  logic [3:0]      below,
  input  logic [2:0]      top,
  output logic [3:0][1:0] horizontal,
  output logic [3:0][1:0] vertical,
  output logic [3:0][2:0] diagonal
);

  // Rows -1 to 4. Row 4 belongs to the next stripe and is never counted.
  logic [5:0] left_rows;
  logic [5:0] right_rows;
  logic [5:0] above_rows;
  logic [5:0] below_rows;

  assign left_rows = {1'b0, left, top[0]};
  assign right_rows = {1'b0, right, top[2]};
  assign above_rows = {1'b0, above, top[1]};
  assign below_rows = {1'b0, below, top[1]};

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      horizontal[r] = {1'b0, left_rows[r + 1]} + {1'b0, right_rows[r + 1]};
      vertical[r] = {1'b0, above_rows[r]} + {1'b0, below_rows[r + 2]};
      diagonal[r] = {2'b0, left_rows[r]} + {2'b0, right_rows[r]};
      diagonal[r] = diagonal[r] + {2'b0, left_rows[r + 2]} + {2'b0, right_rows[r + 2]};
    end
  end

endmodule
