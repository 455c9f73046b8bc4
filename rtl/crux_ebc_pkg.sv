package crux_ebc_pkg;

  // passes, as tagged on the codestream port
  localparam logic [1:0] PASS_SPP = 2'd0;
  localparam logic [1:0] PASS_MRP = 2'd1;
  localparam logic [1:0] PASS_CUP = 2'd2;
  localparam logic [1:0] PASS_EMPTY_BLOCK = 2'd3;

  // decisions per column record
  localparam int SPP_SLOTS = 8;
  localparam int MRP_SLOTS = 4;
  localparam int CUP_SLOTS = 10;

  // context labels
  localparam logic [4:0] CTX_MR_FIRST = 5'd14;
  localparam logic [4:0] CTX_RUN = 5'd17;
  localparam logic [4:0] CTX_UNIFORM = 5'd18;

  // feedthrough bus
  localparam int FT_WIDTH = 265;

  // scan
  localparam int SCAN_GROUPS = 4;
  localparam int SCAN_CHAINS = 32;

endpackage
