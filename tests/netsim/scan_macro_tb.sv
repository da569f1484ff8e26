// Scan write and read through the macro pins
`timescale 1ns/1ps
module scan_macro_tb;
  localparam int CHAINS = 16;
  localparam realtime PERIOD = 40.0;
  localparam int MAX_CYCLES = 16384;
  localparam int MACROS = 14;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic tap_tck = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic scan_enable = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire tap_trst_n;
  wire tap_tms;
  wire tap_tdi;
  wire tap_tdo;

  xpic dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .in_valid(1'b0),
    .in_ready(),
    .in_first(1'b0),
    .in_chan(3'd0),
    .in_h_i(12'd0),
    .in_h_q(12'd0),
    .in_v_i(12'd0),
    .in_v_q(12'd0),
    .out_valid(),
    .out_ready(1'b0),
    .out_first(),
    .out_chan(),
    .out_h_i(),
    .out_h_q(),
    .out_v_i(),
    .out_v_q(),
    .ahb_hsel(1'b0),
    .ahb_haddr(16'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .ahb_hrdata(),
    .ahb_irq(),
    .tap_tck(tap_tck),
    .tap_trst_n(tap_trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  netsim_tap tap (
    .tck(tap_tck),
    .tdo(tap_tdo),
    .trst_n(tap_trst_n),
    .tms(tap_tms),
    .tdi(tap_tdi)
  );

  // Tester clocks, all three in phase
  // Each cycle applies scan_in at its start, strobes scan_out at 5 ns and pulses
  // the clocks high from 10 to 30 ns, so the falling-edge flops at a chain's head
  // shift in the same cycle as the rising-edge flops behind them.
  always begin
    #(PERIOD / 4.0);
    core_clk = 1'b1;
    fabric_clk = 1'b1;
    tap_tck = 1'b1;
    #(PERIOD / 2.0);
    core_clk = 1'b0;
    fabric_clk = 1'b0;
    tap_tck = 1'b0;
    #(PERIOD / 4.0);
  end

  // Loads and checks from the pattern files
  logic [CHAINS-1:0] write_image [0:MAX_CYCLES-1];
  logic [CHAINS-1:0] read_image [0:MAX_CYCLES-1];
  logic [CHAINS-1:0] unload [0:MAX_CYCLES-1];
  int shift_cycles;
  string macro_names [MACROS];
  int failures = 0;

  // Macro enables seen during shift
  localparam int ENABLES = 44;
  wire [ENABLES-1:0] enable_pins = {
    dut.\u_ovl_0.u_sram .A_MEN,
    dut.\u_ovl_0.u_sram .A_BIST_MEN,
    dut.\u_ovl_1.u_sram .A_MEN,
    dut.\u_ovl_1.u_sram .A_BIST_MEN,
    dut.\u_wgt_bank_0.u_sram .A_MEN,
    dut.\u_wgt_bank_0.u_sram .A_BIST_MEN,
    dut.\u_wgt_bank_1.u_sram .A_MEN,
    dut.\u_wgt_bank_1.u_sram .A_BIST_MEN,
    dut.\u_wgt_bank_2.u_sram .A_MEN,
    dut.\u_wgt_bank_2.u_sram .A_BIST_MEN,
    dut.\u_wgt_bank_3.u_sram .A_MEN,
    dut.\u_wgt_bank_3.u_sram .A_BIST_MEN,
    dut.\u_fwd_bank_0.u_sram .A_MEN,
    dut.\u_fwd_bank_0.u_sram .B_MEN,
    dut.\u_fwd_bank_0.u_sram .A_BIST_MEN,
    dut.\u_fwd_bank_0.u_sram .B_BIST_MEN,
    dut.\u_fwd_bank_1.u_sram .A_MEN,
    dut.\u_fwd_bank_1.u_sram .B_MEN,
    dut.\u_fwd_bank_1.u_sram .A_BIST_MEN,
    dut.\u_fwd_bank_1.u_sram .B_BIST_MEN,
    dut.\u_fwd_bank_2.u_sram .A_MEN,
    dut.\u_fwd_bank_2.u_sram .B_MEN,
    dut.\u_fwd_bank_2.u_sram .A_BIST_MEN,
    dut.\u_fwd_bank_2.u_sram .B_BIST_MEN,
    dut.\u_fwd_bank_3.u_sram .A_MEN,
    dut.\u_fwd_bank_3.u_sram .B_MEN,
    dut.\u_fwd_bank_3.u_sram .A_BIST_MEN,
    dut.\u_fwd_bank_3.u_sram .B_BIST_MEN,
    dut.\u_inv_bank_0.u_sram .A_MEN,
    dut.\u_inv_bank_0.u_sram .B_MEN,
    dut.\u_inv_bank_0.u_sram .A_BIST_MEN,
    dut.\u_inv_bank_0.u_sram .B_BIST_MEN,
    dut.\u_inv_bank_1.u_sram .A_MEN,
    dut.\u_inv_bank_1.u_sram .B_MEN,
    dut.\u_inv_bank_1.u_sram .A_BIST_MEN,
    dut.\u_inv_bank_1.u_sram .B_BIST_MEN,
    dut.\u_inv_bank_2.u_sram .A_MEN,
    dut.\u_inv_bank_2.u_sram .B_MEN,
    dut.\u_inv_bank_2.u_sram .A_BIST_MEN,
    dut.\u_inv_bank_2.u_sram .B_BIST_MEN,
    dut.\u_inv_bank_3.u_sram .A_MEN,
    dut.\u_inv_bank_3.u_sram .B_MEN,
    dut.\u_inv_bank_3.u_sram .A_BIST_MEN,
    dut.\u_inv_bank_3.u_sram .B_BIST_MEN
  };
  string enable_names [ENABLES] = '{
    "u_inv_bank_3 B_BIST_MEN",
    "u_inv_bank_3 A_BIST_MEN",
    "u_inv_bank_3 B_MEN",
    "u_inv_bank_3 A_MEN",
    "u_inv_bank_2 B_BIST_MEN",
    "u_inv_bank_2 A_BIST_MEN",
    "u_inv_bank_2 B_MEN",
    "u_inv_bank_2 A_MEN",
    "u_inv_bank_1 B_BIST_MEN",
    "u_inv_bank_1 A_BIST_MEN",
    "u_inv_bank_1 B_MEN",
    "u_inv_bank_1 A_MEN",
    "u_inv_bank_0 B_BIST_MEN",
    "u_inv_bank_0 A_BIST_MEN",
    "u_inv_bank_0 B_MEN",
    "u_inv_bank_0 A_MEN",
    "u_fwd_bank_3 B_BIST_MEN",
    "u_fwd_bank_3 A_BIST_MEN",
    "u_fwd_bank_3 B_MEN",
    "u_fwd_bank_3 A_MEN",
    "u_fwd_bank_2 B_BIST_MEN",
    "u_fwd_bank_2 A_BIST_MEN",
    "u_fwd_bank_2 B_MEN",
    "u_fwd_bank_2 A_MEN",
    "u_fwd_bank_1 B_BIST_MEN",
    "u_fwd_bank_1 A_BIST_MEN",
    "u_fwd_bank_1 B_MEN",
    "u_fwd_bank_1 A_MEN",
    "u_fwd_bank_0 B_BIST_MEN",
    "u_fwd_bank_0 A_BIST_MEN",
    "u_fwd_bank_0 B_MEN",
    "u_fwd_bank_0 A_MEN",
    "u_wgt_bank_3 A_BIST_MEN",
    "u_wgt_bank_3 A_MEN",
    "u_wgt_bank_2 A_BIST_MEN",
    "u_wgt_bank_2 A_MEN",
    "u_wgt_bank_1 A_BIST_MEN",
    "u_wgt_bank_1 A_MEN",
    "u_wgt_bank_0 A_BIST_MEN",
    "u_wgt_bank_0 A_MEN",
    "u_ovl_1 A_BIST_MEN",
    "u_ovl_1 A_MEN",
    "u_ovl_0 A_BIST_MEN",
    "u_ovl_0 A_MEN"
  };
  int shift_accesses = 0;
  always @(posedge core_clk) begin
    if (scan_enable === 1'b1) begin
      for (int i = 0; i < ENABLES; i++) begin
        if (enable_pins[i] !== 1'b0) begin
          shift_accesses++;
          if (shift_accesses <= 10) $display("scan_macro: %s is %b at a shift edge", enable_names[i], enable_pins[i]);
        end
      end
    end
  end

  // Run one capture cycle
  task automatic capture();
    scan_enable = 1'b0;
    scan_in = '0;
    #(PERIOD);
  endtask

  // Shift a load in while the last capture comes out
  task automatic shift(ref logic [CHAINS-1:0] image [0:MAX_CYCLES-1], input int first);
    for (int c = 0; c < shift_cycles; c++) begin
      scan_enable = 1'b1;
      scan_in = image[first + c];
      #(PERIOD / 8.0);
      unload[c] = scan_out;
      #(PERIOD * 7.0 / 8.0);
    end
  endtask

  initial begin : main
    string directory;
    int file;
    int count;
    int macro;
    int position;
    int chain;
    int value;
    int total;
    int checked [MACROS];
    int mismatches [MACROS];
    logic [CHAINS-1:0] zeros [0:MAX_CYCLES-1];
    logic [3:0] captured;

    // Read the pattern files
    if (!$value$plusargs("patterns=%s", directory)) begin
      $display("scan_macro: FAIL no +patterns=DIR given");
      $fatal(1);
    end
    for (int c = 0; c < MAX_CYCLES; c++) begin
      write_image[c] = 'x;
      zeros[c] = '0;
    end
    $readmemh({directory, "/write.hex"}, write_image);
    $readmemh({directory, "/read.hex"}, read_image);
    total = 0;
    while (total < MAX_CYCLES && !$isunknown(write_image[total])) total++;
    shift_cycles = total / MACROS;
    file = $fopen({directory, "/macros.txt"}, "r");
    for (int m = 0; m < MACROS; m++) count = $fscanf(file, "%s", macro_names[m]);
    $fclose(file);
    $display("scan_macro: %0d macros, %0d-cycle loads from %s", MACROS, shift_cycles, directory);

    // Reset every domain and enter scan mode
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    tap.release_reset();
`ifdef TIMED_NETLIST
    // Count timing checks from the reset release, since the netlist settles from X before it
    $display("scan_macro: timing checks count from %0.3f ns", $realtime);
`endif
    tap.load_instruction(4'b1000, captured);
    $display("scan_macro: SCAN_MODE loaded (Capture-IR gave %b)", captured);
    if (captured !== 4'b0001) begin
      $display("scan_macro: FAIL Capture-IR gave %b, expected 0001", captured);
      failures++;
    end
    xpic_macro_pkg::checks = 1;
    @(posedge core_clk);
    #(PERIOD * 3.0 / 4.0);

    for (int m = 0; m < MACROS; m++) begin
      checked[m] = 0;
      mismatches[m] = 0;

      // Write the word in one capture
      shift(write_image, m * shift_cycles);
      capture();

      // Read it back in two captures
      // The macro reads in the first capture and the read data register takes DOUT in the second.
      shift(read_image, m * shift_cycles);
      capture();
      capture();
      shift(zeros, 0);

      // Compare the read data register
      file = $fopen({directory, "/checks.txt"}, "r");
      while ($fscanf(file, "%d %d %d %d", macro, position, chain, value) == 4) begin
        if (macro == m) begin
          checked[m]++;
          if (unload[position][chain] !== value[0]) mismatches[m]++;
        end
      end
      $fclose(file);
      $display("scan_macro: %s wrote, shifted, read and unloaded, %0d of %0d read data bits wrong", macro_names[m],
               mismatches[m], checked[m]);
      if (checked[m] == 0 || mismatches[m] != 0) begin
        $display("scan_macro: FAIL %s did not return its word", macro_names[m]);
        failures++;
      end
    end
    scan_enable = 1'b0;

    if (shift_accesses != 0) begin
      $display("scan_macro: FAIL %0d macro enables high at shift edges", shift_accesses);
      failures++;
    end
    if (xpic_macro_pkg::violations != 0) begin
      $display("scan_macro: FAIL %0d macro pin violations, first: %s", xpic_macro_pkg::violations,
               xpic_macro_pkg::first_violation);
      failures++;
    end
    if (failures == 0) begin
      $display("scan_macro: PASS, %0d macros wrote and read their word through scan", MACROS);
      $finish;
    end
    $display("scan_macro: FAIL, %0d errors", failures);
    $fatal(1);
  end

  // Stop a hung run
  initial begin
    #(PERIOD * 100000.0);
    $display("scan_macro: FAIL watchdog expired");
    $fatal(1);
  end

endmodule
