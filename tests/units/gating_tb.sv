// Clock gates of the two-port SRAM wrapper
`timescale 1ns/1ps
module gating_tb;
  localparam realtime PERIOD = 7.353;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_hold = 1'b0;
  logic        a_enable = 1'b0;
  logic        a_write = 1'b0;
  logic [7:0]  a_address = '0;
  logic [31:0] a_write_data = '0;
  logic        b_enable = 1'b0;
  logic        b_write = 1'b0;
  logic [7:0]  b_address = '0;
  logic [31:0] b_write_data = '0;
  logic        bist_enable = 1'b0;
  logic [7:0]  bist_address = '0;
  logic        bist_write = 1'b0;
  logic        bist_read = 1'b0;
  logic        bist_data = 1'b0;
  logic        bist_port_a = 1'b0;
  logic        bist_port_b = 1'b0;
  wire  [31:0] a_read_data;
  wire  [31:0] b_read_data;
  wire         bist_fail_a;
  wire         bist_fail_b;
  int          errors = 0;

  xpic_sram_2p_256x32 dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  // Change the inputs just after a rising edge, as the registers that drive them would
  task automatic step(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #0.5;
      a_address = a_address + 8'd1;
      a_write_data = a_write_data ^ 32'h5a5a_0001;
      b_address = b_address + 8'd3;
      bist_address = bist_address + 8'd1;
    end
  endtask

  task automatic expect_launch(input string label, input logic loads, input logic bist_loads);
    logic [7:0] address_before;
    logic [7:0] bist_before;
    address_before = dut.a_address_launch;
    bist_before = dut.bist_address_launch;
    step(1);
    @(negedge clk);
    #0.1;
    if ((dut.a_address_launch !== address_before) !== loads) begin
      $display("gating: FAIL %s: port A launch words %s", label, loads ? "held" : "loaded");
      errors++;
    end
    if ((dut.bist_address_launch !== bist_before) !== bist_loads) begin
      $display("gating: FAIL %s: BIST launch words %s", label, bist_loads ? "held" : "loaded");
      errors++;
    end
  endtask

  initial begin
    $display("gating: reset");
    step(4);
    rst_n = 1'b1;
    step(4);

    $display("gating: function, port A idle, no BIST run");
    repeat (3) expect_launch("function, idle", 1'b0, 1'b0);

    $display("gating: function, port A enabled");
    a_enable = 1'b1;
    repeat (3) expect_launch("function, port A enabled", 1'b1, 1'b0);
    a_enable = 1'b0;

    $display("gating: capture in test mode, port A idle");
    test_mode = 1'b1;
    step(2);
    repeat (3) expect_launch("capture, idle", 1'b0, 1'b1);

    $display("gating: shift in test mode");
    scan_hold = 1'b1;
    repeat (3) expect_launch("shift", 1'b1, 1'b1);

    if (errors == 0) begin
      $display("gating: PASS, launch gates closed in idle function, open with their enable, in capture for BIST and in shift");
    end else begin
      $error("gating: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
