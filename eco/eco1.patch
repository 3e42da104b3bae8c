diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -4,6 +4,7 @@
     "rtl/clock_gate.sv",
     "rtl/sync_2ff.sv",
     "rtl/reset_sync.sv",
+    "rtl/sram_clock_gate.sv",
     "rtl/sram_256x64.sv",
     "rtl/sram_256x32.sv",
     "rtl/sram_256x128.sv",
diff -ruN a/rtl/sram_256x128.sv b/rtl/sram_256x128.sv
--- a/rtl/sram_256x128.sv
+++ b/rtl/sram_256x128.sv
@@ -11,12 +11,20 @@
 );
 
   logic enable;
+  logic macro_clk;
 
   // Hold the macro off during scan shift
   assign enable = ce & ~scan_en;
 
+  // Clock the macro only in cycles that access it
+  sram_clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (ce),
+    .gated_clk (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (we),
     .addr_in (addr),
diff -ruN a/rtl/sram_256x32.sv b/rtl/sram_256x32.sv
--- a/rtl/sram_256x32.sv
+++ b/rtl/sram_256x32.sv
@@ -11,12 +11,20 @@
 );
 
   logic enable;
+  logic macro_clk;
 
   // Hold the macro off during scan shift
   assign enable = ce & ~scan_en;
 
+  // Clock the macro only in cycles that access it
+  sram_clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (ce),
+    .gated_clk (macro_clk)
+  );
+
   fakeram7_256x32 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (we),
     .addr_in (addr),
diff -ruN a/rtl/sram_256x64.sv b/rtl/sram_256x64.sv
--- a/rtl/sram_256x64.sv
+++ b/rtl/sram_256x64.sv
@@ -12,11 +12,19 @@
 
   // Hold the macro disabled during scan shift
   logic enable;
+  logic macro_clk;
 
   assign enable = ce & ~scan_en;
 
+  // Clock the macro only in cycles that access it
+  sram_clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (ce),
+    .gated_clk (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (we),
     .addr_in (addr),
diff -ruN a/rtl/sram_clock_gate.sv b/rtl/sram_clock_gate.sv
--- a/rtl/sram_clock_gate.sv
+++ b/rtl/sram_clock_gate.sv
@@ -0,0 +1,17 @@
+// SRAM clock gate
+
+module sram_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  output logic gated_clk
+);
+
+  // Tie the test enable low, since the macro's own enable holds it off in scan shift
+  ICGx8DC_ASAP7_75t_L u_icg (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (1'b0),
+    .GCLK (gated_clk)
+  );
+
+endmodule
