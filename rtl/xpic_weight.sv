// Per-bin canceller and weight update

module xpic_weight (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic             pair,
  input  logic [2:0]       channel,
  input  logic             cancel,
  input  logic             clear,
  input  logic [7:0][3:0]  chan_step,
  input  logic [7:0]       chan_freeze,
  output logic             active,
  output logic             forward_release,
  output logic             done,
  output logic             weights_cleared,

  input  logic             window_request,
  input  logic             window_write,
  input  logic [2:0]       window_channel,
  input  logic [6:0]       window_bin,
  input  logic             window_cross,
  input  logic [31:0]      window_write_data,
  output logic             window_done,
  output logic [31:0]      window_read_data,

  output logic [3:0]       forward_enable,
  output logic [7:0]       forward_address_h,
  output logic [7:0]       forward_address_v,
  input  logic [3:0][31:0] forward_data_h,
  input  logic [3:0][31:0] forward_data_v,

  output logic [3:0]       inverse_enable,
  output logic [7:0]       inverse_address_h,
  output logic [7:0]       inverse_address_v,
  output logic [31:0]      inverse_data_h,
  output logic [31:0]      inverse_data_v,

  output logic [3:0]       weight_enable,
  output logic [3:0]       weight_write,
  output logic [3:0][1:0]  weight_write_half,
  output logic [3:0][7:0]  weight_address,
  output logic [3:0][63:0] weight_write_data,
  input  logic [3:0][63:0] weight_read_data
);

  localparam logic [27:0] RADIUS_SQUARED = 28'd150994944;
  localparam logic signed [33:0] RADIUS = 34'sd12288;

  typedef enum logic [1:0] {
    PASS_IDLE,
    PASS_WAIT,
    PASS_READ,
    PASS_DRAIN
  } pass_state_t;

  typedef enum logic [2:0] {
    WINDOW_IDLE,
    WINDOW_ACCESS,
    WINDOW_WAIT,
    WINDOW_CAPTURE,
    WINDOW_RELEASE
  } window_state_t;

  // Pass control
  pass_state_t pass_state;
  logic        busy;
  logic        pass_pair;
  logic [2:0]  pass_channel;
  logic [3:0]  pass_step;
  logic        pass_freeze;
  logic [3:0]  pass_bank;
  logic [6:0]  read_bin;
  logic        read_turn;
  logic [6:0]  write_bin;
  logic [6:0]  inverse_bin;
  logic [5:0]  reversed_index;
  logic [3:0]  read_tag;
  logic [3:0]  tag_parity;

  // Weight macro registers of the pass
  logic [3:0]  pass_enable;
  logic        pass_write;
  logic [7:0]  pass_address;
  logic [63:0] pass_data;
  logic        clearing;
  logic [7:0]  clear_address;

  // Window access
  window_state_t window_state;
  logic [3:0]  window_bank;
  logic        window_blocked;
  logic        window_accept;
  logic [3:0]  window_enable;
  logic        window_write_launch;
  logic [1:0]  window_half;
  logic [7:0]  window_address;
  logic [63:0] window_data;
  logic        window_upper;
  logic [63:0] window_word;

  // Datapath, one polarization per cycle
  logic [11:1] valid;
  logic [11:1] vertical;
  logic [31:0] x_own;
  logic [31:0] x_other;
  logic [63:0] weight_word;

  logic signed [15:0] own_real [1:4];
  logic signed [15:0] own_imag [1:4];
  logic signed [15:0] other_real [1:5];
  logic signed [15:0] other_imag [1:5];
  logic signed [15:0] weight_real [1:10];
  logic signed [15:0] weight_imag [1:10];

  logic signed [31:0] coupled_rr;
  logic signed [31:0] coupled_ii;
  logic signed [31:0] coupled_ri;
  logic signed [31:0] coupled_ir;
  logic [31:0]        square_real;
  logic [31:0]        square_imag;
  logic signed [32:0] coupled_real;
  logic signed [32:0] coupled_imag;
  logic [31:0]        power;
  logic signed [17:0] coupled_round_real;
  logic signed [17:0] coupled_round_imag;
  logic [4:0]         exponent;
  logic               power_zero [4:10];
  logic signed [15:0] y_real;
  logic signed [15:0] y_imag;
  logic [4:0]         shift [5:7];
  logic signed [31:0] gradient_rr;
  logic signed [31:0] gradient_ii;
  logic signed [31:0] gradient_ir;
  logic signed [31:0] gradient_ri;
  logic signed [32:0] gradient_real;
  logic signed [32:0] gradient_imag;
  logic signed [33:0] scaled_real;
  logic signed [33:0] scaled_imag;
  logic signed [33:0] candidate_real;
  logic signed [33:0] candidate_imag;
  logic               inside_range;
  logic signed [14:0] candidate_narrow_real;
  logic signed [14:0] candidate_narrow_imag;
  logic [27:0]        candidate_square_real;
  logic [27:0]        candidate_square_imag;
  logic signed [15:0] candidate_short_real;
  logic signed [15:0] candidate_short_imag;
  logic               accept;
  logic [31:0]        updated;
  logic [31:0]        updated_hold;
  logic [31:0]        y_hold;

  assign pass_bank = 4'd1 << pass_channel[2:1];
  assign window_bank = 4'd1 << window_channel[2:1];
  assign reversed_index = {read_bin[0], read_bin[1], read_bin[2], read_bin[3], read_bin[4], read_bin[5]};

  // Sequence a pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_state <= PASS_IDLE;
      pass_pair <= 1'b0;
      pass_channel <= 3'd0;
      pass_step <= 4'd0;
      pass_freeze <= 1'b0;
      read_bin <= 7'd0;
      read_turn <= 1'b0;
      forward_release <= 1'b0;
    end else if (cancel || clear) begin
      pass_state <= PASS_IDLE;
      forward_release <= 1'b0;
    end else begin
      forward_release <= 1'b0;
      case (pass_state)
        PASS_IDLE: begin
          if (start) begin
            pass_state <= PASS_WAIT;
            pass_pair <= pair;
            pass_channel <= channel;
            pass_step <= chan_step[channel];
            pass_freeze <= chan_freeze[channel];
            read_bin <= 7'd0;
            read_turn <= 1'b1;
          end
        end
        PASS_WAIT: begin
          if (window_state == WINDOW_IDLE || window_state == WINDOW_RELEASE) begin
            pass_state <= PASS_READ;
          end
        end
        PASS_READ: begin
          read_turn <= ~read_turn;
          if (read_turn) begin
            read_bin <= read_bin + 7'd1;
            if (read_bin == 7'd127) begin
              pass_state <= PASS_DRAIN;
              forward_release <= 1'b1;
            end
          end
        end
        PASS_DRAIN: begin
          if (done) begin
            pass_state <= PASS_IDLE;
          end
        end
        default: begin
          pass_state <= PASS_IDLE;
        end
      endcase
    end
  end

  assign busy = pass_state != PASS_IDLE;

  // Read X of one bin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_enable <= 4'd0;
      read_tag <= 4'd0;
    end else if (cancel || clear) begin
      forward_enable <= 4'd0;
      read_tag <= 4'd0;
    end else begin
      if (pass_state == PASS_READ && read_turn) begin
        forward_enable <= 4'd1 << {pass_pair, ^read_bin};
      end else begin
        forward_enable <= 4'd0;
      end
      read_tag <= {read_tag[2:0], pass_state == PASS_READ && read_turn};
    end
  end

  always_ff @(posedge clk) begin
    forward_address_h <= {2'b00, reversed_index};
    forward_address_v <= {2'b01, reversed_index};
    tag_parity <= {tag_parity[2:0], ^read_bin};
  end

  // Clear weights after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      weights_cleared <= 1'b0;
      clear_address <= 8'd0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clearing <= 1'b0;
        weights_cleared <= 1'b1;
      end
    end
  end

  // Alternate weight reads and writes
  // A bin's update is written 15 cycles after its read, on an odd cycle,
  // so it never meets a read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_enable <= 4'd0;
      pass_write <= 1'b0;
      write_bin <= 7'd0;
      done <= 1'b0;
    end else if (cancel || clear) begin
      pass_enable <= 4'd0;
      pass_write <= 1'b0;
      write_bin <= 7'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (clearing) begin
        pass_enable <= 4'b1111;
        pass_write <= 1'b1;
      end else if (valid[11] && vertical[11]) begin
        pass_enable <= pass_bank;
        pass_write <= 1'b1;
        write_bin <= write_bin + 7'd1;
        done <= write_bin == 7'd127;
      end else if (pass_state == PASS_READ && read_turn) begin
        pass_enable <= pass_bank;
        pass_write <= 1'b0;
      end else begin
        pass_enable <= 4'd0;
        pass_write <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      pass_address <= clear_address;
      pass_data <= 64'd0;
    end else if (valid[11] && vertical[11]) begin
      pass_address <= {pass_channel[0], write_bin};
      pass_data <= {updated_hold, updated};
    end else begin
      pass_address <= {pass_channel[0], read_bin};
    end
  end

  // Serve window accesses
  assign window_blocked = clearing | (busy & (window_bank == pass_bank));
  assign window_accept = window_state == WINDOW_IDLE && window_request && !window_blocked;
  assign window_upper = ~window_cross;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_state <= WINDOW_IDLE;
      window_enable <= 4'd0;
      window_write_launch <= 1'b0;
      window_done <= 1'b0;
    end else begin
      window_done <= 1'b0;
      window_enable <= 4'd0;
      case (window_state)
        WINDOW_IDLE: begin
          if (window_accept) begin
            window_state <= WINDOW_ACCESS;
            window_enable <= window_bank;
            window_write_launch <= window_write;
          end
        end
        WINDOW_ACCESS: begin
          if (window_write_launch) begin
            window_state <= WINDOW_RELEASE;
            window_done <= 1'b1;
          end else begin
            window_state <= WINDOW_WAIT;
          end
        end
        WINDOW_WAIT: begin
          window_state <= WINDOW_CAPTURE;
        end
        WINDOW_CAPTURE: begin
          window_state <= WINDOW_RELEASE;
          window_done <= 1'b1;
        end
        WINDOW_RELEASE: begin
          if (!window_request) begin
            window_state <= WINDOW_IDLE;
          end
        end
        default: begin
          window_state <= WINDOW_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (window_accept) begin
      window_half <= {window_upper, ~window_upper};
      window_address <= {window_channel[0], window_bin};
      window_data <= {window_write_data, window_write_data};
    end
    if (window_state == WINDOW_CAPTURE) begin
      window_read_data <= window_upper ? window_word[63:32] : window_word[31:0];
    end
  end

  assign window_word = weight_read_data[window_channel[2:1]];

  // Select pass or window per macro
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      weight_enable[bank] = pass_enable[bank] | window_enable[bank];
      weight_write[bank] = window_enable[bank] ? window_write_launch : pass_write;
      weight_write_half[bank] = window_enable[bank] ? window_half : 2'b11;
      weight_address[bank] = window_enable[bank] ? window_address : pass_address;
      weight_write_data[bank] = window_enable[bank] ? window_data : pass_data;
    end
  end

  // Present H, then V
  assign x_own = read_tag[3] ? forward_data_v[{pass_pair, tag_parity[3]}] : forward_data_h[{pass_pair, tag_parity[2]}];
  assign x_other = read_tag[3] ? forward_data_h[{pass_pair, tag_parity[3]}] : forward_data_v[{pass_pair, tag_parity[2]}];
  assign weight_word = weight_read_data[pass_channel[2:1]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 11'd0;
    end else if (cancel || clear) begin
      valid <= 11'd0;
    end else begin
      valid <= {valid[10:1], read_tag[2] | read_tag[3]};
    end
  end

  always_ff @(posedge clk) begin
    vertical <= {vertical[10:1], read_tag[3]};
    {own_real[1], own_imag[1]} <= x_own;
    {other_real[1], other_imag[1]} <= x_other;
    {weight_real[1], weight_imag[1]} <= read_tag[3] ? weight_word[31:0] : weight_word[63:32];
    for (int stage = 2; stage <= 4; stage++) begin
      own_real[stage] <= own_real[stage - 1];
      own_imag[stage] <= own_imag[stage - 1];
    end
    for (int stage = 2; stage <= 5; stage++) begin
      other_real[stage] <= other_real[stage - 1];
      other_imag[stage] <= other_imag[stage - 1];
    end
    for (int stage = 2; stage <= 10; stage++) begin
      weight_real[stage] <= weight_real[stage - 1];
      weight_imag[stage] <= weight_imag[stage - 1];
    end
    power_zero[4] <= power == 32'd0;
    for (int stage = 5; stage <= 10; stage++) begin
      power_zero[stage] <= power_zero[stage - 1];
    end
    shift[6] <= shift[5];
    shift[7] <= shift[6];
  end

  // Form coupling and power products
  always_ff @(posedge clk) begin
    coupled_rr <= weight_real[1] * other_real[1];
    coupled_ii <= weight_imag[1] * other_imag[1];
    coupled_ri <= weight_real[1] * other_imag[1];
    coupled_ir <= weight_imag[1] * other_real[1];
    square_real <= other_real[1] * other_real[1];
    square_imag <= other_imag[1] * other_imag[1];
  end

  // Sum products and power
  always_ff @(posedge clk) begin
    coupled_real <= coupled_rr - coupled_ii;
    coupled_imag <= coupled_ri + coupled_ir;
    power <= square_real + square_imag;
  end

  // Round and take the exponent
  always_ff @(posedge clk) begin
    coupled_round_real <= round_coupling(coupled_real);
    coupled_round_imag <= round_coupling(coupled_imag);
    exponent <= floor_log2(power);
  end

  // Add coupling, set the shift
  always_ff @(posedge clk) begin
    y_real <= 16'(own_real[4] + coupled_round_real);
    y_imag <= 16'(own_imag[4] + coupled_round_imag);
    shift[5] <= update_shift(exponent, pass_step);
  end

  // Correlate Y with X
  always_ff @(posedge clk) begin
    gradient_rr <= y_real * other_real[5];
    gradient_ii <= y_imag * other_imag[5];
    gradient_ir <= y_imag * other_real[5];
    gradient_ri <= y_real * other_imag[5];
  end

  always_ff @(posedge clk) begin
    gradient_real <= gradient_rr + gradient_ii;
    gradient_imag <= gradient_ir - gradient_ri;
  end

  // Shift with one extra bit
  always_ff @(posedge clk) begin
    scaled_real <= $signed({gradient_real, 1'b0}) >>> shift[7];
    scaled_imag <= $signed({gradient_imag, 1'b0}) >>> shift[7];
  end

  // Step the weight
  always_ff @(posedge clk) begin
    candidate_real <= step_weight(weight_real[8], scaled_real);
    candidate_imag <= step_weight(weight_imag[8], scaled_imag);
  end

  // Square the candidate
  assign candidate_narrow_real = candidate_real[14:0];
  assign candidate_narrow_imag = candidate_imag[14:0];

  always_ff @(posedge clk) begin
    inside_range <= in_range(candidate_real) & in_range(candidate_imag);
    candidate_square_real <= candidate_narrow_real * candidate_narrow_real;
    candidate_square_imag <= candidate_narrow_imag * candidate_narrow_imag;
    candidate_short_real <= candidate_real[15:0];
    candidate_short_imag <= candidate_imag[15:0];
  end

  // Keep the candidate in the disc
  assign accept = inside_range & ({1'b0, candidate_square_real} + {1'b0, candidate_square_imag} <= {1'b0, RADIUS_SQUARED})
                & ~power_zero[10] & ~pass_freeze;

  always_ff @(posedge clk) begin
    updated <= accept ? {candidate_short_real, candidate_short_imag} : {weight_real[10], weight_imag[10]};
    updated_hold <= updated;
  end

  // Write Y_H and Y_V together
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inverse_enable <= 4'd0;
      inverse_bin <= 7'd0;
    end else if (cancel || clear) begin
      inverse_enable <= 4'd0;
      inverse_bin <= 7'd0;
    end else begin
      if (valid[5] && vertical[5]) begin
        inverse_enable <= 4'd1 << {pass_pair, ^inverse_bin};
        inverse_bin <= inverse_bin + 7'd1;
      end else begin
        inverse_enable <= 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    y_hold <= {y_real, y_imag};
    inverse_address_h <= {2'b00, inverse_bin[6:1]};
    inverse_address_v <= {2'b01, inverse_bin[6:1]};
    inverse_data_h <= y_hold;
    inverse_data_v <= {y_real, y_imag};
  end

  // Report activity to the clock gate
  assign active = busy | clearing | (window_state != WINDOW_IDLE) | done | forward_release | window_done
                | (valid != 11'd0) | (pass_enable != 4'd0) | (window_enable != 4'd0) | (inverse_enable != 4'd0)
                | (forward_enable != 4'd0) | (read_tag != 4'd0);

  // Round the coupling by 15 bits
  function automatic logic signed [17:0] round_coupling(input logic signed [32:0] value);
    logic round_up;
    round_up = value[14] & (|value[13:0] | value[15]);
    return value[32:15] + {17'd0, round_up};
  endfunction

  // Find the highest set bit
  function automatic logic [4:0] floor_log2(input logic [31:0] value);
    logic [4:0] result;
    result = 5'd0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (value[bit_index]) begin
        result = 5'(bit_index);
      end
    end
    return result;
  endfunction

  // Update shift, never negative
  function automatic logic [4:0] update_shift(input logic [4:0] power_exponent, input logic [3:0] step_size);
    logic [5:0] total;
    total = {1'b0, power_exponent} + {2'b00, step_size};
    return total > 6'd15 ? 5'(total - 6'd15) : 5'd0;
  endfunction

  // Form w - (u + 1) / 2 as (2w - u) / 2
  function automatic logic signed [33:0] step_weight(input logic signed [15:0] weight, input logic signed [33:0] scaled);
    logic signed [34:0] difference;
    difference = {{18{weight[15]}}, weight, 1'b0} - {scaled[33], scaled};
    return 34'(difference >>> 1);
  endfunction

  // Check one component
  function automatic logic in_range(input logic signed [33:0] value);
    return (value <= RADIUS) && (value >= -RADIUS);
  endfunction

endmodule
