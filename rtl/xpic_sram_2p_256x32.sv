// Two-port 256x32 SRAM wrapper

module xpic_sram_2p_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_hold,

  input  logic        a_enable,
  input  logic        a_write,
  input  logic [7:0]  a_address,
  input  logic [31:0] a_write_data,
  output logic [31:0] a_read_data,

  input  logic        b_enable,
  input  logic        b_write,
  input  logic [7:0]  b_address,
  input  logic [31:0] b_write_data,
  output logic [31:0] b_read_data,

  input  logic        bist_enable,
  input  logic [7:0]  bist_address,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic        bist_data,
  input  logic        bist_port_a,
  input  logic        bist_port_b,
  output logic        bist_fail_a,
  output logic        bist_fail_b
);

  // Falling-edge launch registers
  logic        a_men_launch;
  logic        a_wen_launch;
  logic        a_ren_launch;
  logic [7:0]  a_address_launch;
  logic [31:0] a_data_launch;
  logic        b_men_launch;
  logic        b_wen_launch;
  logic        b_ren_launch;
  logic [7:0]  b_address_launch;
  logic [31:0] b_data_launch;
  logic        bist_enable_launch;
  logic        bist_enable_pin;
  logic        bist_men_a_launch;
  logic        bist_men_b_launch;
  logic        bist_wen_launch;
  logic        bist_ren_launch;
  logic [7:0]  bist_address_launch;
  logic        bist_data_a_launch;
  logic        bist_data_b_launch;

  // Macro pins after scan gating
  logic        a_men_pin;
  logic        b_men_pin;
  logic        a_bist_men_pin;
  logic        b_bist_men_pin;
  logic [31:0] a_dout;
  logic [31:0] b_dout;

  // Read tracking on the rising edge
  logic        a_read_now;
  logic        b_read_now;
  logic        a_read_pending;
  logic        b_read_pending;
  logic        a_bist_read_now;
  logic        b_bist_read_now;
  logic        a_bist_pending;
  logic        b_bist_pending;
  logic        a_compare_pending;
  logic        b_compare_pending;
  logic        a_expect;
  logic        b_expect;
  logic        a_expect_data;
  logic        b_expect_data;

  // Launch control on the falling edge
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men_launch <= 1'b0;
      a_wen_launch <= 1'b0;
      a_ren_launch <= 1'b0;
      b_men_launch <= 1'b0;
      b_wen_launch <= 1'b0;
      b_ren_launch <= 1'b0;
      bist_enable_launch <= 1'b0;
      bist_men_a_launch <= 1'b0;
      bist_men_b_launch <= 1'b0;
      bist_wen_launch <= 1'b0;
      bist_ren_launch <= 1'b0;
    end else begin
      a_men_launch <= a_enable;
      a_wen_launch <= a_write;
      a_ren_launch <= ~a_write;
      b_men_launch <= b_enable;
      b_wen_launch <= b_write;
      b_ren_launch <= ~b_write;
      bist_enable_launch <= bist_enable;
      bist_men_a_launch <= bist_port_a;
      bist_men_b_launch <= bist_port_b;
      bist_wen_launch <= bist_write;
      bist_ren_launch <= bist_read;
    end
  end

  // Launch address and data on the falling edge
  always_ff @(negedge clk) begin
    a_address_launch <= a_address;
    a_data_launch <= a_write_data;
    b_address_launch <= b_address;
    b_data_launch <= b_write_data;
    bist_address_launch <= bist_address;
    bist_data_a_launch <= bist_data;
    bist_data_b_launch <= bist_data;
  end

  // Hold the BIST enable low in test mode, so that no scan load can change it
  // in the cycle before a capture access
  assign bist_enable_pin = bist_enable_launch & ~test_mode;

  // Hold the macro still during scan shift
  assign a_men_pin = a_men_launch & ~scan_hold;
  assign b_men_pin = b_men_launch & ~scan_hold;
  assign a_bist_men_pin = bist_men_a_launch & ~scan_hold;
  assign b_bist_men_pin = bist_men_b_launch & ~scan_hold;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (a_men_pin),
    .A_WEN       (a_wen_launch),
    .A_REN       (a_ren_launch),
    .A_ADDR      (a_address_launch),
    .A_DIN       (a_data_launch),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable_pin),
    .A_BIST_MEN  (a_bist_men_pin),
    .A_BIST_WEN  (bist_wen_launch),
    .A_BIST_REN  (bist_ren_launch),
    .A_BIST_ADDR (bist_address_launch),
    .A_BIST_DIN  ({32{bist_data_a_launch}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men_pin),
    .B_WEN       (b_wen_launch),
    .B_REN       (b_ren_launch),
    .B_ADDR      (b_address_launch),
    .B_DIN       (b_data_launch),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable_pin),
    .B_BIST_MEN  (b_bist_men_pin),
    .B_BIST_WEN  (bist_wen_launch),
    .B_BIST_REN  (bist_ren_launch),
    .B_BIST_ADDR (bist_address_launch),
    .B_BIST_DIN  ({32{bist_data_b_launch}}),
    .B_BIST_BM   ({32{1'b1}})
  );

  // Decode the coming read
  assign a_bist_read_now = bist_enable_pin & a_bist_men_pin & bist_ren_launch & ~bist_wen_launch;
  assign b_bist_read_now = bist_enable_pin & b_bist_men_pin & bist_ren_launch & ~bist_wen_launch;
  assign a_read_now = bist_enable_pin ? a_bist_read_now : a_men_pin & a_ren_launch & ~a_wen_launch;
  assign b_read_now = bist_enable_pin ? b_bist_read_now : b_men_pin & b_ren_launch & ~b_wen_launch;

  // Track reads in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read_pending <= 1'b0;
      b_read_pending <= 1'b0;
      a_bist_pending <= 1'b0;
      b_bist_pending <= 1'b0;
      a_compare_pending <= 1'b0;
      b_compare_pending <= 1'b0;
      bist_fail_a <= 1'b0;
      bist_fail_b <= 1'b0;
    end else begin
      a_read_pending <= a_read_now;
      b_read_pending <= b_read_now;
      a_bist_pending <= a_bist_read_now;
      b_bist_pending <= b_bist_read_now;
      a_compare_pending <= a_bist_pending;
      b_compare_pending <= b_bist_pending;
      bist_fail_a <= a_compare_pending & (a_read_data != {32{a_expect_data}});
      bist_fail_b <= b_compare_pending & (b_read_data != {32{b_expect_data}});
    end
  end

  // Carry the expected value
  always_ff @(posedge clk) begin
    a_expect <= bist_data_a_launch;
    b_expect <= bist_data_b_launch;
    a_expect_data <= a_expect;
    b_expect_data <= b_expect;
  end

  // Capture read data
  always_ff @(posedge clk) begin
    if (a_read_pending) begin
      a_read_data <= a_dout;
    end
    if (b_read_pending) begin
      b_read_data <= b_dout;
    end
  end

endmodule
