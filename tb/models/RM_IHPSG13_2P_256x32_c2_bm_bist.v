// Two-port 256x32 SRAM model
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);
  reg [31:0] memory [0:255];
  reg [31:0] a_read_data;
  reg [31:0] b_read_data;
  integer    index;
  realtime   period;
  realtime   last_edge;
  realtime   a_access_time;
  realtime   b_access_time;
  realtime   a_enable_change;
  realtime   b_enable_change;
  reg [7:0]  a_address;
  reg [7:0]  b_address;
  reg        a_write;
  reg        b_write;

  assign A_DOUT = a_read_data;
  assign B_DOUT = b_read_data;

  // Fill with random contents and find the macro index
  initial begin : fill
    integer a;
    period = 0.0;
    last_edge = -1.0;
    a_access_time = -1.0e9;
    b_access_time = -1.0e9;
    a_enable_change = -1.0e9;
    b_enable_change = -1.0e9;
    a_address = 8'd0;
    b_address = 8'd0;
    a_write = 1'b0;
    b_write = 1'b0;
    index = xpic_macro_pkg::register_macro($sformatf("%m"));
    for (a = 0; a < 256; a = a + 1) memory[a] = $urandom;
    a_read_data = $urandom;
    b_read_data = $urandom;
  end

  // Measure the clock period
  always @(posedge A_CLK or posedge A_BIST_CLK or posedge B_CLK or posedge B_BIST_CLK) begin
    if (last_edge >= 0.0 && $realtime > last_edge && (period == 0.0 || $realtime - last_edge < period))
      period = $realtime - last_edge;
    last_edge = $realtime;
  end

  // Port A access
  task access_a(input men, input wen, input ren, input [7:0] address, input [31:0] data, input [31:0] mask);
    reg [31:0] written;
    integer victim;
    integer position;
    reg level;
    begin
      if (men && (wen || ren)) begin
        if (A_DLY !== 1'b1)
          xpic_macro_pkg::report($sformatf("%m"), "access with A_DLY not tied to 1");
        if ($realtime - a_enable_change < period)
          xpic_macro_pkg::report($sformatf("%m"), "port A access in the cycle after a BIST enable change");
        if (b_access_time == $realtime && b_address == address && (wen || b_write))
          xpic_macro_pkg::report($sformatf("%m"), $sformatf("ports A and B collide at address %0d", address));
        a_access_time = $realtime;
        a_address = address;
        a_write = wen;
      end
      if (men && wen) begin
        written = 32'(xpic_macro_pkg::stored(index, address, 64'((memory[address] & ~mask) | (data & mask))));
        memory[address] <= written;
        if (xpic_macro_pkg::coupled(index, address, 64'(memory[address]), 64'(written), victim, position, level))
          memory[victim[7:0]][position] <= level;
        if (ren) a_read_data <= 32'(xpic_macro_pkg::read_word(index, 0, address, 64'(written)));
      end else if (men && ren) begin
        a_read_data <= 32'(xpic_macro_pkg::read_word(index, 0, address, 64'(memory[address])));
      end
    end
  endtask

  // Port A functional and BIST clocks, and its enables at every edge
  always @(posedge A_CLK) begin
    if (!A_BIST_EN) begin
      access_a(A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM);
      if (A_MEN && A_WEN && index >= 0) xpic_macro_pkg::writes[index]++;
    end
  end

  always @(posedge A_CLK) begin
    xpic_macro_pkg::check_enables($sformatf("%m"), index, "A", A_MEN, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN);
  end

  always @(posedge A_BIST_CLK) begin
    if (A_BIST_EN) access_a(A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);
  end

  // Check the quiet cycles around a port A BIST enable change
  always @(A_BIST_EN) begin
    if ($realtime - a_access_time < period)
      xpic_macro_pkg::report($sformatf("%m"), "port A access in the cycle before a BIST enable change");
    a_enable_change = $realtime;
  end

  // Port B access
  task access_b(input men, input wen, input ren, input [7:0] address, input [31:0] data, input [31:0] mask);
    reg [31:0] written;
    integer victim;
    integer position;
    reg level;
    begin
      if (men && (wen || ren)) begin
        if (B_DLY !== 1'b1)
          xpic_macro_pkg::report($sformatf("%m"), "access with B_DLY not tied to 1");
        if ($realtime - b_enable_change < period)
          xpic_macro_pkg::report($sformatf("%m"), "port B access in the cycle after a BIST enable change");
        if (a_access_time == $realtime && a_address == address && (wen || a_write))
          xpic_macro_pkg::report($sformatf("%m"), $sformatf("ports A and B collide at address %0d", address));
        b_access_time = $realtime;
        b_address = address;
        b_write = wen;
      end
      if (men && wen) begin
        written = 32'(xpic_macro_pkg::stored(index, address, 64'((memory[address] & ~mask) | (data & mask))));
        memory[address] <= written;
        if (xpic_macro_pkg::coupled(index, address, 64'(memory[address]), 64'(written), victim, position, level))
          memory[victim[7:0]][position] <= level;
        if (ren) b_read_data <= 32'(xpic_macro_pkg::read_word(index, 1, address, 64'(written)));
      end else if (men && ren) begin
        b_read_data <= 32'(xpic_macro_pkg::read_word(index, 1, address, 64'(memory[address])));
      end
    end
  endtask

  // Port B functional and BIST clocks, and its enables at every edge
  always @(posedge B_CLK) begin
    if (!B_BIST_EN) begin
      access_b(B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_BM);
      if (B_MEN && B_WEN && index >= 0) xpic_macro_pkg::writes[index]++;
    end
  end

  always @(posedge B_CLK) begin
    xpic_macro_pkg::check_enables($sformatf("%m"), index, "B", B_MEN, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN);
  end

  always @(posedge B_BIST_CLK) begin
    if (B_BIST_EN) access_b(B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM);
  end

  // Check the quiet cycles around a port B BIST enable change
  always @(B_BIST_EN) begin
    if ($realtime - b_access_time < period)
      xpic_macro_pkg::report($sformatf("%m"), "port B access in the cycle before a BIST enable change");
    b_enable_change = $realtime;
  end

endmodule
