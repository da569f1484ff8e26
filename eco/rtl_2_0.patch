diff --git a/rtl/xpic.sv b/rtl/xpic.sv
index 138962b..cf1bc9f 100644
--- a/rtl/xpic.sv
+++ b/rtl/xpic.sv
@@ -1,7 +1,7 @@
 // Jalandhar-XPIC top level
 
 module xpic #(
-  parameter logic [31:0] IDCODE = 32'h2000_0001
+  parameter logic [31:0] IDCODE = 32'h3000_0001
 ) (
   input  logic        core_clk,
   input  logic        core_rst_n,
diff --git a/rtl/xpic_tap.sv b/rtl/xpic_tap.sv
index dd83c3a..badd30b 100644
--- a/rtl/xpic_tap.sv
+++ b/rtl/xpic_tap.sv
@@ -1,7 +1,7 @@
 // JTAG test access port
 
 module xpic_tap #(
-  parameter logic [31:0] IDCODE = 32'h2000_0001
+  parameter logic [31:0] IDCODE = 32'h3000_0001
 ) (
   input  logic             tap_tck,
   input  logic             tap_trst_n,
