// Netlist bench TAP driver
module netsim_tap (
  input  logic tck,
  input  logic tdo,
  output logic trst_n,
  output logic tms,
  output logic tdi
);
  initial begin
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
  end

  // Drive one TCK cycle
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms <= tms_value;
    tdi <= tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic move(input logic tms_value);
    logic ignored;
    step(tms_value, 1'b0, ignored);
  endtask

  // Release TRST midway through TCK's low phase, as a tester does at its own cycle's start, and settle in
  // Run-Test/Idle. TMS is high from the start. A release at a TCK edge would break the recovery or removal
  // time of the TAP's flops; the RTL bench covers a release at any phase with TMS high.
  task automatic release_reset();
    realtime fall, low;
    @(negedge tck);
    fall = $realtime;
    @(posedge tck);
    low = $realtime - fall;
    @(negedge tck);
    #(low / 2.0);
    trst_n <= 1'b1;
    repeat (5) move(1'b1);
    move(1'b0);
  endtask

  // Load an instruction from Run-Test/Idle and return there
  task automatic load_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic tdo_value;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i], tdo_value);
      captured[i] = tdo_value;
    end
    move(1'b1);
    move(1'b0);
  endtask

  // Shift a data register from Run-Test/Idle and return there
  task automatic shift_data(input logic [255:0] data_in, input int length, output logic [255:0] data_out);
    logic tdo_value;
    data_out = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], tdo_value);
      data_out[i] = tdo_value;
    end
    move(1'b1);
    move(1'b0);
  endtask

endmodule
