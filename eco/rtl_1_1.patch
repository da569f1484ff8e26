diff --git a/rtl/xpic.sv b/rtl/xpic.sv
index 3120ba0..138962b 100644
--- a/rtl/xpic.sv
+++ b/rtl/xpic.sv
@@ -1,7 +1,7 @@
 // Jalandhar-XPIC top level
 
 module xpic #(
-  parameter logic [31:0] IDCODE = 32'h1000_0001
+  parameter logic [31:0] IDCODE = 32'h2000_0001
 ) (
   input  logic        core_clk,
   input  logic        core_rst_n,
diff --git a/rtl/xpic_regs.sv b/rtl/xpic_regs.sv
index c327294..60cfb55 100644
--- a/rtl/xpic_regs.sv
+++ b/rtl/xpic_regs.sv
@@ -334,7 +334,7 @@ module xpic_regs (
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       chan_step <= {8{STEP_RESET}};
-      chan_freeze <= '0;
+      chan_freeze <= '1;
     end else if (register_write && word >= WORD_CHAN_CFG && word < WORD_MBIST_CTRL) begin
       chan_step[word[2:0]] <= access_write_data[3:0];
       chan_freeze[word[2:0]] <= access_write_data[8];
diff --git a/rtl/xpic_tap.sv b/rtl/xpic_tap.sv
index ae53427..dd83c3a 100644
--- a/rtl/xpic_tap.sv
+++ b/rtl/xpic_tap.sv
@@ -1,7 +1,7 @@
 // JTAG test access port
 
 module xpic_tap #(
-  parameter logic [31:0] IDCODE = 32'h1000_0001
+  parameter logic [31:0] IDCODE = 32'h2000_0001
 ) (
   input  logic             tap_tck,
   input  logic             tap_trst_n,
