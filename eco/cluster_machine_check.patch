diff -ru a/rtl/iex_alu.sv b/rtl/iex_alu.sv
--- a/rtl/iex_alu.sv
+++ b/rtl/iex_alu.sv
@@ -21,6 +21,7 @@
   input  logic [DATA_BITS-1:0] exec_operand_b,
   input  logic exec_bypass_a,
   input  logic exec_bypass_b,
+  input  logic exec_absent,
 
   // result register
   output logic result_valid,
@@ -126,14 +127,16 @@
     end
   end
 
+  // Complete an operation that read an absent source with the machine check, and drop its
+  // destination, so that neither the local macros, the bypass nor the network take the result.
   always_ff @(posedge clk) begin
-    result_dst_valid <= exec_dst_valid;
+    result_dst_valid <= exec_dst_valid & ~exec_absent;
     result_dst_tag <= exec_dst_tag;
     result_rob <= exec_rob;
     result_data <= value;
     result_taken <= taken;
     result_mispredict <= branch & (taken != exec_pred_taken);
-    result_exc <= exception;
+    result_exc <= exec_absent ? EXC_MACHINE_CHECK : exception;
   end
 
 endmodule
diff -ru a/rtl/iex_cluster.sv b/rtl/iex_cluster.sv
--- a/rtl/iex_cluster.sv
+++ b/rtl/iex_cluster.sv
@@ -101,8 +101,7 @@
   logic [DATA_BITS-1:0] exec_operand_b;
   logic exec_bypass_a;
   logic exec_bypass_b;
-  logic [1:0] exec_live_a;
-  logic [1:0] exec_live_b;
+  logic exec_absent;
 
   // result register in c3
   logic result_valid;
@@ -250,8 +249,7 @@
     .exec_operand_b(exec_operand_b),
     .exec_bypass_a(exec_bypass_a),
     .exec_bypass_b(exec_bypass_b),
-    .exec_live_a(exec_live_a),
-    .exec_live_b(exec_live_b)
+    .exec_absent(exec_absent)
   );
 
   iex_alu u_alu (
@@ -269,6 +267,7 @@
     .exec_operand_b(exec_operand_b),
     .exec_bypass_a(exec_bypass_a),
     .exec_bypass_b(exec_bypass_b),
+    .exec_absent(exec_absent),
     .result_valid(result_valid),
     .result_dst_valid(result_dst_valid),
     .result_dst_tag(result_dst_tag),
diff -ru a/rtl/iex_operand.sv b/rtl/iex_operand.sv
--- a/rtl/iex_operand.sv
+++ b/rtl/iex_operand.sv
@@ -52,8 +52,7 @@
   output logic [DATA_BITS-1:0] exec_operand_b,
   output logic exec_bypass_a,
   output logic exec_bypass_b,
-  output logic [1:0] exec_live_a,
-  output logic [1:0] exec_live_b
+  output logic exec_absent
 );
 
   // read stage register
@@ -167,10 +166,10 @@
     exec_bypass_b <= exec_hit[1] & ~read_use_imm;
   end
 
-  // keep the live-value state of each source that was read
+  // Mark an operation whose copy lacks a source. Operand B counts only without an immediate,
+  // because src2_tag is then not a source and may name any tag.
   always_ff @(posedge clk) begin
-    exec_live_a <= read_a_state;
-    exec_live_b <= read_use_imm ? LV_LOCAL : read_b_state;
+    exec_absent <= (read_a_state == LV_ABSENT) | (~read_use_imm & (read_b_state == LV_ABSENT));
   end
 
 endmodule
