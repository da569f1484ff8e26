// Top-level testbench
module xpic_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import xpic_bench_pkg::*;
  import xpic_test_pkg::*;

  // Clocks with odd offsets
  real core_period = 7.353;
  real core_high = 3.676;
  real core_low = 3.677;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic tap_tck = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_high = $floor(core_period * 500.0) / 1000.0;
    core_low = core_period - core_high;
    #2.917;
    forever begin
      core_clk = 1'b1;
      #(core_high);
      while (core_clock_held) #1;
      core_clk = 1'b0;
      #(core_low);
    end
  end

  initial begin
    #5.3;
    forever #10 fabric_clk = ~fabric_clk;
  end

  initial begin
    #13.1;
    forever #25 tap_tck = ~tap_tck;
  end

  // Ports
  xpic_stream_if stream_port_if (core_clk, fabric_clk, tap_tck);
  xpic_ahb_if ahb_port (fabric_clk);
  xpic_tap_if tap_port (tap_tck);
  wire ahb_hready = ahb_port.hreadyout;
  wire [15:0] scan_out;

  // Retime the drivers' outputs in module code. The sign-off simulator does
  // not re-evaluate design logic that reads an interface written only from
  // class code (seen on the bus slave's size check and the TAP's next state).
  // Each copy is made half a cycle before the design samples it, so every
  // transfer stays in its clock cycle.
  logic        ahb_hsel_drive = 1'b0;
  logic [15:0] ahb_haddr_drive = 16'h0;
  logic [1:0]  ahb_htrans_drive = 2'b00;
  logic        ahb_hwrite_drive = 1'b0;
  logic [2:0]  ahb_hsize_drive = 3'd2;
  logic [2:0]  ahb_hburst_drive = 3'd0;
  logic [3:0]  ahb_hprot_drive = 4'b0011;
  logic [31:0] ahb_hwdata_drive = 32'h0;

  always @(negedge fabric_clk) begin
    ahb_hsel_drive <= ahb_port.hsel;
    ahb_haddr_drive <= ahb_port.haddr;
    ahb_htrans_drive <= ahb_port.htrans;
    ahb_hwrite_drive <= ahb_port.hwrite;
    ahb_hsize_drive <= ahb_port.hsize;
    ahb_hburst_drive <= ahb_port.hburst;
    ahb_hprot_drive <= ahb_port.hprot;
    ahb_hwdata_drive <= ahb_port.hwdata;
  end

  logic        in_valid_drive = 1'b0;
  logic        in_first_drive = 1'b0;
  logic [2:0]  in_chan_drive = 3'd0;
  logic [11:0] in_h_i_drive = 12'h0;
  logic [11:0] in_h_q_drive = 12'h0;
  logic [11:0] in_v_i_drive = 12'h0;
  logic [11:0] in_v_q_drive = 12'h0;
  logic        out_ready_drive = 1'b1;

  always @(negedge core_clk) begin
    in_valid_drive <= stream_port_if.in_valid;
    in_first_drive <= stream_port_if.in_first;
    in_chan_drive <= stream_port_if.in_chan;
    in_h_i_drive <= stream_port_if.in_h_i;
    in_h_q_drive <= stream_port_if.in_h_q;
    in_v_i_drive <= stream_port_if.in_v_i;
    in_v_q_drive <= stream_port_if.in_v_q;
    out_ready_drive <= stream_port_if.out_ready;
  end

  // The TAP driver changes TMS and TDI at the falling edge of TCK
  logic tap_tms_drive = 1'b1;
  logic tap_tdi_drive = 1'b0;

  always @(negedge tap_tck) begin
    #1;
    tap_tms_drive = tap_port.tms;
    tap_tdi_drive = tap_port.tdi;
  end

  xpic dut (
    .core_clk      (core_clk),
    .core_rst_n    (stream_port_if.core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (ahb_port.reset_n),
    .in_valid      (in_valid_drive),
    .in_ready      (stream_port_if.in_ready),
    .in_first      (in_first_drive),
    .in_chan       (in_chan_drive),
    .in_h_i        (in_h_i_drive),
    .in_h_q        (in_h_q_drive),
    .in_v_i        (in_v_i_drive),
    .in_v_q        (in_v_q_drive),
    .out_valid     (stream_port_if.out_valid),
    .out_ready     (out_ready_drive),
    .out_first     (stream_port_if.out_first),
    .out_chan      (stream_port_if.out_chan),
    .out_h_i       (stream_port_if.out_h_i),
    .out_h_q       (stream_port_if.out_h_q),
    .out_v_i       (stream_port_if.out_v_i),
    .out_v_q       (stream_port_if.out_v_q),
    .ahb_hsel      (ahb_hsel_drive),
    .ahb_haddr     (ahb_haddr_drive),
    .ahb_htrans    (ahb_htrans_drive),
    .ahb_hwrite    (ahb_hwrite_drive),
    .ahb_hsize     (ahb_hsize_drive),
    .ahb_hburst    (ahb_hburst_drive),
    .ahb_hprot     (ahb_hprot_drive),
    .ahb_hwdata    (ahb_hwdata_drive),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_port.hreadyout),
    .ahb_hresp     (ahb_port.hresp),
    .ahb_hrdata    (ahb_port.hrdata),
    .ahb_irq       (ahb_port.irq),
    .tap_tck       (tap_tck),
    .tap_trst_n    (tap_port.trst_n),
    .tap_tms       (tap_tms_drive),
    .tap_tdi       (tap_tdi_drive),
    .tap_tdo       (tap_port.tdo),
    .scan_enable   (stream_port_if.scan_enable),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  test_runs runs;

  initial begin
    runs = new(stream_port_if, ahb_port, tap_port);
    #1;
    note($sformatf("run: core period %.3f ns", core_period));
    runs.start();
  end

  // Lose the frames in flight as a core reset starts
  always @(negedge stream_port_if.core_rst_n) begin
    xpic_macro_pkg::checks = 0;
    if (runs != null) begin
      runs.score.reset_core();
      runs.stream.mbist_clear_armed = 0;
    end
  end

  // Hold every macro still through each core reset after start-up, and the banks until the next
  // burst. The flags rise a little after the reset, so that a clock edge at the same instant, at
  // which the macro may still act, goes unjudged.
  bit core_started = 0;

  always @(negedge stream_port_if.core_rst_n) begin
    if (core_started) begin
      #0.2;
      if (!stream_port_if.core_rst_n) begin
        xpic_macro_pkg::reset_held = 1;
        xpic_macro_pkg::banks_idle = 1;
      end
    end
  end

  always @(posedge stream_port_if.core_rst_n) begin
    xpic_macro_pkg::reset_held = 0;
    core_started = 1;
  end

  // TAP state as the port sees it
  tap_state_t tap_state = TEST_LOGIC_RESET;

  // Check that TDO is 0 outside the shift states. A test that releases TRST on a TCK edge
  // with TMS low sets tap_state_unknown, because the design and this copy may then take
  // that edge differently.
  always @(posedge tap_tck or negedge tap_port.trst_n) begin
    if (!tap_port.trst_n) begin
      tap_state <= TEST_LOGIC_RESET;
    end else begin
      if (!tap_state_unknown && tap_state != SHIFT_DR && tap_state != SHIFT_IR && tap_port.tdo !== 1'b0)
        fail($sformatf("tap: TDO is %b in state %s", tap_port.tdo, tap_state.name()));
      tap_state <= tap_next(tap_state, tap_port.tms);
    end
  end

  // Check that TDO changes only on the falling edge
  always @(tap_port.tdo) begin
    if (tap_port.trst_n === 1'b1 && tap_tck === 1'b1 && $realtime > 100.0)
      fail("tap: TDO changed while TCK was high");
  end

endmodule
