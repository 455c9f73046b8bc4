// Behavioural models of the kit cells that the RTL instantiates, written
// from their Liberty functions, for simulations outside sign-off.
module INVx2_ASAP7_75t_R (
  input  wire A,
  output wire Y
);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_R (
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2,
  output wire Y
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module ICGx2_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);
  reg enable_latch;
  // The enable latch is the cell's function, so the lint rule is waived here.
  /* verilator lint_off LATCH */
  always @* begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */
  assign GCLK = CLK & enable_latch;
endmodule
