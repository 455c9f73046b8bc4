// Two-stage video bus feedthrough, split over the scan group clocks
module ebc_feedthrough
  import crux_ebc_pkg::*;
#(
  // bits per group, from bit 0 on the west, in the order group 0, 2, 1, 3;
  // group 3 takes the rest, and a group may take no bits
  parameter int GROUP0_BITS = 66,
  parameter int GROUP2_BITS = 67,
  parameter int GROUP1_BITS = 66
) (
  input  logic [SCAN_GROUPS-1:0] group_clk,
  input  logic [FT_WIDTH-1:0]    ft_in,
  output logic [FT_WIDTH-1:0]    ft_out
);

  localparam int GROUP2_FIRST = GROUP0_BITS;
  localparam int GROUP1_FIRST = GROUP2_FIRST + GROUP2_BITS;
  localparam int GROUP3_FIRST = GROUP1_FIRST + GROUP1_BITS;

  for (genvar i = 0; i < FT_WIDTH; i++) begin : g_bit
    localparam int GROUP = (i < GROUP2_FIRST) ? 0 : (i < GROUP1_FIRST) ? 2 : (i < GROUP3_FIRST) ? 1 : 3;

    logic first;
    logic second;

    always_ff @(posedge group_clk[GROUP]) begin
      first <= ft_in[i];
      second <= first;
    end

    assign ft_out[i] = second;
  end

endmodule
