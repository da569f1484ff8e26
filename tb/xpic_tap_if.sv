// IEEE 1149.1 port signals
interface xpic_tap_if (
  input logic tck
);
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
endinterface
