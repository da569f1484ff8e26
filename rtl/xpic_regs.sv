// Control and status registers

module xpic_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             fabric_rst_n_raw,
  input  logic             test_mode,
  input  logic             bus_request,
  input  logic [15:0]      bus_address,
  input  logic             bus_write,
  input  logic [31:0]      bus_write_data,
  output logic             bus_acknowledge,
  output logic [31:0]      bus_read_data,
  output logic             bus_error,
  output logic [7:0][3:0]  chan_step,
  output logic [7:0]       chan_freeze,
  output logic             window_request,
  output logic             window_write,
  output logic [2:0]       window_channel,
  output logic [6:0]       window_bin,
  output logic             window_cross,
  output logic [31:0]      window_write_data,
  input  logic             window_done,
  input  logic [31:0]      window_read_data,
  input  logic             datapath_ready,
  input  logic             short_burst,
  input  logic             long_burst,
  output logic             mbist_start_bus,
  input  logic             mbist_busy,
  input  logic             mbist_waiting,
  input  logic             mbist_done,
  input  logic             mbist_ignored,
  output logic             mbist_ignored_clear,
  input  logic [13:0]      mbist_fail,
  input  logic [13:0][7:0] mbist_fail_address,
  input  logic [13:0]      mbist_fail_port,
  input  logic             mbist_run_end,
  output logic             irq_level
);

  typedef enum logic [2:0] {
    IDLE,
    MAGNITUDE,
    ACCUMULATE,
    EXECUTE,
    WINDOW,
    ABANDON,
    DONE
  } access_state_t;

  localparam logic [31:0] BLOCK_ID = 32'h5850_4943;
  localparam logic [3:0] STEP_RESET = 4'd4;
  localparam logic [15:0] WEIGHT_LIMIT = 16'd12288;
  localparam logic [28:0] WEIGHT_LIMIT_SQUARE = 29'd150_994_944;

  localparam logic [5:0] WORD_ID = 6'd0;
  localparam logic [5:0] WORD_STATUS = 6'd1;
  localparam logic [5:0] WORD_ERRORS = 6'd2;
  localparam logic [5:0] WORD_IRQ_ENABLE = 6'd3;
  localparam logic [5:0] WORD_IRQ_STATUS = 6'd4;
  localparam logic [5:0] WORD_CHAN_CFG = 6'd8;
  localparam logic [5:0] WORD_MBIST_CTRL = 6'd16;
  localparam logic [5:0] WORD_MBIST_STATUS = 6'd17;
  localparam logic [5:0] WORD_MBIST_FAIL = 6'd32;
  localparam logic [5:0] WORD_MBIST_FAIL_LAST = 6'd45;

  access_state_t access_state;
  logic fabric_reset_n;
  logic fabric_alive;
  logic request_seen;
  logic armed;
  logic accept;

  logic [15:0] access_address;
  logic access_write;
  logic [31:0] access_write_data;
  logic [5:0] word;
  logic low_page;
  logic register_hit;
  logic window_hit;
  logic access_error;
  logic perform;
  logic register_write;
  logic [31:0] register_read_data;

  logic [15:0] in_phase_magnitude;
  logic [15:0] quadrature_magnitude;
  logic [13:0] in_phase_small;
  logic [13:0] quadrature_small;
  logic [15:0] in_phase_bits;
  logic [15:0] quadrature_bits;
  logic weight_large;
  logic [3:0] bit_index;
  logic [13:0] in_phase_term;
  logic [13:0] quadrature_term;
  logic [28:0] weight_power;
  logic [28:0] weight_power_next;
  logic weight_outside;

  logic [1:0] errors;
  logic [1:0] irq_enable;
  logic [1:0] irq_status;

  // Watch the fabric reset
  xpic_reset_sync u_fabric_reset_sync (
    .clk      (clk),
    .rst_n_in (fabric_rst_n_raw),
    .test_mode(test_mode),
    .rst_n_out(fabric_reset_n)
  );

  xpic_sync #(
    .RESET_VALUE(1'b1)
  ) u_fabric_alive_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (fabric_reset_n),
    .q    (fabric_alive)
  );

  // Synchronize the request
  xpic_sync #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (bus_request),
    .q    (request_seen)
  );

  // After a core reset the request line must be seen low once before a request is
  // taken, because a request still high then was made before or during the reset and
  // the bus slave will end it with ERROR.
  assign accept = access_state == IDLE && request_seen && armed && fabric_alive;

  // Capture the held access
  always_ff @(posedge clk) begin
    if (accept) begin
      access_address <= bus_address;
      access_write <= bus_write;
      access_write_data <= bus_write_data;
    end
  end

  // Check a weight against the disc
  assign in_phase_magnitude = access_write_data[31] ? 16'd0 - access_write_data[31:16] : access_write_data[31:16];
  assign quadrature_magnitude = access_write_data[15] ? 16'd0 - access_write_data[15:0] : access_write_data[15:0];

  // Form I^2 + Q^2 one bit per cycle, most significant bit first, to avoid two
  // multipliers for a check that only weight writes need.
  assign in_phase_bits = {2'b00, in_phase_small};
  assign quadrature_bits = {2'b00, quadrature_small};
  assign in_phase_term = in_phase_bits[bit_index] ? in_phase_small : 14'd0;
  assign quadrature_term = quadrature_bits[bit_index] ? quadrature_small : 14'd0;
  assign weight_power_next = {weight_power[27:0], 1'b0} + {15'd0, in_phase_term} + {15'd0, quadrature_term};

  always_ff @(posedge clk) begin
    if (access_state == MAGNITUDE) begin
      in_phase_small <= in_phase_magnitude[13:0];
      quadrature_small <= quadrature_magnitude[13:0];
      weight_large <= in_phase_magnitude > WEIGHT_LIMIT || quadrature_magnitude > WEIGHT_LIMIT;
      bit_index <= 4'd13;
      weight_power <= '0;
    end else if (access_state == ACCUMULATE) begin
      weight_power <= weight_power_next;
      if (bit_index != 4'd0) begin
        bit_index <= bit_index - 4'd1;
      end
    end
  end

  assign weight_outside = weight_large || weight_power > WEIGHT_LIMIT_SQUARE;

  // Decode the address
  assign word = access_address[7:2];
  assign low_page = access_address[15:8] == 8'h00 && access_address[1:0] == 2'b00;
  assign window_hit = access_address[15:13] == 3'b001 && access_address[1:0] == 2'b00;

  always_comb begin
    register_hit = 1'b0;
    if (low_page) begin
      register_hit = word <= WORD_IRQ_STATUS || (word >= WORD_CHAN_CFG && word <= WORD_MBIST_STATUS) ||
                     (word >= WORD_MBIST_FAIL && word <= WORD_MBIST_FAIL_LAST);
    end
  end

  assign access_error = !(register_hit || window_hit) ||
                        (window_hit && mbist_busy) ||
                        (window_hit && access_write && weight_outside);

  assign perform = access_state == EXECUTE && fabric_alive && !access_error;
  assign register_write = perform && register_hit && access_write;

  // Drive the weight window
  assign window_write = access_write;
  assign window_channel = access_address[12:10];
  assign window_bin = access_address[9:3];
  assign window_cross = access_address[2];
  assign window_write_data = access_write_data;

  // Sequence each access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= IDLE;
      armed <= 1'b0;
      bus_acknowledge <= 1'b0;
      window_request <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end

      case (access_state)
        IDLE: begin
          if (accept) begin
            access_state <= MAGNITUDE;
          end
        end

        MAGNITUDE: begin
          if (!fabric_alive) begin
            access_state <= IDLE;
          end else if (window_hit && access_write) begin
            access_state <= ACCUMULATE;
          end else begin
            access_state <= EXECUTE;
          end
        end

        ACCUMULATE: begin
          if (!fabric_alive) begin
            access_state <= IDLE;
          end else if (bit_index == 4'd0) begin
            access_state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (!fabric_alive) begin
            access_state <= IDLE;
          end else if (!access_error && window_hit) begin
            if (datapath_ready) begin
              access_state <= WINDOW;
              window_request <= 1'b1;
            end
          end else begin
            access_state <= DONE;
            bus_acknowledge <= 1'b1;
          end
        end

        WINDOW: begin
          if (window_done) begin
            window_request <= 1'b0;
            if (fabric_alive) begin
              access_state <= DONE;
              bus_acknowledge <= 1'b1;
            end else begin
              access_state <= IDLE;
            end
          end else if (!fabric_alive) begin
            access_state <= ABANDON;
          end
        end

        // Let the weight unit finish, then drop the result
        ABANDON: begin
          if (window_done) begin
            window_request <= 1'b0;
            access_state <= IDLE;
          end
        end

        DONE: begin
          if (!request_seen || !fabric_alive) begin
            access_state <= IDLE;
            bus_acknowledge <= 1'b0;
          end
        end

        default: begin
          access_state <= IDLE;
        end
      endcase
    end
  end

  // Hold the response for the bus slave
  always_ff @(posedge clk) begin
    if (access_state == EXECUTE) begin
      bus_error <= access_error;
      bus_read_data <= register_read_data;
    end else if (access_state == WINDOW && window_done) begin
      bus_error <= 1'b0;
      bus_read_data <= window_read_data;
    end
  end

  // Select the read data
  always_comb begin
    register_read_data = '0;
    if (word == WORD_ID) begin
      register_read_data = BLOCK_ID;
    end else if (word == WORD_STATUS) begin
      register_read_data[0] = datapath_ready;
      register_read_data[1] = mbist_busy;
    end else if (word == WORD_ERRORS) begin
      register_read_data[1:0] = errors;
    end else if (word == WORD_IRQ_ENABLE) begin
      register_read_data[1:0] = irq_enable;
    end else if (word == WORD_IRQ_STATUS) begin
      register_read_data[1:0] = irq_status;
    end else if (word >= WORD_CHAN_CFG && word < WORD_MBIST_CTRL) begin
      register_read_data[3:0] = chan_step[word[2:0]];
      register_read_data[8] = chan_freeze[word[2:0]];
    end else if (word == WORD_MBIST_STATUS) begin
      register_read_data[0] = mbist_busy;
      register_read_data[1] = mbist_waiting;
      register_read_data[2] = mbist_done;
      register_read_data[3] = mbist_ignored;
      register_read_data[29:16] = mbist_fail;
    end else begin
      for (int macro = 0; macro < 14; macro++) begin
        if (word == WORD_MBIST_FAIL + 6'(macro)) begin
          register_read_data[7:0] = mbist_fail_address[macro];
          register_read_data[8] = mbist_fail_port[macro];
          register_read_data[31] = mbist_fail[macro];
        end
      end
    end
  end

  // Store the channel settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_step <= {8{STEP_RESET}};
      chan_freeze <= '0;
    end else if (register_write && word >= WORD_CHAN_CFG && word < WORD_MBIST_CTRL) begin
      chan_step[word[2:0]] <= access_write_data[3:0];
      chan_freeze[word[2:0]] <= access_write_data[8];
    end
  end

  // Update error flags and interrupts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors <= '0;
      irq_enable <= '0;
      irq_status <= '0;
      irq_level <= 1'b0;
    end else begin
      for (int flag = 0; flag < 2; flag++) begin
        if (register_write && word == WORD_ERRORS && access_write_data[flag]) begin
          errors[flag] <= 1'b0;
        end
        if (register_write && word == WORD_IRQ_STATUS && access_write_data[flag]) begin
          irq_status[flag] <= 1'b0;
        end
      end

      if (short_burst) begin
        errors[0] <= 1'b1;
      end
      if (long_burst) begin
        errors[1] <= 1'b1;
      end
      if (short_burst || long_burst) begin
        irq_status[0] <= 1'b1;
      end
      if (mbist_run_end) begin
        irq_status[1] <= 1'b1;
      end

      if (register_write && word == WORD_IRQ_ENABLE) begin
        irq_enable <= access_write_data[1:0];
      end

      irq_level <= (irq_status & irq_enable) != 2'b00;
    end
  end

  // Pulse the test controller strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start_bus <= 1'b0;
      mbist_ignored_clear <= 1'b0;
    end else begin
      mbist_start_bus <= register_write && word == WORD_MBIST_CTRL && access_write_data[0];
      mbist_ignored_clear <= register_write && word == WORD_MBIST_STATUS && access_write_data[3];
    end
  end

endmodule
