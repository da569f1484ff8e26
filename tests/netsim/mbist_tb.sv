// MBIST netlist bench
`timescale 1ns/1ps
module mbist_tb;
  // The core clock's period: 7.353 ns (136 MHz), or the period of a speed grade given as CORE_PERIOD_NS
`ifdef CORE_PERIOD_NS
  localparam realtime CORE_PERIOD = `CORE_PERIOD_NS;
`else
  localparam realtime CORE_PERIOD = 7.353;
`endif
  localparam realtime FABRIC_PERIOD = 20.0;
  localparam realtime TCK_PERIOD = 50.0;
  localparam int MACROS = 14;
  localparam int STATUS_LENGTH = 144;
  localparam int RUN_LIMIT = 40000;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic tap_tck = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  wire in_ready;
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
    .in_ready(in_ready),
    .in_first(1'b0),
    .in_chan(3'd0),
    .in_h_i(12'd0),
    .in_h_q(12'd0),
    .in_v_i(12'd0),
    .in_v_q(12'd0),
    .out_valid(),
    .out_ready(1'b1),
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
    .scan_enable(1'b0),
    .scan_in(16'd0),
    .scan_out()
  );

  netsim_tap tap (
    .tck(tap_tck),
    .tdo(tap_tdo),
    .trst_n(tap_trst_n),
    .tms(tap_tms),
    .tdi(tap_tdi)
  );

  // Free-running clocks
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  always #(TCK_PERIOD / 2.0) tap_tck = ~tap_tck;

  // Macro names by MBIST index
  string macro_names [MACROS] = '{"u_ovl_0", "u_ovl_1", "u_fwd_bank_0", "u_fwd_bank_1", "u_fwd_bank_2",
                                  "u_fwd_bank_3", "u_wgt_bank_0", "u_wgt_bank_1", "u_wgt_bank_2", "u_wgt_bank_3",
                                  "u_inv_bank_0", "u_inv_bank_1", "u_inv_bank_2", "u_inv_bank_3"};

  int failures = 0;
  longint core_cycles = 0;
  always @(posedge core_clk) core_cycles++;

  // Count the cycles with the BIST enables high
  int enable_cycles = 0;
  always @(posedge core_clk) begin
    if (dut.\u_ovl_0.u_sram .A_BIST_EN === 1'b1) enable_cycles++;
  end

  // Count the macro words that are not zero
  function automatic int nonzero_words();
    int count;
    count = 0;
    for (int a = 0; a < 256; a++) begin
      count += (dut.\u_ovl_0.u_sram .memory[a] !== '0);
      count += (dut.\u_ovl_1.u_sram .memory[a] !== '0);
      count += (dut.\u_fwd_bank_0.u_sram .memory[a] !== '0);
      count += (dut.\u_fwd_bank_1.u_sram .memory[a] !== '0);
      count += (dut.\u_fwd_bank_2.u_sram .memory[a] !== '0);
      count += (dut.\u_fwd_bank_3.u_sram .memory[a] !== '0);
      count += (dut.\u_wgt_bank_0.u_sram .memory[a] !== '0);
      count += (dut.\u_wgt_bank_1.u_sram .memory[a] !== '0);
      count += (dut.\u_wgt_bank_2.u_sram .memory[a] !== '0);
      count += (dut.\u_wgt_bank_3.u_sram .memory[a] !== '0);
      count += (dut.\u_inv_bank_0.u_sram .memory[a] !== '0);
      count += (dut.\u_inv_bank_1.u_sram .memory[a] !== '0);
      count += (dut.\u_inv_bank_2.u_sram .memory[a] !== '0);
      count += (dut.\u_inv_bank_3.u_sram .memory[a] !== '0);
    end
    return count;
  endfunction

  task automatic fail(string message);
    failures++;
    $display("mbist: FAIL %s", message);
  endtask

  // Read MBIST_STATUS through the TAP
  task automatic read_status(output logic [STATUS_LENGTH-1:0] status);
    logic [3:0] captured;
    logic [255:0] shifted;
    tap.load_instruction(4'b1010, captured);
    tap.shift_data('0, STATUS_LENGTH, shifted);
    status = shifted[STATUS_LENGTH-1:0];
  endtask

  // Request a run through the TAP and wait for done
  task automatic run(string name, output logic [STATUS_LENGTH-1:0] status);
    logic [3:0] captured;
    logic [255:0] shifted;
    longint start_cycle;
    int polls;
    $display("mbist: %s: MBIST_CTRL request through the TAP", name);
    tap.load_instruction(4'b1001, captured);
    if (captured !== 4'b0001) fail($sformatf("%s: Capture-IR gave %b", name, captured));
    tap.shift_data(256'd1, 1, shifted);
    start_cycle = core_cycles;
    enable_cycles = 0;
    polls = 0;
    do begin
      read_status(status);
      polls++;
      $display("mbist: %s: poll %0d after %0d core cycles, busy %b waiting %b done %b", name, polls,
               core_cycles - start_cycle, status[0], status[1], status[2]);
    end while (status[2] !== 1'b1 && core_cycles - start_cycle < 2 * RUN_LIMIT);
    $display("mbist: %s: done seen %0d core cycles after the request, BIST enables high for %0d", name,
             core_cycles - start_cycle, enable_cycles);
    if (status[2] !== 1'b1)
      fail($sformatf("%s: no done within %0d core cycles", name, core_cycles - start_cycle));
    if (enable_cycles == 0 || enable_cycles >= RUN_LIMIT)
      fail($sformatf("%s: BIST enables high for %0d core cycles", name, enable_cycles));
  endtask

  // Fill every macro with random words
  task automatic fill_random();
    for (int a = 0; a < 256; a++) begin
      dut.\u_ovl_0.u_sram .memory[a] = {$urandom, $urandom};
      dut.\u_ovl_1.u_sram .memory[a] = {$urandom, $urandom};
      dut.\u_fwd_bank_0.u_sram .memory[a] = $urandom;
      dut.\u_fwd_bank_1.u_sram .memory[a] = $urandom;
      dut.\u_fwd_bank_2.u_sram .memory[a] = $urandom;
      dut.\u_fwd_bank_3.u_sram .memory[a] = $urandom;
      dut.\u_wgt_bank_0.u_sram .memory[a] = {$urandom, $urandom};
      dut.\u_wgt_bank_1.u_sram .memory[a] = {$urandom, $urandom};
      dut.\u_wgt_bank_2.u_sram .memory[a] = {$urandom, $urandom};
      dut.\u_wgt_bank_3.u_sram .memory[a] = {$urandom, $urandom};
      dut.\u_inv_bank_0.u_sram .memory[a] = $urandom;
      dut.\u_inv_bank_1.u_sram .memory[a] = $urandom;
      dut.\u_inv_bank_2.u_sram .memory[a] = $urandom;
      dut.\u_inv_bank_3.u_sram .memory[a] = $urandom;
    end
  endtask

  // Compare the status with the expected faults
  task automatic check(string name, logic [STATUS_LENGTH-1:0] status, bit [MACROS-1:0] expected_fail,
                       int expected_address [MACROS]);
    if ($isunknown(status)) fail($sformatf("%s: MBIST_STATUS has unknown bits: %h", name, status));
    if (status[0] !== 1'b0 || status[1] !== 1'b0 || status[2] !== 1'b1 || status[3] !== 1'b0)
      fail($sformatf("%s: busy %b waiting %b done %b ignored %b, expected 0 0 1 0", name, status[0], status[1],
                     status[2], status[3]));
    for (int m = 0; m < MACROS; m++) begin
      logic flag;
      logic [7:0] address;
      logic port;
      flag = status[4 + m];
      address = status[18 + 9 * m +: 8];
      port = status[26 + 9 * m];
      $display("mbist: %s: macro %2d %s fail %b address %3d port %s", name, m, macro_names[m], flag, address,
               port ? "B" : "A");
      if (flag !== expected_fail[m])
        fail($sformatf("%s: macro %0d (%s) fail flag %b, expected %b", name, m, macro_names[m], flag,
                       expected_fail[m]));
      else if (expected_fail[m] && (address !== expected_address[m][7:0] || port !== 1'b0))
        fail($sformatf("%s: macro %0d (%s) first failing address %0d port %b, expected %0d port A", name, m,
                       macro_names[m], address, port, expected_address[m]));
    end
  endtask

  initial $display("mbist_tb: core_clk period %0.3f ns", CORE_PERIOD);

  initial begin : main
    logic [STATUS_LENGTH-1:0] status;
    bit [MACROS-1:0] expected_fail;
    int expected_address [MACROS];
    int position;
    bit level;
    string fault;

    // Expected faults from the macro models' own plusarg
    for (int m = 0; m < MACROS; m++) begin
      expected_fail[m] = xpic_macro_pkg::find_fault(macro_names[m], expected_address[m], position, level);
      if (expected_fail[m])
        $display("mbist: fault expected in macro %0d (%s) at address %0d, bit %0d stuck at %0d", m, macro_names[m],
                 expected_address[m], position, level);
    end
    if (!$value$plusargs("fault=%s", fault)) fault = "";

    // Reset every domain
    $display("mbist: resetting the three domains, macros start from random contents");
    repeat (20) @(posedge core_clk);
`ifdef TIMED_NETLIST
    // Count timing checks from the reset release, since the netlist settles from X before it
    $display("mbist: timing checks count from %0.3f ns", $realtime);
`endif
    core_rst_n = 1'b1;
    @(posedge fabric_clk);
    #1.0;
    fabric_rst_n = 1'b1;
    tap.release_reset();

    // Wait for the macro clear after reset
    while (in_ready !== 1'b1 && core_cycles < 2000) @(posedge core_clk);
    $display("mbist: in_ready high after %0d core cycles", core_cycles);
    if (in_ready !== 1'b1) fail("in_ready never rose after reset");
    xpic_macro_pkg::checks = 1;

    // Run from random contents
    fill_random();
    $display("mbist: every macro filled with random words");
    run("first run", status);
    check("first run", status, expected_fail, expected_address);

    // Run again from the zeros of the first run
    if (fault == "") begin
      run("second run", status);
      check("second run", status, expected_fail, expected_address);
      if (nonzero_words() != 0) fail($sformatf("%0d macro words not zero after the runs", nonzero_words()));
      else $display("mbist: every macro word is zero after the runs");
    end

    if (xpic_macro_pkg::violations != 0)
      fail($sformatf("%0d macro pin violations, first: %s", xpic_macro_pkg::violations,
                     xpic_macro_pkg::first_violation));
    if (failures == 0) begin
      $display("mbist: PASS, %0d macros, %0d faults expected and found", MACROS, $countones(expected_fail));
      $finish;
    end
    $display("mbist: FAIL, %0d errors", failures);
    $fatal(1);
  end

  // Stop a hung run
  initial begin
    #(CORE_PERIOD * 200000.0);
    $display("mbist: FAIL watchdog expired");
    $fatal(1);
  end

endmodule
