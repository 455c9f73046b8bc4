// Two-stage video bus feedthrough, split over the scan group clocks
module ebc_feedthrough
  import crux_ebc_pkg::*;
#(
  // bits per group, from bit 0 on the west: groups 0 and 2 take the west
  // half of the bus, groups 1 and 3 the east half
  parameter int GROUP0_BITS = 66,
  parameter int GROUP2_BITS = 67,
  parameter int GROUP1_BITS = 66,
  parameter int GROUP3_BITS = 66
) (
  input  logic [SCAN_GROUPS-1:0] group_clk,
  input  logic [FT_WIDTH-1:0]    ft_in,
  output logic [FT_WIDTH-1:0]    ft_out
);

  localparam int GROUP0_FIRST = 0;
  localparam int GROUP2_FIRST = GROUP0_FIRST + GROUP0_BITS;
  localparam int GROUP1_FIRST = GROUP2_FIRST + GROUP2_BITS;
  localparam int GROUP3_FIRST = GROUP1_FIRST + GROUP1_BITS;

  logic [GROUP0_BITS-1:0] group0_first;
  logic [GROUP0_BITS-1:0] group0_second;
  logic [GROUP2_BITS-1:0] group2_first;
  logic [GROUP2_BITS-1:0] group2_second;
  logic [GROUP1_BITS-1:0] group1_first;
  logic [GROUP1_BITS-1:0] group1_second;
  logic [GROUP3_BITS-1:0] group3_first;
  logic [GROUP3_BITS-1:0] group3_second;

  always_ff @(posedge group_clk[0]) begin
    group0_first <= ft_in[GROUP0_FIRST +: GROUP0_BITS];
    group0_second <= group0_first;
  end

  always_ff @(posedge group_clk[2]) begin
    group2_first <= ft_in[GROUP2_FIRST +: GROUP2_BITS];
    group2_second <= group2_first;
  end

  always_ff @(posedge group_clk[1]) begin
    group1_first <= ft_in[GROUP1_FIRST +: GROUP1_BITS];
    group1_second <= group1_first;
  end

  always_ff @(posedge group_clk[3]) begin
    group3_first <= ft_in[GROUP3_FIRST +: GROUP3_BITS];
    group3_second <= group3_first;
  end

  assign ft_out = {group3_second, group1_second, group2_second, group0_second};

endmodule
