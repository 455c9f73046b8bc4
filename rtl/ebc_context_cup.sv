// Cleanup decisions of one stripe column, with run-length coding
module ebc_context_cup
  import crux_ebc_pkg::*;
(
  input  logic [1:0]       band,
  input  logic             marker,
  input  logic [3:0]       earlier,
  input  logic [3:0]       significant,
  input  logic [3:0]       visited,
  input  logic [3:0]       gained,
  input  logic [3:0]       bits,
  input  logic [3:0]       signs,
  input  logic [3:0]       left_significant,
  input  logic [3:0]       left_signs,
  input  logic [3:0]       right_significant,
  input  logic [3:0]       right_signs,
  input  logic [2:0]       top_significant,
  input  logic             top_sign,
  output logic [10:0]      entry_valid,
  output logic [10:0][4:0] entry_context,
  output logic [10:0]      entry_decision
);

  // Rows above are taken after their cleanup, rows below before it
  logic [3:0][1:0] horizontal;
  logic [3:0][1:0] vertical;
  logic [3:0][2:0] diagonal;

  ebc_context_sums u_sums (
    .left       (left_significant),
    .right      (right_significant),
    .above      (significant),
    .below      (earlier),
    .top        (top_significant),
    .horizontal (horizontal),
    .vertical   (vertical),
    .diagonal   (diagonal)
  );

  // Run-length mode and the first significant row
  logic       eligible_all;
  logic       quiet;
  logic       run;
  logic       hit;
  logic [1:0] first_row;
  logic [3:0] after_first;
  logic [3:0] eligible;

  assign eligible = ~earlier & ~visited;
  assign eligible_all = &eligible;
  assign quiet = ~(|left_significant) & ~(|right_significant) & ~(|top_significant);
  assign run = eligible_all & quiet & ~marker;
  assign hit = |gained;

  always_comb begin
    if (gained[0]) begin
      first_row = 2'd0;
    end else if (gained[1]) begin
      first_row = 2'd1;
    end else if (gained[2]) begin
      first_row = 2'd2;
    end else begin
      first_row = 2'd3;
    end
  end

  assign after_first = {|gained[2:0], |gained[1:0], gained[0], 1'b0};

  // Run length, then two uniform decisions for the row
  assign entry_valid[0] = run;
  assign entry_context[0] = CTX_RUN;
  assign entry_decision[0] = hit;
  assign entry_valid[1] = run & hit;
  assign entry_context[1] = CTX_UNIFORM;
  assign entry_decision[1] = first_row[1];
  assign entry_valid[2] = run & hit;
  assign entry_context[2] = CTX_UNIFORM;
  assign entry_decision[2] = first_row[0];

  // Vertical sign neighbours
  logic [3:0] up_significant;
  logic [3:0] up_signs;
  logic [3:0] down_significant;
  logic [3:0] down_signs;

  assign up_significant = {significant[2:0], top_significant[1]};
  assign up_signs = {signs[2:0], top_sign};
  assign down_significant = {1'b0, earlier[3:1]};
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

    // In run-length mode the row of the first 1 codes its sign only
    assign entry_valid[3 + 2 * r] = ~marker & (run ? after_first[r] : eligible[r]);
    assign entry_context[3 + 2 * r] = zero_label[r];
    assign entry_decision[3 + 2 * r] = bits[r];
    assign entry_valid[4 + 2 * r] = ~marker & gained[r];
    assign entry_context[4 + 2 * r] = sign_label[r];
    assign entry_decision[4 + 2 * r] = signs[r] ^ sign_flip[r];
  end

endmodule
