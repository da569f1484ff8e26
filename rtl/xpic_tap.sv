// JTAG test access port

module xpic_tap #(
  parameter logic [31:0] IDCODE = 32'h1000_0001
) (
  input  logic             tap_tck,
  input  logic             tap_trst_n,
  input  logic             tap_tms,
  input  logic             tap_tdi,
  output logic             tap_tdo,
  output logic             test_mode,
  output logic             mbist_start_toggle,
  input  logic             busy,
  input  logic             waiting,
  input  logic             done,
  input  logic             ignored,
  input  logic [13:0]      fail,
  input  logic [13:0][7:0] fail_address,
  input  logic [13:0]      fail_port
);

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR_SCAN   = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR_SCAN   = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_SCAN_MODE = 4'b1000;
  localparam logic [3:0] INSTRUCTION_MBIST_CTRL = 4'b1001;
  localparam logic [3:0] INSTRUCTION_MBIST_STATUS = 4'b1010;

  localparam int STATUS_LENGTH = 144;

  tap_state_t state;
  tap_state_t state_next;
  logic [3:0] instruction;
  logic [3:0] ir_shift;
  logic [STATUS_LENGTH-1:0] data_shift;
  logic [STATUS_LENGTH-1:0] data_shift_next;
  logic [STATUS_LENGTH-1:0] status_capture;
  logic [3:0] status_flags;
  logic select_idcode;
  logic select_status;
  logic mbist_request;
  logic tdo_register;

  // Follow TMS through the states
  always_comb begin
    state_next = state;
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tap_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Update the instruction and scan mode
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      instruction <= INSTRUCTION_IDCODE;
      test_mode <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTRUCTION_IDCODE;
      test_mode <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
      test_mode <= ir_shift == INSTRUCTION_SCAN_MODE;
    end
  end

  // Shift the instruction
  always_ff @(posedge tap_tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tap_tdi, ir_shift[3:1]};
    end
  end

  // Synchronize the run status
  xpic_sync #(
    .WIDTH(4)
  ) u_status_sync (
    .clk  (tap_tck),
    .rst_n(tap_trst_n),
    .d    ({ignored, done, waiting, busy}),
    .q    (status_flags)
  );

  // Fail fields change only during a run, so they are captured without a synchronizer
  always_comb begin
    status_capture = '0;
    status_capture[3:0] = status_flags;
    status_capture[17:4] = fail;
    for (int macro = 0; macro < 14; macro++) begin
      status_capture[18 + 9 * macro +: 8] = fail_address[macro];
      status_capture[26 + 9 * macro] = fail_port[macro];
    end
  end

  // Select the data register
  assign select_idcode = instruction == INSTRUCTION_IDCODE;
  assign select_status = instruction == INSTRUCTION_MBIST_STATUS;

  // Set the shift length by instruction
  always_comb begin
    data_shift_next = {tap_tdi, data_shift[STATUS_LENGTH-1:1]};
    if (select_idcode) begin
      data_shift_next[31] = tap_tdi;
    end
    if (!select_idcode && !select_status) begin
      data_shift_next[0] = tap_tdi;
    end
  end

  // Capture and shift the data register
  always_ff @(posedge tap_tck) begin
    if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        data_shift <= {{(STATUS_LENGTH - 32){1'b0}}, IDCODE};
      end else if (select_status) begin
        data_shift <= status_capture;
      end else begin
        data_shift <= '0;
      end
    end else if (state == SHIFT_DR) begin
      data_shift <= data_shift_next;
    end
  end

  // The start line is a pulse one TCK period long, not a level that toggles, so a
  // TAP reset can never look like a start to the core domain.
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      mbist_request <= 1'b0;
    end else begin
      mbist_request <= state == UPDATE_DR && instruction == INSTRUCTION_MBIST_CTRL && data_shift[0];
    end
  end

  assign mbist_start_toggle = mbist_request;

  // Drive TDO on the falling edge
  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      tdo_register <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo_register <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_register <= data_shift[0];
    end else begin
      tdo_register <= 1'b0;
    end
  end

  assign tap_tdo = tdo_register;

endmodule
