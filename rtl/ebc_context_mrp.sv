// Magnitude refinement decisions of one stripe column
module ebc_context_mrp (
  input  logic [3:0]      prior,
  input  logic [3:0]      refined,
  input  logic [3:0]      bits,
  input  logic [3:0]      significant,
  input  logic [3:0]      left_significant,
  input  logic [3:0]      right_significant,
  input  logic [2:0]      top_significant,
  output logic [3:0]      entry_valid,
  output logic [3:0][4:0] entry_context,
  output logic [3:0]      entry_decision
);

  // Any significant neighbour, rows -1 to 4
  logic [5:0] left_rows;
  logic [5:0] right_rows;
  logic [5:0] own_rows;
  logic [3:0] neighbour;

  assign left_rows = {1'b0, left_significant, top_significant[0]};
  assign right_rows = {1'b0, right_significant, top_significant[2]};
  assign own_rows = {1'b0, significant, top_significant[1]};

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      neighbour[r] = (|left_rows[r +: 3]) | (|right_rows[r +: 3]);
      neighbour[r] = neighbour[r] | own_rows[r] | own_rows[r + 2];
    end
  end

  // Labels 14 to 16, Table D.4
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      entry_valid[r] = prior[r];
      entry_decision[r] = bits[r];
      if (refined[r]) begin
        entry_context[r] = 5'd16;
      end else if (neighbour[r]) begin
        entry_context[r] = 5'd15;
      end else begin
        entry_context[r] = 5'd14;
      end
    end
  end

endmodule
