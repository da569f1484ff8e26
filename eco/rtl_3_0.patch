--- a/rtl/xpic.sv
+++ b/rtl/xpic.sv
@@ -1,7 +1,7 @@
 // Jalandhar-XPIC top level
 
 module xpic #(
-  parameter logic [31:0] IDCODE = 32'h3000_0001
+  parameter logic [31:0] IDCODE = 32'h4000_0001
 ) (
   input  logic        core_clk,
   input  logic        core_rst_n,
@@ -261,6 +261,7 @@
     .rst_n               (core_reset_n),
     .fabric_rst_n_raw    (fabric_rst_n),
     .test_mode           (test_mode),
+    .scan_hold           (scan_hold),
     .bus_request         (bus_request),
     .bus_address         (bus_address),
     .bus_write           (bus_write),
@@ -360,6 +361,7 @@
   xpic_input u_input (
     .clk                (core_clk),
     .rst_n              (core_reset_n),
+    .scan_hold         (scan_hold),
     .in_valid           (in_valid),
     .in_first           (in_first),
     .in_chan            (in_chan),
@@ -482,6 +484,7 @@
   xpic_output u_output (
     .clk               (core_clk),
     .rst_n             (core_reset_n),
+    .scan_hold         (scan_hold),
     .start             (output_start),
     .pair              (output_pair),
     .channel           (output_channel),
--- a/rtl/xpic_input.sv
+++ b/rtl/xpic_input.sv
@@ -3,6 +3,7 @@
 module xpic_input (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_hold,
 
   input  logic             in_valid,
   input  logic             in_first,
@@ -77,7 +78,7 @@
   logic        ready_next;
 
   // Sample queue
-  sample_t     queue [DEPTH];
+  sample_t [DEPTH-1:0] queue;
   logic [1:0]  write_pointer;
   logic [1:0]  read_pointer;
   logic [2:0]  queue_count;
@@ -88,11 +89,17 @@
 
   // Loader pipeline
   logic        stage_valid [1:3];
-  sample_t     stage [1:3];
+  sample_t [3:1] stage;
   logic        last_macro;
   logic        overlap_clearing;
   logic [7:0]  clear_address;
   logic [47:0] old_sample;
+
+  // Gated clocks
+  logic        sample_clk;
+  logic [DEPTH-1:0] entry_clk;
+  logic        stage_clk [1:3];
+  logic        load_clk;
   logic        point_parity;
 
   // Register the stream
@@ -106,7 +113,16 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // Take a sample's words only while the input is ready. Every reader qualifies them with
+  // the accept, which needs the ready.
+  xpic_clock_gate u_sample_gate (
+    .clk         (clk),
+    .enable      (in_ready),
+    .test_enable (scan_hold),
+    .gated_clk   (sample_clk)
+  );
+
+  always_ff @(posedge sample_clk) begin
     sample_first <= in_first;
     sample_channel <= in_chan;
     sample_data <= {in_h_i, in_h_q, in_v_i, in_v_q};
@@ -199,9 +215,17 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (keep) begin
-      queue[write_pointer] <= '{
+  // Write a queue entry behind a gate of its own
+  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
+    xpic_clock_gate u_entry_gate (
+      .clk         (clk),
+      .enable      (keep && write_pointer == 2'(entry)),
+      .test_enable (scan_hold),
+      .gated_clk   (entry_clk[entry])
+    );
+
+    always_ff @(posedge entry_clk[entry]) begin
+      queue[entry] <= '{
         index: sample_index,
         channel: channel_next,
         pair: accept_pair,
@@ -227,9 +251,38 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // Move a point only with its valid flag, each stage behind a gate. Every reader of a
+  // stage qualifies it with that stage's flag.
+  xpic_clock_gate u_stage_1_gate (
+    .clk         (clk),
+    .enable      (issue),
+    .test_enable (scan_hold),
+    .gated_clk   (stage_clk[1])
+  );
+
+  xpic_clock_gate u_stage_2_gate (
+    .clk         (clk),
+    .enable      (stage_valid[1]),
+    .test_enable (scan_hold),
+    .gated_clk   (stage_clk[2])
+  );
+
+  xpic_clock_gate u_stage_3_gate (
+    .clk         (clk),
+    .enable      (stage_valid[2]),
+    .test_enable (scan_hold),
+    .gated_clk   (stage_clk[3])
+  );
+
+  always_ff @(posedge stage_clk[1]) begin
     stage[1] <= head;
+  end
+
+  always_ff @(posedge stage_clk[2]) begin
     stage[2] <= stage[1];
+  end
+
+  always_ff @(posedge stage_clk[3]) begin
     stage[3] <= stage[2];
   end
 
@@ -307,7 +360,16 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // Load a point's words only with its valid flag. The scheduler reads the pair and channel
+  // only with load_done, and the banks the words only with forward_enable.
+  xpic_clock_gate u_load_gate (
+    .clk         (clk),
+    .enable      (stage_valid[3]),
+    .test_enable (scan_hold),
+    .gated_clk   (load_clk)
+  );
+
+  always_ff @(posedge load_clk) begin
     load_pair <= stage[3].pair;
     load_channel <= stage[3].channel;
     for (int bank = 0; bank < 2; bank++) begin
--- a/rtl/xpic_output.sv
+++ b/rtl/xpic_output.sv
@@ -3,6 +3,7 @@
 module xpic_output (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_hold,
 
   input  logic             start,
   input  logic             pair,
@@ -56,7 +57,7 @@
   logic [3:0]  committed;
 
   // Prefetch queue
-  sample_t     queue [DEPTH];
+  sample_t [DEPTH-1:0] queue;
   sample_t     incoming;
   sample_t     head;
   logic [1:0]  write_pointer;
@@ -64,6 +65,7 @@
   logic [2:0]  queue_count;
   logic        push;
   logic        pop;
+  logic [DEPTH-1:0] entry_clk;
 
   // Reserve room for every read in flight
   assign push = tag_valid[2];
@@ -158,9 +160,17 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (push) begin
-      queue[write_pointer] <= incoming;
+  // Write a queue entry behind a gate of its own
+  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
+    xpic_clock_gate u_entry_gate (
+      .clk         (clk),
+      .enable      (push && write_pointer == 2'(entry)),
+      .test_enable (scan_hold),
+      .gated_clk   (entry_clk[entry])
+    );
+
+    always_ff @(posedge entry_clk[entry]) begin
+      queue[entry] <= incoming;
     end
   end
 
--- a/rtl/xpic_regs.sv
+++ b/rtl/xpic_regs.sv
@@ -5,6 +5,7 @@
   input  logic             rst_n,
   input  logic             fabric_rst_n_raw,
   input  logic             test_mode,
+  input  logic             scan_hold,
   input  logic             bus_request,
   input  logic [15:0]      bus_address,
   input  logic             bus_write,
@@ -70,6 +71,11 @@
   logic request_seen;
   logic armed;
   logic accept;
+  logic magnitude_load;
+  logic response_load;
+  logic access_clk;
+  logic magnitude_clk;
+  logic response_clk;
 
   logic [15:0] access_address;
   logic access_write;
@@ -133,13 +139,36 @@
   // the bus slave will end it with ERROR.
   assign accept = access_state == IDLE && request_seen && armed && fabric_alive;
 
+  // Gate the clocks of the access, weight check and response words with their loads
+  assign magnitude_load = access_state == MAGNITUDE || access_state == ACCUMULATE;
+  assign response_load = access_state == EXECUTE || (access_state == WINDOW && window_done);
+
+  xpic_clock_gate u_access_gate (
+    .clk         (clk),
+    .enable      (accept),
+    .test_enable (scan_hold),
+    .gated_clk   (access_clk)
+  );
+
+  xpic_clock_gate u_magnitude_gate (
+    .clk         (clk),
+    .enable      (magnitude_load),
+    .test_enable (scan_hold),
+    .gated_clk   (magnitude_clk)
+  );
+
+  xpic_clock_gate u_response_gate (
+    .clk         (clk),
+    .enable      (response_load),
+    .test_enable (scan_hold),
+    .gated_clk   (response_clk)
+  );
+
   // Capture the held access
-  always_ff @(posedge clk) begin
-    if (accept) begin
-      access_address <= bus_address;
-      access_write <= bus_write;
-      access_write_data <= bus_write_data;
-    end
+  always_ff @(posedge access_clk) begin
+    access_address <= bus_address;
+    access_write <= bus_write;
+    access_write_data <= bus_write_data;
   end
 
   // Check a weight against the disc
@@ -154,14 +183,14 @@
   assign quadrature_term = quadrature_bits[bit_index] ? quadrature_small : 14'd0;
   assign weight_power_next = {weight_power[27:0], 1'b0} + {15'd0, in_phase_term} + {15'd0, quadrature_term};
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge magnitude_clk) begin
     if (access_state == MAGNITUDE) begin
       in_phase_small <= in_phase_magnitude[13:0];
       quadrature_small <= quadrature_magnitude[13:0];
       weight_large <= in_phase_magnitude > WEIGHT_LIMIT || quadrature_magnitude > WEIGHT_LIMIT;
       bit_index <= 4'd13;
       weight_power <= '0;
-    end else if (access_state == ACCUMULATE) begin
+    end else begin
       weight_power <= weight_power_next;
       if (bit_index != 4'd0) begin
         bit_index <= bit_index - 4'd1;
@@ -286,11 +315,11 @@
   end
 
   // Hold the response for the bus slave
-  always_ff @(posedge clk) begin
+  always_ff @(posedge response_clk) begin
     if (access_state == EXECUTE) begin
       bus_error <= access_error;
       bus_read_data <= register_read_data;
-    end else if (access_state == WINDOW && window_done) begin
+    end else begin
       bus_error <= 1'b0;
       bus_read_data <= window_read_data;
     end
--- a/rtl/xpic_sram_1p_256x48.sv
+++ b/rtl/xpic_sram_1p_256x48.sv
@@ -35,6 +35,12 @@
   logic [7:0]  bist_address_launch;
   logic        bist_data_launch;
 
+  // Gated clocks
+  logic        clk_inverted;
+  logic        launch_clk;
+  logic        bist_launch_clk;
+  logic        read_clk;
+
   // Macro pins after scan gating
   logic        men_pin;
   logic        bist_men_pin;
@@ -70,10 +76,37 @@
     end
   end
 
+  // Gate the launch words' clocks. The words load only with the enable and the BIST words
+  // only in a BIST run, since the macro reads neither while its enable pin is low. The
+  // gates sit on the inverted clock, so that their registers load on the falling edge.
+  assign clk_inverted = ~clk;
+
+  xpic_clock_gate u_launch_gate (
+    .clk         (clk_inverted),
+    .enable      (enable),
+    .test_enable (scan_hold),
+    .gated_clk   (launch_clk)
+  );
+
+  // The BIST gate takes the falling-edge copy of the run flag, whose path stays inside the
+  // wrapper. The controller raises the flag two cycles before its first access and drops it a
+  // cycle after its last, so the words load from the first falling edge after the copy rises.
+  // The gate is open in test mode too, so that the words are clocked in capture, where the copy
+  // is held low and a chain may end on one of them.
+  xpic_clock_gate u_bist_launch_gate (
+    .clk         (clk_inverted),
+    .enable      (bist_enable_launch | test_mode),
+    .test_enable (scan_hold),
+    .gated_clk   (bist_launch_clk)
+  );
+
   // Launch address and data on the falling edge
-  always_ff @(negedge clk) begin
+  always_ff @(posedge launch_clk) begin
     address_launch <= address;
     data_launch <= write_data;
+  end
+
+  always_ff @(posedge bist_launch_clk) begin
     bist_address_launch <= bist_address;
     bist_data_launch <= bist_data;
   end
@@ -131,11 +164,17 @@
     expect_data <= expect_launch;
   end
 
+  // Gate the read word's clock with the read in flight
+  xpic_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_pending),
+    .test_enable (scan_hold),
+    .gated_clk   (read_clk)
+  );
+
   // Capture read data
-  always_ff @(posedge clk) begin
-    if (read_pending) begin
-      read_data <= dout;
-    end
+  always_ff @(posedge read_clk) begin
+    read_data <= dout;
   end
 
 endmodule
--- a/rtl/xpic_sram_1p_256x64.sv
+++ b/rtl/xpic_sram_1p_256x64.sv
@@ -38,6 +38,12 @@
   logic [7:0]  bist_address_launch;
   logic        bist_data_launch;
 
+  // Gated clocks
+  logic        clk_inverted;
+  logic        launch_clk;
+  logic        bist_launch_clk;
+  logic        read_clk;
+
   // Macro pins after scan gating
   logic        men_pin;
   logic        bist_men_pin;
@@ -73,11 +79,38 @@
     end
   end
 
+  // Gate the launch words' clocks. The words load only with the enable and the BIST words
+  // only in a BIST run, since the macro reads neither while its enable pin is low. The
+  // gates sit on the inverted clock, so that their registers load on the falling edge.
+  assign clk_inverted = ~clk;
+
+  xpic_clock_gate u_launch_gate (
+    .clk         (clk_inverted),
+    .enable      (enable),
+    .test_enable (scan_hold),
+    .gated_clk   (launch_clk)
+  );
+
+  // The BIST gate takes the falling-edge copy of the run flag, whose path stays inside the
+  // wrapper. The controller raises the flag two cycles before its first access and drops it a
+  // cycle after its last, so the words load from the first falling edge after the copy rises.
+  // The gate is open in test mode too, so that the words are clocked in capture, where the copy
+  // is held low and a chain may end on one of them.
+  xpic_clock_gate u_bist_launch_gate (
+    .clk         (clk_inverted),
+    .enable      (bist_enable_launch | test_mode),
+    .test_enable (scan_hold),
+    .gated_clk   (bist_launch_clk)
+  );
+
   // Launch address and data on the falling edge
-  always_ff @(negedge clk) begin
+  always_ff @(posedge launch_clk) begin
     address_launch <= address;
     data_launch <= write_data;
     half_launch <= write_half;
+  end
+
+  always_ff @(posedge bist_launch_clk) begin
     bist_address_launch <= bist_address;
     bist_data_launch <= bist_data;
   end
@@ -138,11 +171,17 @@
     expect_data <= expect_launch;
   end
 
+  // Gate the read word's clock with the read in flight
+  xpic_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_pending),
+    .test_enable (scan_hold),
+    .gated_clk   (read_clk)
+  );
+
   // Capture read data
-  always_ff @(posedge clk) begin
-    if (read_pending) begin
-      read_data <= dout;
-    end
+  always_ff @(posedge read_clk) begin
+    read_data <= dout;
   end
 
 endmodule
--- a/rtl/xpic_sram_2p_256x32.sv
+++ b/rtl/xpic_sram_2p_256x32.sv
@@ -50,6 +50,14 @@
   logic        bist_data_a_launch;
   logic        bist_data_b_launch;
 
+  // Gated clocks
+  logic        clk_inverted;
+  logic        a_launch_clk;
+  logic        b_launch_clk;
+  logic        bist_launch_clk;
+  logic        a_read_clk;
+  logic        b_read_clk;
+
   // Macro pins after scan gating
   logic        a_men_pin;
   logic        b_men_pin;
@@ -103,12 +111,49 @@
     end
   end
 
+  // Gate the launch words' clocks. A port's words load only with its enable and the BIST
+  // words only in a BIST run, since the macro reads neither while its enable pin is low.
+  // The gates sit on the inverted clock, so that their registers load on the falling edge.
+  assign clk_inverted = ~clk;
+
+  xpic_clock_gate u_a_launch_gate (
+    .clk         (clk_inverted),
+    .enable      (a_enable),
+    .test_enable (scan_hold),
+    .gated_clk   (a_launch_clk)
+  );
+
+  xpic_clock_gate u_b_launch_gate (
+    .clk         (clk_inverted),
+    .enable      (b_enable),
+    .test_enable (scan_hold),
+    .gated_clk   (b_launch_clk)
+  );
+
+  // The BIST gate takes the falling-edge copy of the run flag, whose path stays inside the
+  // wrapper. The controller raises the flag two cycles before its first access and drops it a
+  // cycle after its last, so the words load from the first falling edge after the copy rises.
+  // The gate is open in test mode too, so that the words are clocked in capture, where the copy
+  // is held low and a chain may end on one of them.
+  xpic_clock_gate u_bist_launch_gate (
+    .clk         (clk_inverted),
+    .enable      (bist_enable_launch | test_mode),
+    .test_enable (scan_hold),
+    .gated_clk   (bist_launch_clk)
+  );
+
   // Launch address and data on the falling edge
-  always_ff @(negedge clk) begin
+  always_ff @(posedge a_launch_clk) begin
     a_address_launch <= a_address;
     a_data_launch <= a_write_data;
+  end
+
+  always_ff @(posedge b_launch_clk) begin
     b_address_launch <= b_address;
     b_data_launch <= b_write_data;
+  end
+
+  always_ff @(posedge bist_launch_clk) begin
     bist_address_launch <= bist_address;
     bist_data_a_launch <= bist_data;
     bist_data_b_launch <= bist_data;
@@ -198,14 +243,28 @@
     b_expect_data <= b_expect;
   end
 
+  // Gate the read words' clocks with the reads in flight
+  xpic_clock_gate u_a_read_gate (
+    .clk         (clk),
+    .enable      (a_read_pending),
+    .test_enable (scan_hold),
+    .gated_clk   (a_read_clk)
+  );
+
+  xpic_clock_gate u_b_read_gate (
+    .clk         (clk),
+    .enable      (b_read_pending),
+    .test_enable (scan_hold),
+    .gated_clk   (b_read_clk)
+  );
+
   // Capture read data
-  always_ff @(posedge clk) begin
-    if (a_read_pending) begin
-      a_read_data <= a_dout;
-    end
-    if (b_read_pending) begin
-      b_read_data <= b_dout;
-    end
+  always_ff @(posedge a_read_clk) begin
+    a_read_data <= a_dout;
+  end
+
+  always_ff @(posedge b_read_clk) begin
+    b_read_data <= b_dout;
   end
 
 endmodule
--- a/rtl/xpic_tap.sv
+++ b/rtl/xpic_tap.sv
@@ -1,7 +1,7 @@
 // JTAG test access port
 
 module xpic_tap #(
-  parameter logic [31:0] IDCODE = 32'h3000_0001
+  parameter logic [31:0] IDCODE = 32'h4000_0001
 ) (
   input  logic             tap_tck,
   input  logic             tap_trst_n,
