// Jalandhar-XPIC top level

module xpic #(
  parameter logic [31:0] IDCODE = 32'h1000_0001
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_first,
  input  logic [2:0]  in_chan,
  input  logic [11:0] in_h_i,
  input  logic [11:0] in_h_q,
  input  logic [11:0] in_v_i,
  input  logic [11:0] in_v_q,

  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_first,
  output logic [2:0]  out_chan,
  output logic [11:0] out_h_i,
  output logic [11:0] out_h_q,
  output logic [11:0] out_v_i,
  output logic [11:0] out_v_q,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,

  input  logic        tap_tck,
  input  logic        tap_trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,

  input  logic        scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // Core reset and test mode
  logic core_reset_n;
  logic test_mode;
  logic scan_hold;

  // Bus crossing and register file
  logic        bus_request;
  logic [15:0] bus_address;
  logic        bus_write;
  logic [31:0] bus_write_data;
  logic        bus_acknowledge;
  logic [31:0] bus_read_data;
  logic        bus_error;
  logic        irq_level;
  logic [7:0][3:0] chan_step;
  logic [7:0]  chan_freeze;
  logic        window_request;
  logic        window_write;
  logic [2:0]  window_channel;
  logic [6:0]  window_bin;
  logic        window_cross;
  logic [31:0] window_write_data;
  logic        window_done;
  logic [31:0] window_read_data;

  // MBIST
  logic        mbist_start_bus;
  logic        mbist_start_toggle;
  logic        mbist_hold;
  logic        mbist_busy;
  logic        mbist_waiting;
  logic        mbist_done;
  logic        mbist_ignored;
  logic        mbist_ignored_clear;
  logic [13:0] mbist_fail;
  logic [13:0][7:0] mbist_fail_address;
  logic [13:0] mbist_fail_port;
  logic        mbist_run_end;
  logic        datapath_drained;
  logic        datapath_clear;
  logic        datapath_ready;
  logic        bist_enable;
  logic [7:0]  bist_address;
  logic        bist_write;
  logic        bist_read;
  logic        bist_data;
  logic        bist_port_a;
  logic        bist_port_b;
  logic [13:0][1:0] bist_fail;

  // Input stage
  logic        short_burst;
  logic        long_burst;
  logic        overlap_cleared;
  logic        input_idle;
  logic        load_done;
  logic        load_pair;
  logic [2:0]  load_channel;
  logic [1:0]  forward_free;
  logic [1:0]  overlap_enable;
  logic [1:0]  overlap_write;
  logic [1:0][7:0]  overlap_address;
  logic [1:0][47:0] overlap_write_data;
  logic [1:0][47:0] overlap_read_data;
  logic [3:0]  load_enable;
  logic [1:0][7:0]  load_address_h;
  logic [1:0][7:0]  load_address_v;
  logic [1:0][31:0] load_data_h;
  logic [1:0][31:0] load_data_v;

  // Forward engine
  logic        forward_start;
  logic        forward_pair;
  logic        forward_busy;
  logic        forward_done;
  logic [3:0]  forward_read_enable;
  logic [1:0][7:0]  forward_read_address;
  logic [3:0]  forward_write_enable;
  logic [1:0][7:0]  forward_write_address;
  logic [1:0][31:0] forward_write_data;

  // Weight unit
  logic        weight_clk;
  logic        weight_clock_enable;
  logic        weight_start;
  logic        weight_pair;
  logic [2:0]  weight_channel;
  logic        weight_active;
  logic        weight_release;
  logic        weight_done;
  logic        weights_cleared;
  logic [3:0]  weight_forward_enable;
  logic [7:0]  weight_forward_address_h;
  logic [7:0]  weight_forward_address_v;
  logic [3:0]  weight_inverse_enable;
  logic [7:0]  weight_inverse_address_h;
  logic [7:0]  weight_inverse_address_v;
  logic [31:0] weight_inverse_data_h;
  logic [31:0] weight_inverse_data_v;
  logic [3:0]  weight_enable;
  logic [3:0]  weight_write;
  logic [3:0][1:0]  weight_write_half;
  logic [3:0][7:0]  weight_address;
  logic [3:0][63:0] weight_write_data;
  logic [3:0][63:0] weight_read_data;

  // Inverse engine
  logic        inverse_start;
  logic        inverse_pair;
  logic        inverse_busy;
  logic        inverse_done;
  logic [3:0]  inverse_read_enable;
  logic [1:0][7:0]  inverse_read_address;
  logic [3:0]  inverse_write_enable;
  logic [1:0][7:0]  inverse_write_address;
  logic [1:0][31:0] inverse_write_data;

  // Output stage
  logic        output_start;
  logic        output_pair;
  logic [2:0]  output_channel;
  logic        output_release;
  logic        output_idle;
  logic [3:0]  output_enable;
  logic [7:0]  output_address_h;
  logic [7:0]  output_address_v;

  // Bank ports after the client multiplexers
  logic [3:0]       forward_a_enable;
  logic [3:0][7:0]  forward_a_address;
  logic [3:0][31:0] forward_a_read_data;
  logic [3:0]       forward_b_enable;
  logic [3:0]       forward_b_write;
  logic [3:0][7:0]  forward_b_address;
  logic [3:0][31:0] forward_b_write_data;
  logic [3:0][31:0] forward_b_read_data;
  logic [3:0]       inverse_a_enable;
  logic [3:0][7:0]  inverse_a_address;
  logic [3:0][31:0] inverse_a_read_data;
  logic [3:0]       inverse_b_enable;
  logic [3:0]       inverse_b_write;
  logic [3:0][7:0]  inverse_b_address;
  logic [3:0][31:0] inverse_b_write_data;
  logic [3:0][31:0] inverse_b_read_data;

  // Scan chains are stitched after synthesis
  assign scan_out = 16'd0;
  assign scan_hold = test_mode & scan_enable;

  xpic_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  xpic_tap #(
    .IDCODE (IDCODE)
  ) u_tap (
    .tap_tck            (tap_tck),
    .tap_trst_n         (tap_trst_n),
    .tap_tms            (tap_tms),
    .tap_tdi            (tap_tdi),
    .tap_tdo            (tap_tdo),
    .test_mode          (test_mode),
    .mbist_start_toggle (mbist_start_toggle),
    .busy               (mbist_busy),
    .waiting            (mbist_waiting),
    .done               (mbist_done),
    .ignored            (mbist_ignored),
    .fail               (mbist_fail),
    .fail_address       (mbist_fail_address),
    .fail_port          (mbist_fail_port)
  );

  xpic_ahb u_ahb (
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .core_rst_n_raw  (core_rst_n),
    .test_mode       (test_mode),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_irq         (ahb_irq),
    .bus_request     (bus_request),
    .bus_address     (bus_address),
    .bus_write       (bus_write),
    .bus_write_data  (bus_write_data),
    .bus_acknowledge (bus_acknowledge),
    .bus_read_data   (bus_read_data),
    .bus_error       (bus_error),
    .irq_level       (irq_level)
  );

  xpic_regs u_regs (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .fabric_rst_n_raw    (fabric_rst_n),
    .test_mode           (test_mode),
    .bus_request         (bus_request),
    .bus_address         (bus_address),
    .bus_write           (bus_write),
    .bus_write_data      (bus_write_data),
    .bus_acknowledge     (bus_acknowledge),
    .bus_read_data       (bus_read_data),
    .bus_error           (bus_error),
    .chan_step           (chan_step),
    .chan_freeze         (chan_freeze),
    .window_request      (window_request),
    .window_write        (window_write),
    .window_channel      (window_channel),
    .window_bin          (window_bin),
    .window_cross        (window_cross),
    .window_write_data   (window_write_data),
    .window_done         (window_done),
    .window_read_data    (window_read_data),
    .datapath_ready      (datapath_ready),
    .short_burst         (short_burst),
    .long_burst          (long_burst),
    .mbist_start_bus     (mbist_start_bus),
    .mbist_busy          (mbist_busy),
    .mbist_waiting       (mbist_waiting),
    .mbist_done          (mbist_done),
    .mbist_ignored       (mbist_ignored),
    .mbist_ignored_clear (mbist_ignored_clear),
    .mbist_fail          (mbist_fail),
    .mbist_fail_address  (mbist_fail_address),
    .mbist_fail_port     (mbist_fail_port),
    .mbist_run_end       (mbist_run_end),
    .irq_level           (irq_level)
  );

  xpic_mbist u_mbist (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_mode        (test_mode),
    .mbist_start_bus  (mbist_start_bus),
    .tap_start_toggle (mbist_start_toggle),
    .mbist_hold       (mbist_hold),
    .datapath_drained (datapath_drained),
    .datapath_clear   (datapath_clear),
    .bist_enable      (bist_enable),
    .bist_address     (bist_address),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_data        (bist_data),
    .bist_port_a      (bist_port_a),
    .bist_port_b      (bist_port_b),
    .bist_fail        (bist_fail),
    .busy             (mbist_busy),
    .waiting          (mbist_waiting),
    .done             (mbist_done),
    .ignored          (mbist_ignored),
    .fail             (mbist_fail),
    .fail_address     (mbist_fail_address),
    .fail_port        (mbist_fail_port),
    .run_end          (mbist_run_end),
    .ignored_clear    (mbist_ignored_clear)
  );

  xpic_sched u_sched (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .hold             (mbist_hold),
    .clear            (datapath_clear),
    .overlap_cleared  (overlap_cleared),
    .weights_cleared  (weights_cleared),
    .datapath_ready   (datapath_ready),
    .datapath_drained (datapath_drained),
    .load_done        (load_done),
    .load_pair        (load_pair),
    .load_channel     (load_channel),
    .input_idle       (input_idle),
    .forward_free     (forward_free),
    .forward_start    (forward_start),
    .forward_pair     (forward_pair),
    .forward_busy     (forward_busy),
    .forward_done     (forward_done),
    .weight_start     (weight_start),
    .weight_pair      (weight_pair),
    .weight_channel   (weight_channel),
    .weight_active    (weight_active),
    .weight_release   (weight_release),
    .weight_done      (weight_done),
    .inverse_start    (inverse_start),
    .inverse_pair     (inverse_pair),
    .inverse_busy     (inverse_busy),
    .inverse_done     (inverse_done),
    .output_start     (output_start),
    .output_pair      (output_pair),
    .output_channel   (output_channel),
    .output_release   (output_release),
    .output_idle      (output_idle)
  );

  xpic_input u_input (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .in_valid           (in_valid),
    .in_first           (in_first),
    .in_chan            (in_chan),
    .in_h_i             (in_h_i),
    .in_h_q             (in_h_q),
    .in_v_i             (in_v_i),
    .in_v_q             (in_v_q),
    .in_ready           (in_ready),
    .datapath_ready     (datapath_ready),
    .forward_free       (forward_free),
    .hold               (mbist_hold),
    .clear              (datapath_clear),
    .overlap_cleared    (overlap_cleared),
    .idle               (input_idle),
    .load_done          (load_done),
    .load_pair          (load_pair),
    .load_channel       (load_channel),
    .short_burst        (short_burst),
    .long_burst         (long_burst),
    .overlap_enable     (overlap_enable),
    .overlap_write      (overlap_write),
    .overlap_address    (overlap_address),
    .overlap_write_data (overlap_write_data),
    .overlap_read_data  (overlap_read_data),
    .forward_enable     (load_enable),
    .forward_address_h  (load_address_h),
    .forward_address_v  (load_address_v),
    .forward_data_h     (load_data_h),
    .forward_data_v     (load_data_v)
  );

  xpic_fft #(
    .INVERSE (1'b0)
  ) u_forward (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .start         (forward_start),
    .pair          (forward_pair),
    .cancel        (mbist_hold),
    .busy          (forward_busy),
    .done          (forward_done),
    .read_enable   (forward_read_enable),
    .read_address  (forward_read_address),
    .read_data     (forward_a_read_data),
    .write_enable  (forward_write_enable),
    .write_address (forward_write_address),
    .write_data    (forward_write_data)
  );

  // Gate the weight unit clock
  // The clock also runs during reset, so that simulators which act only on
  // clock and reset edges still load the reset state.
  assign weight_clock_enable = weight_active | weight_start | window_request | datapath_clear | ~core_reset_n;

  xpic_clock_gate u_weight_clock_gate (
    .clk         (core_clk),
    .enable      (weight_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (weight_clk)
  );

  xpic_weight u_weight (
    .clk               (weight_clk),
    .rst_n             (core_reset_n),
    .start             (weight_start),
    .pair              (weight_pair),
    .channel           (weight_channel),
    .cancel            (mbist_hold),
    .clear             (datapath_clear),
    .chan_step         (chan_step),
    .chan_freeze       (chan_freeze),
    .active            (weight_active),
    .forward_release   (weight_release),
    .done              (weight_done),
    .weights_cleared   (weights_cleared),
    .window_request    (window_request),
    .window_write      (window_write),
    .window_channel    (window_channel),
    .window_bin        (window_bin),
    .window_cross      (window_cross),
    .window_write_data (window_write_data),
    .window_done       (window_done),
    .window_read_data  (window_read_data),
    .forward_enable    (weight_forward_enable),
    .forward_address_h (weight_forward_address_h),
    .forward_address_v (weight_forward_address_v),
    .forward_data_h    (forward_a_read_data),
    .forward_data_v    (forward_b_read_data),
    .inverse_enable    (weight_inverse_enable),
    .inverse_address_h (weight_inverse_address_h),
    .inverse_address_v (weight_inverse_address_v),
    .inverse_data_h    (weight_inverse_data_h),
    .inverse_data_v    (weight_inverse_data_v),
    .weight_enable     (weight_enable),
    .weight_write      (weight_write),
    .weight_write_half (weight_write_half),
    .weight_address    (weight_address),
    .weight_write_data (weight_write_data),
    .weight_read_data  (weight_read_data)
  );

  xpic_fft #(
    .INVERSE (1'b1)
  ) u_inverse (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .start         (inverse_start),
    .pair          (inverse_pair),
    .cancel        (mbist_hold),
    .busy          (inverse_busy),
    .done          (inverse_done),
    .read_enable   (inverse_read_enable),
    .read_address  (inverse_read_address),
    .read_data     (inverse_a_read_data),
    .write_enable  (inverse_write_enable),
    .write_address (inverse_write_address),
    .write_data    (inverse_write_data)
  );

  xpic_output u_output (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .start             (output_start),
    .pair              (output_pair),
    .channel           (output_channel),
    .clear             (datapath_clear),
    .release_pair      (output_release),
    .idle              (output_idle),
    .inverse_enable    (output_enable),
    .inverse_address_h (output_address_h),
    .inverse_address_v (output_address_v),
    .inverse_data_h    (inverse_a_read_data),
    .inverse_data_v    (inverse_b_read_data),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_first         (out_first),
    .out_chan          (out_chan),
    .out_h_i           (out_h_i),
    .out_h_q           (out_h_q),
    .out_v_i           (out_v_i),
    .out_v_q           (out_v_q)
  );

  // Overlap buffer
  xpic_sram_1p_256x48 u_ovl_0 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .scan_hold    (scan_hold),
    .enable       (overlap_enable[0]),
    .write        (overlap_write[0]),
    .address      (overlap_address[0]),
    .write_data   (overlap_write_data[0]),
    .read_data    (overlap_read_data[0]),
    .bist_enable  (bist_enable),
    .bist_address (bist_address),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_data    (bist_data),
    .bist_port_a  (bist_port_a),
    .bist_fail    (bist_fail[0][0])
  );

  xpic_sram_1p_256x48 u_ovl_1 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .scan_hold    (scan_hold),
    .enable       (overlap_enable[1]),
    .write        (overlap_write[1]),
    .address      (overlap_address[1]),
    .write_data   (overlap_write_data[1]),
    .read_data    (overlap_read_data[1]),
    .bist_enable  (bist_enable),
    .bist_address (bist_address),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_data    (bist_data),
    .bist_port_a  (bist_port_a),
    .bist_fail    (bist_fail[1][0])
  );

  assign bist_fail[0][1] = 1'b0;
  assign bist_fail[1][1] = 1'b0;

  // Forward bank port multiplexers
  for (genvar bank = 0; bank < 4; bank++) begin : g_forward_port
    assign forward_a_enable[bank] = load_enable[bank] | forward_read_enable[bank] | weight_forward_enable[bank];
    assign forward_a_address[bank] = ({8{load_enable[bank]}} & load_address_h[bank % 2])
                                   | ({8{forward_read_enable[bank]}} & forward_read_address[bank % 2])
                                   | ({8{weight_forward_enable[bank]}} & weight_forward_address_h);
    assign forward_b_enable[bank] = load_enable[bank] | forward_write_enable[bank] | weight_forward_enable[bank];
    assign forward_b_write[bank] = load_enable[bank] | forward_write_enable[bank];
    assign forward_b_address[bank] = ({8{load_enable[bank]}} & load_address_v[bank % 2])
                                   | ({8{forward_write_enable[bank]}} & forward_write_address[bank % 2])
                                   | ({8{weight_forward_enable[bank]}} & weight_forward_address_v);
    assign forward_b_write_data[bank] = load_enable[bank] ? load_data_v[bank % 2] : forward_write_data[bank % 2];
  end

  // Inverse bank port multiplexers
  for (genvar bank = 0; bank < 4; bank++) begin : g_inverse_port
    assign inverse_a_enable[bank] = weight_inverse_enable[bank] | inverse_read_enable[bank] | output_enable[bank];
    assign inverse_a_address[bank] = ({8{weight_inverse_enable[bank]}} & weight_inverse_address_h)
                                   | ({8{inverse_read_enable[bank]}} & inverse_read_address[bank % 2])
                                   | ({8{output_enable[bank]}} & output_address_h);
    assign inverse_b_enable[bank] = weight_inverse_enable[bank] | inverse_write_enable[bank] | output_enable[bank];
    assign inverse_b_write[bank] = weight_inverse_enable[bank] | inverse_write_enable[bank];
    assign inverse_b_address[bank] = ({8{weight_inverse_enable[bank]}} & weight_inverse_address_v)
                                   | ({8{inverse_write_enable[bank]}} & inverse_write_address[bank % 2])
                                   | ({8{output_enable[bank]}} & output_address_v);
    assign inverse_b_write_data[bank] = weight_inverse_enable[bank] ? weight_inverse_data_v : inverse_write_data[bank % 2];
  end

  // Forward banks
  xpic_sram_2p_256x32 u_fwd_bank_0 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .scan_hold    (scan_hold),
    .a_enable     (forward_a_enable[0]),
    .a_write      (load_enable[0]),
    .a_address    (forward_a_address[0]),
    .a_write_data (load_data_h[0]),
    .a_read_data  (forward_a_read_data[0]),
    .b_enable     (forward_b_enable[0]),
    .b_write      (forward_b_write[0]),
    .b_address    (forward_b_address[0]),
    .b_write_data (forward_b_write_data[0]),
    .b_read_data  (forward_b_read_data[0]),
    .bist_enable  (bist_enable),
    .bist_address (bist_address),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_data    (bist_data),
    .bist_port_a  (bist_port_a),
    .bist_port_b  (bist_port_b),
    .bist_fail_a  (bist_fail[2][0]),
    .bist_fail_b  (bist_fail[2][1])
  );

  xpic_sram_2p_256x32 u_fwd_bank_1 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .scan_hold    (scan_hold),
    .a_enable     (forward_a_enable[1]),
    .a_write      (load_enable[1]),
    .a_address    (forward_a_address[1]),
    .a_write_data (load_data_h[1]),
    .a_read_data  (forward_a_read_data[1]),
    .b_enable     (forward_b_enable[1]),
    .b_write      (forward_b_write[1]),
    .b_address    (forward_b_address[1]),
    .b_write_data (forward_b_write_data[1]),
    .b_read_data  (forward_b_read_data[1]),
    .bist_enable  (bist_enable),
    .bist_address (bist_address),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_data    (bist_data),
    .bist_port_a  (bist_port_a),
    .bist_port_b  (bist_port_b),
    .bist_fail_a  (bist_fail[3][0]),
    .bist_fail_b  (bist_fail[3][1])
  );

  xpic_sram_2p_256x32 u_fwd_bank_2 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .scan_hold    (scan_hold),
    .a_enable     (forward_a_enable[2]),
    .a_write      (load_enable[2]),
    .a_address    (forward_a_address[2]),
    .a_write_data (load_data_h[0]),
    .a_read_data  (forward_a_read_data[2]),
    .b_enable     (forward_b_enable[2]),
    .b_write      (forward_b_write[2]),
    .b_address    (forward_b_address[2]),
    .b_write_data (forward_b_write_data[2]),
    .b_read_data  (forward_b_read_data[2]),
    .bist_enable  (bist_enable),
    .bist_address (bist_address),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_data    (bist_data),
    .bist_port_a  (bist_port_a),
    .bist_port_b  (bist_port_b),
    .bist_fail_a  (bist_fail[4][0]),
    .bist_fail_b  (bist_fail[4][1])
  );

  xpic_sram_2p_256x32 u_fwd_bank_3 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .scan_hold    (scan_hold),
    .a_enable     (forward_a_enable[3]),
    .a_write      (load_enable[3]),
    .a_address    (forward_a_address[3]),
    .a_write_data (load_data_h[1]),
    .a_read_data  (forward_a_read_data[3]),
    .b_enable     (forward_b_enable[3]),
    .b_write      (forward_b_write[3]),
    .b_address    (forward_b_address[3]),
    .b_write_data (forward_b_write_data[3]),
    .b_read_data  (forward_b_read_data[3]),
    .bist_enable  (bist_enable),
    .bist_address (bist_address),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_data    (bist_data),
    .bist_port_a  (bist_port_a),
    .bist_port_b  (bist_port_b),
    .bist_fail_a  (bist_fail[5][0]),
    .bist_fail_b  (bist_fail[5][1])
  );

  // Weight banks, two channels per macro
  xpic_sram_1p_256x64 u_wgt_bank_0 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .scan_hold    (scan_hold),
    .enable       (weight_enable[0]),
    .write        (weight_write[0]),
    .write_half   (weight_write_half[0]),
    .address      (weight_address[0]),
    .write_data   (weight_write_data[0]),
    .read_data    (weight_read_data[0]),
    .bist_enable  (bist_enable),
    .bist_address (bist_address),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_data    (bist_data),
    .bist_port_a  (bist_port_a),
    .bist_fail    (bist_fail[6][0])
  );

  xpic_sram_1p_256x64 u_wgt_bank_1 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .scan_hold    (scan_hold),
    .enable       (weight_enable[1]),
    .write        (weight_write[1]),
    .write_half   (weight_write_half[1]),
    .address      (weight_address[1]),
    .write_data   (weight_write_data[1]),
    .read_data    (weight_read_data[1]),
    .bist_enable  (bist_enable),
    .bist_address (bist_address),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_data    (bist_data),
    .bist_port_a  (bist_port_a),
    .bist_fail    (bist_fail[7][0])
  );

  xpic_sram_1p_256x64 u_wgt_bank_2 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .scan_hold    (scan_hold),
    .enable       (weight_enable[2]),
    .write        (weight_write[2]),
    .write_half   (weight_write_half[2]),
    .address      (weight_address[2]),
    .write_data   (weight_write_data[2]),
    .read_data    (weight_read_data[2]),
    .bist_enable  (bist_enable),
    .bist_address (bist_address),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_data    (bist_data),
    .bist_port_a  (bist_port_a),
    .bist_fail    (bist_fail[8][0])
  );

  xpic_sram_1p_256x64 u_wgt_bank_3 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .scan_hold    (scan_hold),
    .enable       (weight_enable[3]),
    .write        (weight_write[3]),
    .write_half   (weight_write_half[3]),
    .address      (weight_address[3]),
    .write_data   (weight_write_data[3]),
    .read_data    (weight_read_data[3]),
    .bist_enable  (bist_enable),
    .bist_address (bist_address),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_data    (bist_data),
    .bist_port_a  (bist_port_a),
    .bist_fail    (bist_fail[9][0])
  );

  // Single-port weight macros have no port B
  assign bist_fail[6][1] = 1'b0;
  assign bist_fail[7][1] = 1'b0;
  assign bist_fail[8][1] = 1'b0;
  assign bist_fail[9][1] = 1'b0;

  // Inverse banks, pairs as forward
  xpic_sram_2p_256x32 u_inv_bank_0 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .scan_hold    (scan_hold),
    .a_enable     (inverse_a_enable[0]),
    .a_write      (weight_inverse_enable[0]),
    .a_address    (inverse_a_address[0]),
    .a_write_data (weight_inverse_data_h),
    .a_read_data  (inverse_a_read_data[0]),
    .b_enable     (inverse_b_enable[0]),
    .b_write      (inverse_b_write[0]),
    .b_address    (inverse_b_address[0]),
    .b_write_data (inverse_b_write_data[0]),
    .b_read_data  (inverse_b_read_data[0]),
    .bist_enable  (bist_enable),
    .bist_address (bist_address),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_data    (bist_data),
    .bist_port_a  (bist_port_a),
    .bist_port_b  (bist_port_b),
    .bist_fail_a  (bist_fail[10][0]),
    .bist_fail_b  (bist_fail[10][1])
  );

  xpic_sram_2p_256x32 u_inv_bank_1 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .scan_hold    (scan_hold),
    .a_enable     (inverse_a_enable[1]),
    .a_write      (weight_inverse_enable[1]),
    .a_address    (inverse_a_address[1]),
    .a_write_data (weight_inverse_data_h),
    .a_read_data  (inverse_a_read_data[1]),
    .b_enable     (inverse_b_enable[1]),
    .b_write      (inverse_b_write[1]),
    .b_address    (inverse_b_address[1]),
    .b_write_data (inverse_b_write_data[1]),
    .b_read_data  (inverse_b_read_data[1]),
    .bist_enable  (bist_enable),
    .bist_address (bist_address),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_data    (bist_data),
    .bist_port_a  (bist_port_a),
    .bist_port_b  (bist_port_b),
    .bist_fail_a  (bist_fail[11][0]),
    .bist_fail_b  (bist_fail[11][1])
  );

  xpic_sram_2p_256x32 u_inv_bank_2 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .scan_hold    (scan_hold),
    .a_enable     (inverse_a_enable[2]),
    .a_write      (weight_inverse_enable[2]),
    .a_address    (inverse_a_address[2]),
    .a_write_data (weight_inverse_data_h),
    .a_read_data  (inverse_a_read_data[2]),
    .b_enable     (inverse_b_enable[2]),
    .b_write      (inverse_b_write[2]),
    .b_address    (inverse_b_address[2]),
    .b_write_data (inverse_b_write_data[2]),
    .b_read_data  (inverse_b_read_data[2]),
    .bist_enable  (bist_enable),
    .bist_address (bist_address),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_data    (bist_data),
    .bist_port_a  (bist_port_a),
    .bist_port_b  (bist_port_b),
    .bist_fail_a  (bist_fail[12][0]),
    .bist_fail_b  (bist_fail[12][1])
  );

  xpic_sram_2p_256x32 u_inv_bank_3 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .scan_hold    (scan_hold),
    .a_enable     (inverse_a_enable[3]),
    .a_write      (weight_inverse_enable[3]),
    .a_address    (inverse_a_address[3]),
    .a_write_data (weight_inverse_data_h),
    .a_read_data  (inverse_a_read_data[3]),
    .b_enable     (inverse_b_enable[3]),
    .b_write      (inverse_b_write[3]),
    .b_address    (inverse_b_address[3]),
    .b_write_data (inverse_b_write_data[3]),
    .b_read_data  (inverse_b_read_data[3]),
    .bist_enable  (bist_enable),
    .bist_address (bist_address),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_data    (bist_data),
    .bist_port_a  (bist_port_a),
    .bist_port_b  (bist_port_b),
    .bist_fail_a  (bist_fail[13][0]),
    .bist_fail_b  (bist_fail[13][1])
  );

endmodule
