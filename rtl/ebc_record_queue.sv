// Four-entry column record queue with a registered ready
module ebc_record_queue #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             storage_clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             ready,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [3:0][WIDTH-1:0] entries;
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [2:0]            fill;
  logic [2:0]            fill_next;

  assign head_valid = fill != 3'd0;
  assign head_data = entries[read_pointer];
  assign fill_next = fill + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fill <= fill_next;
      ready <= fill_next != 3'd4;
    end
  end

  // The storage clock only runs in cycles with a push.
  always_ff @(posedge storage_clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

endmodule
