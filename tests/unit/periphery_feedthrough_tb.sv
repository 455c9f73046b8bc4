// Feedthrough bench: two stages per bit, each bit on its group's clock
`timescale 1ns / 1ps

module periphery_feedthrough_tb;

  localparam int WIDTH = 265;
  localparam int GROUP0_BITS = 66;
  localparam int GROUP2_BITS = 67;
  localparam int GROUP1_BITS = 66;

  logic [3:0]       group_clk = '0;
  logic [WIDTH-1:0] ft_in = '0;
  logic [WIDTH-1:0] ft_out;

  ebc_feedthrough dut (
    .group_clk (group_clk),
    .ft_in     (ft_in),
    .ft_out    (ft_out)
  );

  int checks = 0;
  int failures = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures < 20) begin
        $display("FAIL %0t: %s", $time, message);
      end
    end
  endtask

  function automatic int group_of(input int bit_index);
    if (bit_index < GROUP0_BITS) begin
      return 0;
    end
    if (bit_index < GROUP0_BITS + GROUP2_BITS) begin
      return 2;
    end
    if (bit_index < GROUP0_BITS + GROUP2_BITS + GROUP1_BITS) begin
      return 1;
    end
    return 3;
  endfunction

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i += 32) begin
      word[i +: 32] = 32'($urandom);
    end
    return word;
  endfunction

  task automatic pulse(input int group);
    #1 group_clk[group] = 1'b1;
    #1 group_clk[group] = 1'b0;
  endtask

  initial begin
    logic [WIDTH-1:0] previous;
    logic [WIDTH-1:0] value;
    logic [WIDTH-1:0] history [$];

    // Fill both stages of every group
    for (int round = 0; round < 2; round++) begin
      ft_in = random_word();
      for (int g = 0; g < 4; g++) begin
        pulse(g);
        pulse(g);
      end
      check(ft_out == ft_in, "bus not through after two edges of every group");
    end

    // One group at a time: its bits move after exactly two of its edges, and
    // no other bit moves
    for (int round = 0; round < 8; round++) begin
      for (int g = 0; g < 4; g++) begin
        previous = ft_out;
        value = random_word();
        ft_in = value;
        pulse(g);
        check(ft_out == previous, $sformatf("group %0d: output moved after one edge", g));
        ft_in = random_word();
        pulse(g);
        for (int i = 0; i < WIDTH; i++) begin
          if (group_of(i) == g) begin
            check(ft_out[i] == value[i], $sformatf("bit %0d not through group %0d", i, g));
          end else begin
            check(ft_out[i] == previous[i], $sformatf("bit %0d moved on group %0d", i, g));
          end
        end
        pulse(g);
        pulse(g);
      end
    end

    // All groups on one clock, as in functional mode
    for (int cycle = 0; cycle < 200; cycle++) begin
      history.push_back(ft_in);
      #1 group_clk = 4'hF;
      #0.5 ft_in = random_word();
      #0.5 group_clk = 4'h0;
      if (history.size() > 2) begin
        void'(history.pop_front());
        check(ft_out == history[0], "functional latency is not two cycles");
      end
    end

    $display("periphery_feedthrough: %0d checks, %0d failures", checks, failures);
    $display("%s", (failures == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
