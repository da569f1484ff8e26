// Sample streams, resets and test pins
interface xpic_stream_if (
  input logic core_clk,
  input logic fabric_clk,
  input logic tap_tck
);
  logic        core_rst_n = 1'b0;
  logic        scan_enable = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic [2:0]  in_chan = 3'd0;
  logic [11:0] in_h_i = 12'h0;
  logic [11:0] in_h_q = 12'h0;
  logic [11:0] in_v_i = 12'h0;
  logic [11:0] in_v_q = 12'h0;
  logic        in_ready;
  logic        out_ready = 1'b1;
  logic        out_valid;
  logic        out_first;
  logic [2:0]  out_chan;
  logic [11:0] out_h_i;
  logic [11:0] out_h_q;
  logic [11:0] out_v_i;
  logic [11:0] out_v_q;
endinterface
