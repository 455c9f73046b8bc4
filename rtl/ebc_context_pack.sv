// Packs the decisions of a column record from slot 0 in coding order
module ebc_context_pack #(
  parameter int ENTRIES = 8,
  parameter int SLOTS = 8
) (
  input  logic [ENTRIES-1:0]      entry_valid,
  input  logic [ENTRIES-1:0][4:0] entry_context,
  input  logic [ENTRIES-1:0]      entry_decision,
  output logic [3:0]              count,
  output logic [SLOTS-1:0][4:0]   slot_context,
  output logic [SLOTS-1:0]        slot_decision
);

  // Slot of each entry
  logic [ENTRIES:0][3:0] offset;

  assign offset[0] = 4'd0;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_offset
    assign offset[i + 1] = offset[i] + {3'b0, entry_valid[i]};
  end

  assign count = offset[ENTRIES];

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_context[k] = 5'd0;
      slot_decision[k] = 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_valid[i] && (offset[i] == 4'(k))) begin
          slot_context[k] = slot_context[k] | entry_context[i];
          slot_decision[k] = slot_decision[k] | entry_decision[i];
        end
      end
    end
  end

endmodule
