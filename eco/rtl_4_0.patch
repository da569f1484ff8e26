--- a/rtl/xpic.sv
+++ b/rtl/xpic.sv
@@ -1,7 +1,7 @@
 // Jalandhar-XPIC top level
 
 module xpic #(
-  parameter logic [31:0] IDCODE = 32'h4000_0001
+  parameter logic [31:0] IDCODE = 32'h5000_0001
 ) (
   input  logic        core_clk,
   input  logic        core_rst_n,
--- a/rtl/xpic_tap.sv
+++ b/rtl/xpic_tap.sv
@@ -1,7 +1,7 @@
 // JTAG test access port
 
 module xpic_tap #(
-  parameter logic [31:0] IDCODE = 32'h4000_0001
+  parameter logic [31:0] IDCODE = 32'h5000_0001
 ) (
   input  logic             tap_tck,
   input  logic             tap_trst_n,
--- a/design.json
+++ b/design.json
@@ -21,7 +21,7 @@
   ],
   "inc": [],
   "clocks": [
-    {"port": "core_clk", "period_ns": 7.353, "target_ns": 7.353},
+    {"port": "core_clk", "period_ns": 6.25, "target_ns": 6.25},
     {"port": "fabric_clk", "period_ns": 20.0, "target_ns": 20.0},
     {"port": "tap_tck", "period_ns": 50.0, "target_ns": 50.0}
   ],
@@ -74,7 +74,7 @@
     "RM_IHPSG13_2P_256x32_c2_bm_bist"
   ],
   "platform": "ihp-sg13g2",
-  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
+  "flow": {"config": "Makefile", "sdc": ["constraints/v4_0/func.sdc"]},
   "goal": {"figure": "bench_block_cycles", "claimed": 906},
   "lineage": {"kind": "own", "documents": []}
 }
