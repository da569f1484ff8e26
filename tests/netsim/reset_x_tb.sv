// Reset X netlist bench
`timescale 1ns/1ps
module reset_x_tb;
  // The core clock's period: 7.353 ns (136 MHz), or the period of a speed grade given as CORE_PERIOD_NS
`ifdef CORE_PERIOD_NS
  localparam realtime CORE_PERIOD = `CORE_PERIOD_NS;
`else
  localparam realtime CORE_PERIOD = 7.353;
`endif
  localparam realtime FABRIC_PERIOD = 20.0;
  localparam realtime TCK_PERIOD = 50.0;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 300;
  localparam int OUTPUTS = 7 + 16;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic tap_tck = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic [2:0] ahb_hsize = '0;
  wire [31:0] ahb_hrdata;
  wire in_ready;
  wire out_valid;
  wire out_first;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire ahb_irq;
  wire [15:0] scan_out;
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
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_first(out_first),
    .out_chan(),
    .out_h_i(),
    .out_h_q(),
    .out_v_i(),
    .out_v_q(),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(1'b0),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ahb_irq(ahb_irq),
    .tap_tck(tap_tck),
    .tap_trst_n(tap_trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .scan_enable(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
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

  // Watched outputs
  wire [OUTPUTS-1:0] watched = {scan_out, tap_tdo, ahb_irq, ahb_hresp, ahb_hreadyout, out_first, out_valid, in_ready};
  string names [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int unknown_samples [OUTPUTS];
  bit watching = 0;
  realtime watch_start;

  initial begin
    names[0] = "in_ready";
    names[1] = "out_valid";
    names[2] = "out_first";
    names[3] = "ahb_hreadyout";
    names[4] = "ahb_hresp";
    names[5] = "ahb_irq";
    names[6] = "tap_tdo";
    for (int i = 0; i < 16; i++) names[7 + i] = $sformatf("scan_out[%0d]", i);
    for (int i = 0; i < OUTPUTS; i++) first_unknown[i] = -1.0;
  end

  // Sample every nanosecond while watching
  always #1.0 begin
    if (watching) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(watched[i])) begin
          unknown_samples[i]++;
          if (first_unknown[i] < 0.0) first_unknown[i] = $realtime;
        end
      end
    end
  end

  // Drive and sample the bus this long after a fabric_clk edge. With the layout's delays the slave's
  // outputs settle a few ns after the edge, so the timed run samples later, within the port budget.
`ifdef TIMED_NETLIST
  localparam real BUS_SKEW = 6.0;
`else
  localparam real BUS_SKEW = 1.0;
`endif

  // Read one bus register
  task automatic bus_read(input logic [15:0] address, output logic [31:0] data, output logic error);
    int wait_cycles;
    @(posedge fabric_clk);
    #BUS_SKEW;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hsize = 3'd2;
    @(posedge fabric_clk);
    #BUS_SKEW;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    wait_cycles = 0;
    while (ahb_hreadyout !== 1'b1 && wait_cycles < 200) begin
      @(posedge fabric_clk);
      #BUS_SKEW;
      wait_cycles++;
    end
    data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  initial $display("reset_x_tb: core_clk period %0.3f ns", CORE_PERIOD);

  initial begin : main
    logic [255:0] shifted;
    logic [3:0] captured;
    logic [31:0] data;
    logic error;
    int failures;
    failures = 0;

    // Hold every reset from time zero
    $display("reset_x: resets low for %0d cycles of the slowest clock", RESET_CYCLES);
    repeat (RESET_CYCLES / 2) @(posedge tap_tck);
    watching = 1;
    watch_start = $realtime;
    $display("reset_x: watching %0d outputs from %0.1f ns", OUTPUTS, watch_start);
    repeat (RESET_CYCLES / 2) @(posedge tap_tck);

    // Release the three resets
    core_rst_n = 1'b1;
    @(posedge fabric_clk);
    #1.0;
    fabric_rst_n = 1'b1;
    $display("reset_x: core and fabric resets released at %0.1f ns", $realtime);
    tap.release_reset();
    $display("reset_x: TAP reset released, Run-Test/Idle at %0.1f ns", $realtime);
`ifdef TIMED_NETLIST
    // Count timing checks from the reset release, since the netlist settles from X before it
    $display("reset_x: timing checks count from %0.3f ns", $realtime);
`endif

    // Run the clocks and read IDCODE through the TAP
    repeat (RUN_CYCLES / 2) @(posedge tap_tck);
    tap.shift_data('0, 32, shifted);
    $display("reset_x: IDCODE read as %08h", shifted[31:0]);
    if ($isunknown(shifted[31:0]) || shifted[0] !== 1'b1) begin
      $display("reset_x: FAIL IDCODE %08h has an unknown bit or bit 0 low", shifted[31:0]);
      failures++;
    end

    // Read the block identifier over the bus
    bus_read(16'h0000, data, error);
    $display("reset_x: ID register read as %08h, response %s", data, error === 1'b0 ? "OKAY" : "ERROR or unknown");
    if (data !== 32'h58504943 || error !== 1'b0) begin
      $display("reset_x: FAIL ID register read gave %08h, expected 58504943 with OKAY", data);
      failures++;
    end
    repeat (RUN_CYCLES / 2) @(posedge tap_tck);
    watching = 0;
    $display("reset_x: ran %0.0f core, %0.0f fabric and %0.0f TCK cycles after release",
             ($realtime - watch_start) / CORE_PERIOD, ($realtime - watch_start) / FABRIC_PERIOD,
             ($realtime - watch_start) / TCK_PERIOD);

    // List the unknown outputs
    for (int i = 0; i < OUTPUTS; i++) begin
      if (first_unknown[i] >= 0.0) begin
        $display("reset_x: unknown %s first at %0.1f ns, %0d of the 1 ns samples", names[i], first_unknown[i],
                 unknown_samples[i]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("reset_x: PASS, no control output unknown from %0.1f ns on", watch_start);
      $finish;
    end
    $display("reset_x: FAIL, %0d errors", failures);
    $fatal(1);
  end

endmodule
