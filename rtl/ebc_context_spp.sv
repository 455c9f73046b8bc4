// Significance propagation decisions of one stripe column
module ebc_context_spp (
  input  logic [1:0]      band,
  input  logic            raw,
  input  logic [3:0]      prior,
  input  logic [3:0]      significant,
  input  logic [3:0]      visited,
  input  logic [3:0]      bits,
  input  logic [3:0]      signs,
  input  logic [3:0]      left_significant,
  input  logic [3:0]      left_signs,
  input  logic [3:0]      right_significant,
  input  logic [3:0]      right_signs,
  input  logic [2:0]      top_significant,
  input  logic            top_sign,
  output logic [7:0]      entry_valid,
  output logic [7:0][4:0] entry_context,
  output logic [7:0]      entry_decision
);

  // Rows above are taken after the step, rows below before it
  logic [3:0][1:0] horizontal;
  logic [3:0][1:0] vertical;
  logic [3:0][2:0] diagonal;

  ebc_context_sums u_sums (
    .left       (left_significant),
    .right      (right_significant),
    .above      (significant),
    .below      (prior),
    .top        (top_significant),
    .horizontal (horizontal),
    .vertical   (vertical),
    .diagonal   (diagonal)
  );

  // Vertical sign neighbours
  logic [3:0] up_significant;
  logic [3:0] up_signs;
  logic [3:0] down_significant;
  logic [3:0] down_signs;

  assign up_significant = {significant[2:0], top_significant[1]};
  assign up_signs = {signs[2:0], top_sign};
  assign down_significant = {1'b0, prior[3:1]};
  assign down_signs = {1'b0, signs[3:1]};

  logic [3:0][4:0] zero_label;
  logic [3:0][4:0] sign_label;
  logic [3:0]      sign_flip;

  for (genvar r = 0; r < 4; r++) begin : g_row
    ebc_context_zero u_zero (
      .band       (band),
      .horizontal (horizontal[r]),
      .vertical   (vertical[r]),
      .diagonal   (diagonal[r]),
      .label      (zero_label[r])
    );

    ebc_context_sign u_sign (
      .left_significant  (left_significant[r]),
      .left_negative     (left_signs[r]),
      .right_significant (right_significant[r]),
      .right_negative    (right_signs[r]),
      .up_significant    (up_significant[r]),
      .up_negative       (up_signs[r]),
      .down_significant  (down_significant[r]),
      .down_negative     (down_signs[r]),
      .label             (sign_label[r]),
      .flip              (sign_flip[r])
    );

    // Significance, then the sign if the sample became significant
    assign entry_valid[2 * r] = visited[r];
    assign entry_context[2 * r] = zero_label[r];
    assign entry_decision[2 * r] = bits[r];
    assign entry_valid[2 * r + 1] = visited[r] & bits[r];
    assign entry_context[2 * r + 1] = sign_label[r];
    assign entry_decision[2 * r + 1] = signs[r] ^ (sign_flip[r] & ~raw);
  end

endmodule
