// Two-entry segment word queue with registered outputs and full flag
module ebc_segment_queue #(
  parameter int WIDTH = 87
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             empty
);

  logic             second_valid;
  logic [WIDTH-1:0] second_data;
  logic             pop;

  assign pop = out_valid & out_ready;
  assign full = out_valid & second_valid;
  assign empty = ~out_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      if (pop || !out_valid) begin
        out_valid <= second_valid | push;
      end
      if (pop || !out_valid) begin
        second_valid <= second_valid & push;
      end else if (push) begin
        second_valid <= 1'b1;
      end
    end
  end

  // The head takes the second entry first, then new data.
  always_ff @(posedge clk) begin
    if (pop || !out_valid) begin
      if (second_valid) begin
        out_data <= second_data;
      end else if (push) begin
        out_data <= push_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((pop || !out_valid) && second_valid && push) begin
      second_data <= push_data;
    end else if (!(pop || !out_valid) && push) begin
      second_data <= push_data;
    end
  end

endmodule
