// Scan shift netlist bench
`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam realtime PERIOD = 40.0;
  localparam int MARGIN = 8;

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

  // Chain lengths from the chain description
  logic [15:0] lengths [0:CHAINS-1];
  int longest;

  // Pattern segments
  typedef enum int {ZEROS, MARKER, ONES, ALTERNATING, RANDOM, TAIL, SEGMENTS} segment_t;
  string segment_names [SEGMENTS] = '{"zeros", "marker", "ones", "alternating", "random", "tail"};
  logic [CHAINS-1:0] stimulus [$];
  segment_t source_segment [$];
  int marker_cycle;

  // Results by chain
  int latency [CHAINS];
  int checked [CHAINS][SEGMENTS];
  int mismatches [CHAINS][SEGMENTS];
  int failures;

  function automatic void add_segment(segment_t segment, int cycles);
    logic [CHAINS-1:0] value;
    for (int c = 0; c < cycles; c++) begin
      case (segment)
        ZEROS, TAIL: value = '0;
        MARKER: value = (c == 0) ? '1 : '0;
        ONES: value = '1;
        ALTERNATING: value = (c % 2 == 0) ? {CHAINS{1'b1}} : {CHAINS{1'b0}};
        default: value = CHAINS'($urandom);
      endcase
      if (segment == MARKER && c == 0) marker_cycle = stimulus.size();
      stimulus.push_back(value);
      source_segment.push_back(segment);
    end
  endfunction

  task automatic fail(string message);
    failures++;
    $display("scan: FAIL %s", message);
  endtask

  initial begin : main
    string lengths_file;
    logic [3:0] captured;
    int cycles;

    // Read the chain lengths
    failures = 0;
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("scan: FAIL no +lengths=FILE given");
      $fatal(1);
    end
    for (int i = 0; i < CHAINS; i++) lengths[i] = 'x;
    $readmemh(lengths_file, lengths);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if ($isunknown(lengths[i]) || lengths[i] == 0) begin
        $display("scan: FAIL %s gives no length for chain %0d", lengths_file, i);
        $fatal(1);
      end
      if (lengths[i] > longest) longest = lengths[i];
    end
    $display("scan: %0d chains from %s, %0d flops in the longest", CHAINS, lengths_file, longest);

    // Build the shift stream
    add_segment(ZEROS, longest + MARGIN);
    add_segment(MARKER, longest + MARGIN);
    add_segment(ONES, longest + MARGIN);
    add_segment(ALTERNATING, longest + MARGIN);
    add_segment(RANDOM, longest + MARGIN);
    add_segment(TAIL, longest + MARGIN);
    cycles = stimulus.size();

    // Reset every domain
    $display("scan: resetting the three domains");
    repeat (8) @(negedge core_clk);
`ifdef TIMED_NETLIST
    // Count timing checks from the reset release, since the netlist settles from X before it
    $display("scan: timing checks count from %0.3f ns", $realtime);
`endif
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    tap.release_reset();

    // Enter scan mode through the TAP
    tap.load_instruction(4'b1000, captured);
    $display("scan: SCAN_MODE loaded (Capture-IR gave %b), TAP in Run-Test/Idle", captured);
    if (captured !== 4'b0001) fail($sformatf("Capture-IR gave %b, expected 0001", captured));
    repeat (2) @(negedge core_clk);

    // Shift the stream through every chain
    for (int i = 0; i < CHAINS; i++) latency[i] = -1;
    $display("scan: shifting %0d cycles at %0.0f ns with scan_enable high", cycles, PERIOD);
    @(posedge core_clk);
    #(PERIOD * 3.0 / 4.0);
    scan_enable = 1'b1;
    for (int c = 0; c < cycles; c++) begin
      scan_in = stimulus[c];
      #(PERIOD / 8.0);
      for (int i = 0; i < CHAINS; i++) begin
        if (c >= lengths[i]) begin
          segment_t segment;
          segment = source_segment[c - lengths[i]];
          checked[i][segment]++;
          if (scan_out[i] !== stimulus[c - lengths[i]][i]) mismatches[i][segment]++;
        end
        if (latency[i] < 0 && c > marker_cycle && c < marker_cycle + longest + MARGIN && scan_out[i] === 1'b1)
          latency[i] = c - marker_cycle;
      end
      if (c > 0 && c % 500 == 0) $display("scan: cycle %0d of %0d", c, cycles);
      #(PERIOD * 7.0 / 8.0);
    end
    scan_enable = 1'b0;

    // Report each chain
    $display("scan: chain  flops  latency  checked  mismatches (zeros marker ones alternating random)");
    for (int i = 0; i < CHAINS; i++) begin
      int total_checked;
      int total_mismatches;
      total_checked = 0;
      total_mismatches = 0;
      for (int s = 0; s < SEGMENTS; s++) begin
        total_checked += checked[i][s];
        total_mismatches += mismatches[i][s];
      end
      $display("scan: %5d  %5d  %7d  %7d  %0d %0d %0d %0d %0d", i, lengths[i], latency[i], total_checked,
               mismatches[i][ZEROS], mismatches[i][MARKER], mismatches[i][ONES], mismatches[i][ALTERNATING],
               mismatches[i][RANDOM]);
      if (latency[i] != lengths[i])
        fail($sformatf("chain %0d latency %0d cycles against %0d flops", i, latency[i], lengths[i]));
      for (int s = ZEROS; s <= RANDOM; s++) begin
        if (checked[i][s] < longest)
          fail($sformatf("chain %0d checked only %0d bits of the %s flush", i, checked[i][s], segment_names[s]));
        if (mismatches[i][s] != 0)
          fail($sformatf("chain %0d: %0d bits of the %s flush came out wrong", i, mismatches[i][s], segment_names[s]));
      end
    end

    if (failures == 0) begin
      $display("scan: PASS, %0d chains, every latency equals the flop count, four flushes intact", CHAINS);
      $finish;
    end
    $display("scan: FAIL, %0d errors", failures);
    $fatal(1);
  end

  // Stop a hung run
  initial begin
    #(PERIOD * 20000.0);
    $display("scan: FAIL watchdog expired");
    $fatal(1);
  end

endmodule
