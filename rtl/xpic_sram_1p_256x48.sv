// Single-port 256x48 SRAM wrapper

module xpic_sram_1p_256x48 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_hold,

  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  output logic [47:0] read_data,

  input  logic        bist_enable,
  input  logic [7:0]  bist_address,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic        bist_data,
  input  logic        bist_port_a,
  output logic        bist_fail
);

  // Falling-edge launch registers
  logic        men_launch;
  logic        wen_launch;
  logic        ren_launch;
  logic [7:0]  address_launch;
  logic [47:0] data_launch;
  logic        bist_enable_launch;
  logic        bist_enable_pin;
  logic        bist_men_launch;
  logic        bist_wen_launch;
  logic        bist_ren_launch;
  logic [7:0]  bist_address_launch;
  logic        bist_data_launch;

  // Macro pins after scan gating
  logic        men_pin;
  logic        bist_men_pin;
  logic [47:0] dout;

  // Read tracking on the rising edge
  logic        read_now;
  logic        read_pending;
  logic        bist_read_now;
  logic        bist_pending;
  logic        compare_pending;
  logic        expect_launch;
  logic        expect_data;

  // Launch control on the falling edge
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_launch <= 1'b0;
      wen_launch <= 1'b0;
      ren_launch <= 1'b0;
      bist_enable_launch <= 1'b0;
      bist_men_launch <= 1'b0;
      bist_wen_launch <= 1'b0;
      bist_ren_launch <= 1'b0;
    end else begin
      men_launch <= enable;
      wen_launch <= write;
      ren_launch <= ~write;
      bist_enable_launch <= bist_enable;
      bist_men_launch <= bist_port_a;
      bist_wen_launch <= bist_write;
      bist_ren_launch <= bist_read;
    end
  end

  // Launch address and data on the falling edge
  always_ff @(negedge clk) begin
    address_launch <= address;
    data_launch <= write_data;
    bist_address_launch <= bist_address;
    bist_data_launch <= bist_data;
  end

  // Hold the BIST enable low in test mode, so that no scan load can change it
  // in the cycle before a capture access
  assign bist_enable_pin = bist_enable_launch & ~test_mode;

  // Hold the macro still during scan shift
  assign men_pin = men_launch & ~scan_hold;
  assign bist_men_pin = bist_men_launch & ~scan_hold;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (men_pin),
    .A_WEN       (wen_launch),
    .A_REN       (ren_launch),
    .A_ADDR      (address_launch),
    .A_DIN       (data_launch),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable_pin),
    .A_BIST_MEN  (bist_men_pin),
    .A_BIST_WEN  (bist_wen_launch),
    .A_BIST_REN  (bist_ren_launch),
    .A_BIST_ADDR (bist_address_launch),
    .A_BIST_DIN  ({48{bist_data_launch}}),
    .A_BIST_BM   ({48{1'b1}})
  );

  // Decode the coming read
  assign bist_read_now = bist_enable_pin & bist_men_pin & bist_ren_launch & ~bist_wen_launch;
  assign read_now = bist_enable_pin ? bist_read_now : men_pin & ren_launch & ~wen_launch;

  // Track reads in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      bist_pending <= 1'b0;
      compare_pending <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      read_pending <= read_now;
      bist_pending <= bist_read_now;
      compare_pending <= bist_pending;
      bist_fail <= compare_pending & (read_data != {48{expect_data}});
    end
  end

  // Carry the expected value
  always_ff @(posedge clk) begin
    expect_launch <= bist_data_launch;
    expect_data <= expect_launch;
  end

  // Capture read data
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= dout;
    end
  end

endmodule
