// Sign coding label and XOR bit, ISO/IEC 15444-1 Table D.3
module ebc_context_sign (
  input  logic       left_significant,
  input  logic       left_negative,
  input  logic       right_significant,
  input  logic       right_negative,
  input  logic       up_significant,
  input  logic       up_negative,
  input  logic       down_significant,
  input  logic       down_negative,
  output logic [4:0] label,
  output logic       flip
);

  // Contributions, clipped to -1, 0 and 1
  logic left_plus;
  logic left_minus;
  logic right_plus;
  logic right_minus;
  logic up_plus;
  logic up_minus;
  logic down_plus;
  logic down_minus;
  logic horizontal_plus;
  logic horizontal_minus;
  logic vertical_plus;
  logic vertical_minus;

  assign left_plus = left_significant & ~left_negative;
  assign left_minus = left_significant & left_negative;
  assign right_plus = right_significant & ~right_negative;
  assign right_minus = right_significant & right_negative;
  assign up_plus = up_significant & ~up_negative;
  assign up_minus = up_significant & up_negative;
  assign down_plus = down_significant & ~down_negative;
  assign down_minus = down_significant & down_negative;

  assign horizontal_plus = (left_plus | right_plus) & ~left_minus & ~right_minus;
  assign horizontal_minus = (left_minus | right_minus) & ~left_plus & ~right_plus;
  assign vertical_plus = (up_plus | down_plus) & ~up_minus & ~down_minus;
  assign vertical_minus = (up_minus | down_minus) & ~up_plus & ~down_plus;

  // Labels 9 to 13
  logic agree;
  logic oppose;

  assign agree = (horizontal_plus & vertical_plus) | (horizontal_minus & vertical_minus);
  assign oppose = (horizontal_plus & vertical_minus) | (horizontal_minus & vertical_plus);

  always_comb begin
    if (horizontal_plus | horizontal_minus) begin
      label = agree ? 5'd13 : (oppose ? 5'd11 : 5'd12);
    end else begin
      label = (vertical_plus | vertical_minus) ? 5'd10 : 5'd9;
    end
  end

  assign flip = horizontal_minus | (~horizontal_plus & vertical_minus);

endmodule
