diff -ruN a/rtl/act_input.sv b/rtl/act_input.sv
--- a/rtl/act_input.sv
+++ b/rtl/act_input.sv
@@ -12,6 +12,7 @@
   input  logic             act_tvalid,
   output logic             act_tready,
   input  logic             act_tlast,
+  output logic             input_open,
   output logic             tlast_error,
   input  logic [2:0]       row_read_enable,
   input  logic [7:0]       row_read_address,
@@ -68,6 +69,10 @@
     end
   end
 
+  // The layer's input is still open until its last beat is taken; control ends the layer only
+  // once it has fallen
+  assign input_open = accepting;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       accepting <= 1'b0;
diff -ruN a/rtl/ctrl_regs.sv b/rtl/ctrl_regs.sv
--- a/rtl/ctrl_regs.sv
+++ b/rtl/ctrl_regs.sv
@@ -20,6 +20,8 @@
   output logic [4:0]   cfg_out_rows,
   output logic         layer_start,
   input  logic         layer_done,
+  input  logic         input_open,
+  output logic         busy,
 
   input  logic         tlast_error,
   input  logic [4:0]   rows_done,
@@ -105,7 +107,6 @@
   assign refuse = waiting & (rst | ~seen_low);
 
   // Decide errors with the request
-  logic busy;
   logic op_error;
   logic error_next;
 
@@ -289,6 +290,20 @@
   end
 
   // Layer start and busy
+  // A layer ends at the later of its last result beat and its last input beat. At stride 2 the
+  // last input row feeds no output, so it can still be arriving when the last result beat is
+  // accepted. The input fact is the input buffer's accepting flop alone. The register terms are
+  // joined into one net beside the busy flop, so that layer_done, which starts at the res_tready
+  // pin, reaches busy through one gate: rows_done reaches the layer's rows when its last result
+  // beat is accepted and holds until the next start, and the mask of layer_start keeps the
+  // previous layer's counts, still in their registers in the first cycle of busy, from ending
+  // the new layer.
+  logic ended_in_registers;
+  logic layer_end;
+
+  assign ended_in_registers = (rows_done == cfg_out_rows) & ~input_open & ~layer_start;
+  assign layer_end = (layer_done & ~input_open) | ended_in_registers;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       layer_start <= 1'b0;
@@ -297,7 +312,7 @@
       layer_start <= start_layer;
       if (start_layer) begin
         busy <= 1'b1;
-      end else if (layer_done) begin
+      end else if (layer_end) begin
         busy <= 1'b0;
       end
     end
diff -ruN a/rtl/dsc_engine.sv b/rtl/dsc_engine.sv
--- a/rtl/dsc_engine.sv
+++ b/rtl/dsc_engine.sv
@@ -88,6 +88,8 @@
   logic [4:0]   cfg_out_rows;
   logic         layer_start;
   logic         layer_done;
+  logic         input_open;
+  logic         busy;
   logic         tlast_error;
   logic [4:0]   rows_done;
   logic         dw_prm_req;
@@ -121,6 +123,8 @@
     .cfg_out_rows    (cfg_out_rows),
     .layer_start     (layer_start),
     .layer_done      (layer_done),
+    .input_open      (input_open),
+    .busy            (busy),
     .tlast_error     (tlast_error),
     .rows_done       (rows_done),
     .dw_prm_req      (dw_prm_req),
@@ -156,6 +160,7 @@
     .act_tvalid       (act_tvalid),
     .act_tready       (act_tready),
     .act_tlast        (act_tlast),
+    .input_open       (input_open),
     .tlast_error      (tlast_error),
     .row_read_enable  (row_read_enable),
     .row_read_address (row_read_address),
@@ -318,4 +323,12 @@
     .layer_done      (layer_done)
   );
 
+  // The input stream is open only while the engine is busy: a beat is never taken for a layer
+  // that has ended or not yet started
+  property input_ready_only_while_busy;
+    @(posedge npu_clk) disable iff (npu_rst !== 1'b0) act_tready |-> busy;
+  endproperty
+
+  assert property (input_ready_only_while_busy);
+
 endmodule
