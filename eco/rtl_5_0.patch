--- a/rtl/xpic.sv
+++ b/rtl/xpic.sv
@@ -1,7 +1,7 @@
 // Jalandhar-XPIC top level
 
 module xpic #(
-  parameter logic [31:0] IDCODE = 32'h5000_0001
+  parameter logic [31:0] IDCODE = 32'h6000_1001
 ) (
   input  logic        core_clk,
   input  logic        core_rst_n,
--- a/rtl/xpic_tap.sv
+++ b/rtl/xpic_tap.sv
@@ -1,7 +1,7 @@
 // JTAG test access port
 
 module xpic_tap #(
-  parameter logic [31:0] IDCODE = 32'h5000_0001
+  parameter logic [31:0] IDCODE = 32'h6000_1001
 ) (
   input  logic             tap_tck,
   input  logic             tap_trst_n,
