// Single-port 256x64 SRAM model
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);
  localparam WIDTH = 64;

  reg [WIDTH-1:0] memory [0:255];
  reg [WIDTH-1:0] read_data;
  integer         index;
  realtime        period;
  realtime        last_edge;
  realtime        last_access;
  realtime        last_enable_change;

  assign A_DOUT = read_data;

  // Fill with random contents and find the macro index
  initial begin : fill
    integer a;
    period = 0.0;
    last_edge = -1.0;
    last_access = -1.0e9;
    last_enable_change = -1.0e9;
    index = xpic_macro_pkg::register_macro($sformatf("%m"));
    for (a = 0; a < 256; a = a + 1) memory[a] = WIDTH'({$urandom, $urandom});
    read_data = WIDTH'({$urandom, $urandom});
  end

  // Perform one access
  task access(input men, input wen, input ren, input [7:0] address, input [WIDTH-1:0] data, input [WIDTH-1:0] mask);
    reg [WIDTH-1:0] written;
    integer victim;
    integer position;
    reg level;
    begin
      if (men && (wen || ren)) begin
        if (A_DLY !== 1'b1)
          xpic_macro_pkg::report($sformatf("%m"), "access with A_DLY not tied to 1");
        if ($realtime - last_enable_change < period)
          xpic_macro_pkg::report($sformatf("%m"), "access in the cycle after a BIST enable change");
        last_access = $realtime;
      end
      if (men && wen) begin
        written = WIDTH'(xpic_macro_pkg::stored(index, address, 64'((memory[address] & ~mask) | (data & mask))));
        memory[address] <= written;
        if (xpic_macro_pkg::coupled(index, address, 64'(memory[address]), 64'(written), victim, position, level))
          memory[victim[7:0]][position] <= level;
        if (ren) read_data <= WIDTH'(xpic_macro_pkg::read_word(index, 0, address, 64'(written)));
      end else if (men && ren) begin
        read_data <= WIDTH'(xpic_macro_pkg::read_word(index, 0, address, 64'(memory[address])));
      end
    end
  endtask

  // Measure the clock period
  always @(posedge A_CLK or posedge A_BIST_CLK) begin
    if (last_edge >= 0.0 && $realtime > last_edge && (period == 0.0 || $realtime - last_edge < period))
      period = $realtime - last_edge;
    last_edge = $realtime;
  end

  // Functional port
  always @(posedge A_CLK) begin
    if (!A_BIST_EN) begin
      access(A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM);
      if (A_MEN && A_WEN && index >= 0) xpic_macro_pkg::writes[index]++;
    end
  end

  // Judge the enables at every edge
  always @(posedge A_CLK) begin
    xpic_macro_pkg::check_enables($sformatf("%m"), index, "A", A_MEN, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN);
  end

  // BIST port
  always @(posedge A_BIST_CLK) begin
    if (A_BIST_EN) access(A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);
  end

  // Check the quiet cycles around a BIST enable change
  always @(A_BIST_EN) begin
    if ($realtime - last_access < period)
      xpic_macro_pkg::report($sformatf("%m"), "access in the cycle before a BIST enable change");
    last_enable_change = $realtime;
  end

endmodule
