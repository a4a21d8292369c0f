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
 
+  // An operation that read an absent source completes with the machine check, not taken and
+  // not mispredicted, so that no branch recovery starts from its undefined operands.
   always_ff @(posedge clk) begin
     result_dst_valid <= exec_dst_valid;
     result_dst_tag <= exec_dst_tag;
     result_rob <= exec_rob;
     result_data <= value;
-    result_taken <= taken;
-    result_mispredict <= branch & (taken != exec_pred_taken);
-    result_exc <= exception;
+    result_taken <= taken & ~exec_absent;
+    result_mispredict <= branch & (taken != exec_pred_taken) & ~exec_absent;
+    result_exc <= exec_absent ? EXC_MACHINE_CHECK : exception;
   end
 
 endmodule
diff -ru a/rtl/iex_cluster.sv b/rtl/iex_cluster.sv
--- a/rtl/iex_cluster.sv
+++ b/rtl/iex_cluster.sv
@@ -107,8 +107,7 @@
   logic [DATA_BITS-1:0] exec_operand_b;
   logic exec_bypass_a;
   logic exec_bypass_b;
-  logic [1:0] exec_live_a;
-  logic [1:0] exec_live_b;
+  logic exec_absent;
 
   // result register in c3
   logic result_valid;
@@ -280,8 +279,7 @@
     .exec_operand_b(exec_operand_b),
     .exec_bypass_a(exec_bypass_a),
     .exec_bypass_b(exec_bypass_b),
-    .exec_live_a(exec_live_a),
-    .exec_live_b(exec_live_b)
+    .exec_absent(exec_absent)
   );
 
   iex_alu u_alu (
@@ -299,6 +297,7 @@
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
@@ -56,8 +56,7 @@
   output logic [DATA_BITS-1:0] exec_operand_b,
   output logic exec_bypass_a,
   output logic exec_bypass_b,
-  output logic [1:0] exec_live_a,
-  output logic [1:0] exec_live_b
+  output logic exec_absent
 );
 
   // read stage register
@@ -80,6 +79,7 @@
   logic [1:0][DATA_BITS-1:0] source_word;
   logic [1:0] exec_hit;
   logic read_kill;
+  logic read_absent;
 
   // capture the selected operation
   always_ff @(posedge clk) begin
@@ -150,6 +150,11 @@
   // drop an operation younger than the flush survivor
   assign read_kill = flush_valid & rob_younger(read_rob, flush_rob);
 
+  // Find a source that this copy lacks. Operand B counts only without an immediate, because
+  // src2_tag is then not a source and may name any tag. Such an operation loses its destination
+  // ahead of the bypass compare, so that no consumer, macro or bus takes its result.
+  assign read_absent = (read_a_state == LV_ABSENT) | (~read_use_imm & (read_b_state == LV_ABSENT));
+
   // register the operands for the execute stage
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -161,7 +166,7 @@
 
   always_ff @(posedge clk) begin
     exec_op <= read_op;
-    exec_dst_valid <= read_dst_valid;
+    exec_dst_valid <= read_dst_valid & ~read_absent;
     exec_dst_tag <= read_dst_tag;
     exec_rob <= read_rob;
     exec_pred_taken <= read_pred_taken;
@@ -206,10 +211,9 @@
   end
 `endif
 
-  // keep the live-value state of each source that was read
+  // flag the machine check for the execute stage
   always_ff @(posedge clk) begin
-    exec_live_a <= read_a_state;
-    exec_live_b <= read_use_imm ? LV_LOCAL : read_b_state;
+    exec_absent <= read_absent;
   end
 
 endmodule
