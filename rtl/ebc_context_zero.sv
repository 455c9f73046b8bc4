// Zero coding label, ISO/IEC 15444-1 Table D.1
module ebc_context_zero (
  input  logic [1:0] band,
  input  logic [1:0] horizontal,
  input  logic [1:0] vertical,
  input  logic [2:0] diagonal,
  output logic [4:0] label
);

  // HL swaps the horizontal and vertical sums
  logic [1:0] h;
  logic [1:0] v;
  logic [2:0] straight;

  assign h = (band == 2'd1) ? vertical : horizontal;
  assign v = (band == 2'd1) ? horizontal : vertical;
  assign straight = {1'b0, horizontal} + {1'b0, vertical};

  always_comb begin
    if (band == 2'd3) begin
      if (diagonal >= 3'd3) begin
        label = 5'd8;
      end else if (diagonal == 3'd2) begin
        label = (straight != 3'd0) ? 5'd7 : 5'd6;
      end else if (diagonal == 3'd1) begin
        label = (straight >= 3'd2) ? 5'd5 : ((straight != 3'd0) ? 5'd4 : 5'd3);
      end else begin
        label = (straight >= 3'd2) ? 5'd2 : {3'b0, straight[1:0]};
      end
    end else begin
      if (h == 2'd2) begin
        label = 5'd8;
      end else if (h == 2'd1) begin
        label = (v != 2'd0) ? 5'd7 : ((diagonal != 3'd0) ? 5'd6 : 5'd5);
      end else if (v == 2'd2) begin
        label = 5'd4;
      end else if (v == 2'd1) begin
        label = 5'd3;
      end else begin
        label = (diagonal >= 3'd2) ? 5'd2 : {3'b0, diagonal[1:0]};
      end
    end
  end

endmodule
