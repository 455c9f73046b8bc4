--- a/rtl/crux_ebc.sv
+++ b/rtl/crux_ebc.sv
@@ -188,7 +188,9 @@
   end
 
   // Output assembler
-  logic beat_stalled;
+  logic        beat_stalled;
+  logic        segment_sent;
+  logic [15:0] sent_length;
 
   ebc_output #(
     .LANES (LANES)
@@ -211,7 +213,9 @@
     .out_pass       (out_pass),
     .out_length     (out_length),
     .out_ready      (out_ready),
-    .stalled        (beat_stalled)
+    .stalled        (beat_stalled),
+    .segment_sent   (segment_sent),
+    .sent_length    (sent_length)
   );
 
   // Register ring node and core registers
@@ -260,6 +264,8 @@
     .block_accepted  (block_accepted),
     .frame_error     (frame_error),
     .beat_stalled    (beat_stalled),
+    .segment_sent    (segment_sent),
+    .sent_length     (sent_length),
     .intake_hold     (intake_hold)
   );
 
--- a/rtl/ebc_output.sv
+++ b/rtl/ebc_output.sv
@@ -27,7 +27,9 @@
   output logic [15:0]                out_length,
   input  logic                       out_ready,
 
-  output logic                       stalled
+  output logic                       stalled,
+  output logic                       segment_sent,
+  output logic [15:0]                sent_length
 );
 
   localparam int SOURCES = 3 * LANES;
@@ -225,4 +227,17 @@
     end
   end
 
+  // Segment end for the byte counter: a last word pushed into the queue
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      segment_sent <= 1'b0;
+    end else begin
+      segment_sent <= push & chosen_last;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    sent_length <= chosen_length;
+  end
+
 endmodule
--- a/rtl/ebc_registers.sv
+++ b/rtl/ebc_registers.sv
@@ -18,6 +18,8 @@
   input  logic             block_accepted,
   input  logic             frame_error,
   input  logic             beat_stalled,
+  input  logic             segment_sent,
+  input  logic [15:0]      sent_length,
   output logic             intake_hold
 );
 
@@ -27,6 +29,7 @@
   localparam logic [7:0] ADDRESS_BLOCKS_OUT = 8'h13;
   localparam logic [7:0] ADDRESS_STALL_CYCLES = 8'h14;
   localparam logic [7:0] ADDRESS_SCRATCH = 8'h15;
+  localparam logic [7:0] ADDRESS_BYTES_OUT = 8'h16;
 
   // Event registers
   //
@@ -37,6 +40,8 @@
   logic             accepted_seen;
   logic             error_seen;
   logic             stall_seen;
+  logic             sent_seen;
+  logic [15:0]      length_seen;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -45,15 +50,22 @@
       accepted_seen <= 1'b0;
       error_seen <= 1'b0;
       stall_seen <= 1'b0;
+      sent_seen <= 1'b0;
     end else begin
       busy_seen <= lane_busy;
       done_seen <= lane_block_done;
       accepted_seen <= block_accepted;
       error_seen <= frame_error;
       stall_seen <= beat_stalled;
+      sent_seen <= segment_sent;
     end
   end
 
+  // The length is read only with sent_seen, so it needs no reset.
+  always_ff @(posedge clk) begin
+    length_seen <= sent_length;
+  end
+
   // Access decode
   logic control_write;
   logic scratch_write;
@@ -106,9 +118,11 @@
   logic        blocks_in_clk;
   logic        blocks_out_clk;
   logic        stall_clk;
+  logic        bytes_out_clk;
   logic [31:0] blocks_in;
   logic [31:0] blocks_out;
   logic [31:0] stall_cycles;
+  logic [31:0] bytes_out;
   logic [31:0] done_count;
 
   always_comb begin
@@ -142,6 +156,14 @@
     .gated_clk   (stall_clk)
   );
 
+  ebc_clock_gate u_bytes_out_gate (
+    .clk         (clk),
+    .enable      (sent_seen | clear),
+    .reset       (reset),
+    .test_enable (test_enable),
+    .gated_clk   (bytes_out_clk)
+  );
+
   always_ff @(posedge blocks_in_clk) begin
     if (reset || clear) begin
       blocks_in <= '0;
@@ -166,6 +188,14 @@
     end
   end
 
+  always_ff @(posedge bytes_out_clk) begin
+    if (reset || clear) begin
+      bytes_out <= '0;
+    end else begin
+      bytes_out <= bytes_out + 32'(length_seen);
+    end
+  end
+
   // Read and refusal
   logic [31:0] status;
 
@@ -197,6 +227,10 @@
         error = write;
       end
       ADDRESS_SCRATCH: read_data = scratch;
+      ADDRESS_BYTES_OUT: begin
+        read_data = bytes_out;
+        error = write;
+      end
       default: error = 1'b1;
     endcase
   end
