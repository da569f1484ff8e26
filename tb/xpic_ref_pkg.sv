// Datapath reference model
package xpic_ref_pkg;

  localparam int POINTS = 128;
  localparam int HALF = 64;
  localparam int WEIGHT_FRACTION = 15;
  localparam longint DISC_LIMIT = 64'd12288 * 64'd12288;

  // Largest magnitudes seen, for the scaling checks
  longint peak_load = 0;
  longint peak_forward = 0;
  longint peak_cancel = 0;
  longint peak_inverse = 0;
  longint peak_output = 0;
  int overflows = 0;

  int twiddle_cos[HALF];
  int twiddle_sin[HALF];
  bit twiddles_ready = 0;

  // One frame of one polarization, in place
  class frame_data;
    int re[POINTS];
    int im[POINTS];

    function frame_data copy();
      copy = new();
      copy.re = re;
      copy.im = im;
    endfunction
  endclass

  // Weights, step and freeze of one channel
  class channel_model;
    int hv_re[POINTS];
    int hv_im[POINTS];
    int vh_re[POINTS];
    int vh_im[POINTS];
    int step;
    bit freeze;
    int next_event;

    function new();
      clear_weights();
      step = 4;
      freeze = 0;
      next_event = 0;
    endfunction

    function void clear_weights();
      for (int k = 0; k < POINTS; k++) begin
        hv_re[k] = 0;
        hv_im[k] = 0;
        vh_re[k] = 0;
        vh_im[k] = 0;
      end
    endfunction

    function channel_model copy();
      copy = new();
      copy.hv_re = hv_re;
      copy.hv_im = hv_im;
      copy.vh_re = vh_re;
      copy.vh_im = vh_im;
      copy.step = step;
      copy.freeze = freeze;
      copy.next_event = next_event;
    endfunction

    function bit same(channel_model other);
      if (step != other.step || freeze != other.freeze || next_event != other.next_event) return 0;
      for (int k = 0; k < POINTS; k++) begin
        if (hv_re[k] != other.hv_re[k] || hv_im[k] != other.hv_im[k]) return 0;
        if (vh_re[k] != other.vh_re[k] || vh_im[k] != other.vh_im[k]) return 0;
      end
      return 1;
    endfunction
  endclass

  // Time-domain frame of one channel: points 0 to 63 old, 64 to 127 new
  class block_record;
    int number;
    int channel;
    int h_re[POINTS];
    int h_im[POINTS];
    int v_re[POINTS];
    int v_im[POINTS];
    longint first_in_cycle;
    longint last_in_cycle;
  endclass

  // Output burst of one block
  class block_output;
    int h_re[HALF];
    int h_im[HALF];
    int v_re[HALF];
    int v_im[HALF];

    function bit agrees(int index, int out_h_re, int out_h_im, int out_v_re, int out_v_im);
      return h_re[index] == out_h_re && h_im[index] == out_h_im &&
             v_re[index] == out_v_re && v_im[index] == out_v_im;
    endfunction
  endclass

  // Bit-exact arithmetic of the datapath
  class reference;
    // Frames after every step of one block, when recording is on
    static bit record = 0;
    static frame_data recorded[$];

    // Rounding and limiting
    static function longint round_even(longint value, int bits);
      longint quotient;
      longint remainder;
      longint half;
      if (bits == 0) return value;
      quotient = value >>> bits;
      remainder = value - (quotient <<< bits);
      half = longint'(1) <<< (bits - 1);
      if (remainder > half || (remainder == half && quotient[0])) quotient = quotient + 1;
      return quotient;
    endfunction

    static function longint round_half_away(real value);
      if (value >= 0.0) return longint'($floor(value + 0.5));
      return -longint'($floor(-value + 0.5));
    endfunction

    static function longint magnitude(longint value);
      return (value < 0) ? -value : value;
    endfunction

    static function int word16(longint value, ref longint peak);
      if (magnitude(value) > peak) peak = magnitude(value);
      if (value > 32767 || value < -32768) overflows++;
      return int'(value[15:0] ^ 16'h8000) - 32768;
    endfunction

    static function int saturate12(longint value);
      if (value > 2047) return 2047;
      if (value < -2048) return -2048;
      return int'(value);
    endfunction

    static function int bit_reverse7(int index);
      int reversed;
      reversed = 0;
      for (int b = 0; b < 7; b++) if (index[b]) reversed[6 - b] = 1'b1;
      return reversed;
    endfunction

    static function int floor_log2(longint value);
      int position;
      position = -1;
      for (int b = 0; b < 63; b++) if (value[b]) position = b;
      return position;
    endfunction

    // Build the twiddle table once
    static function void make_twiddles();
      real angle;
      if (twiddles_ready) return;
      for (int j = 0; j < HALF; j++) begin
        angle = 2.0 * 3.14159265358979323846 * real'(j) / real'(POINTS);
        twiddle_cos[j] = int'(round_half_away(32767.0 * $cos(angle)));
        twiddle_sin[j] = int'(round_half_away(32767.0 * $sin(angle)));
      end
      twiddles_ready = 1;
    endfunction

    // Decimation-in-frequency transform with per-stage scaling
    static function void transform(frame_data frame, bit inverse);
      int span;
      int j;
      int scale;
      longint sum_re, sum_im, diff_re, diff_im;
      longint w_re, w_im, product_re, product_im;
      make_twiddles();
      for (int stage = 0; stage < 7; stage++) begin
        span = 64 >> stage;
        scale = inverse ? ((stage < 2) ? 1 : 0) : 1;
        for (int p = 0; p < POINTS; p++) begin
          if (p[6 - stage] == 1'b0) begin
            j = (p % span) << stage;
            sum_re = longint'(frame.re[p]) + longint'(frame.re[p + span]);
            sum_im = longint'(frame.im[p]) + longint'(frame.im[p + span]);
            diff_re = longint'(frame.re[p]) - longint'(frame.re[p + span]);
            diff_im = longint'(frame.im[p]) - longint'(frame.im[p + span]);
            w_re = twiddle_cos[j];
            w_im = inverse ? longint'(twiddle_sin[j]) : -longint'(twiddle_sin[j]);
            product_re = diff_re * w_re - diff_im * w_im;
            product_im = diff_re * w_im + diff_im * w_re;
            if (inverse) begin
              frame.re[p] = word16(round_even(sum_re, scale), peak_inverse);
              frame.im[p] = word16(round_even(sum_im, scale), peak_inverse);
              frame.re[p + span] = word16(round_even(product_re, 15 + scale), peak_inverse);
              frame.im[p + span] = word16(round_even(product_im, 15 + scale), peak_inverse);
            end else begin
              frame.re[p] = word16(round_even(sum_re, scale), peak_forward);
              frame.im[p] = word16(round_even(sum_im, scale), peak_forward);
              frame.re[p + span] = word16(round_even(product_re, 15 + scale), peak_forward);
              frame.im[p + span] = word16(round_even(product_im, 15 + scale), peak_forward);
            end
          end
        end
        if (record) recorded.push_back(frame.copy());
      end
    endfunction

    // One cross weight update, in place
    static function void update_weight(ref int w_re, ref int w_im, input int y_re, input int y_im,
                                          input int x_re, input int x_im, input int step);
      longint power, g_re, g_im, delta_re, delta_im, candidate_re, candidate_im;
      int exponent, shift;
      power = longint'(x_re) * x_re + longint'(x_im) * x_im;
      if (power == 0) return;
      exponent = floor_log2(power);
      g_re = longint'(y_re) * x_re + longint'(y_im) * x_im;
      g_im = longint'(y_im) * x_re - longint'(y_re) * x_im;
      shift = exponent + step - WEIGHT_FRACTION;
      if (shift < 0) shift = 0;
      if (shift > 0) begin
        delta_re = (g_re + (longint'(1) <<< (shift - 1))) >>> shift;
        delta_im = (g_im + (longint'(1) <<< (shift - 1))) >>> shift;
      end else begin
        delta_re = g_re;
        delta_im = g_im;
      end
      candidate_re = longint'(w_re) - delta_re;
      candidate_im = longint'(w_im) - delta_im;
      if (magnitude(candidate_re) > 12288 || magnitude(candidate_im) > 12288) return;
      if (candidate_re * candidate_re + candidate_im * candidate_im > DISC_LIMIT) return;
      w_re = int'(candidate_re);
      w_im = int'(candidate_im);
    endfunction

    // Process one block: weights are read, used and updated in place
    static function block_output run_block(block_record block, channel_model weights);
      frame_data forward_h, forward_v, inverse_h, inverse_v;
      int point;
      longint product_re, product_im;
      int xh_re, xh_im, xv_re, xv_im;
      int yh_re, yh_im, yv_re, yv_im;
      longint rounded;
      block_output result;

      // Load with three fraction bits
      forward_h = new();
      forward_v = new();
      for (int n = 0; n < POINTS; n++) begin
        forward_h.re[n] = block.h_re[n] * 8;
        forward_h.im[n] = block.h_im[n] * 8;
        forward_v.re[n] = block.v_re[n] * 8;
        forward_v.im[n] = block.v_im[n] * 8;
        if (magnitude(longint'(forward_h.re[n])) > peak_load) peak_load = magnitude(longint'(forward_h.re[n]));
        if (magnitude(longint'(forward_h.im[n])) > peak_load) peak_load = magnitude(longint'(forward_h.im[n]));
        if (magnitude(longint'(forward_v.re[n])) > peak_load) peak_load = magnitude(longint'(forward_v.re[n]));
        if (magnitude(longint'(forward_v.im[n])) > peak_load) peak_load = magnitude(longint'(forward_v.im[n]));
      end

      if (record) begin
        recorded.push_back(forward_h.copy());
        recorded.push_back(forward_v.copy());
      end

      // Transform both polarizations
      transform(forward_h, 0);
      transform(forward_v, 0);

      // Cancel and update, bins in natural order
      inverse_h = new();
      inverse_v = new();
      for (int k = 0; k < POINTS; k++) begin
        point = bit_reverse7(k);
        xh_re = forward_h.re[point];
        xh_im = forward_h.im[point];
        xv_re = forward_v.re[point];
        xv_im = forward_v.im[point];
        product_re = longint'(weights.hv_re[k]) * xv_re - longint'(weights.hv_im[k]) * xv_im;
        product_im = longint'(weights.hv_re[k]) * xv_im + longint'(weights.hv_im[k]) * xv_re;
        yh_re = word16(xh_re + round_even(product_re, WEIGHT_FRACTION), peak_cancel);
        yh_im = word16(xh_im + round_even(product_im, WEIGHT_FRACTION), peak_cancel);
        product_re = longint'(weights.vh_re[k]) * xh_re - longint'(weights.vh_im[k]) * xh_im;
        product_im = longint'(weights.vh_re[k]) * xh_im + longint'(weights.vh_im[k]) * xh_re;
        yv_re = word16(xv_re + round_even(product_re, WEIGHT_FRACTION), peak_cancel);
        yv_im = word16(xv_im + round_even(product_im, WEIGHT_FRACTION), peak_cancel);
        inverse_h.re[k] = yh_re;
        inverse_h.im[k] = yh_im;
        inverse_v.re[k] = yv_re;
        inverse_v.im[k] = yv_im;
        if (!weights.freeze) begin
          update_weight(weights.hv_re[k], weights.hv_im[k], yh_re, yh_im, xv_re, xv_im, weights.step);
          update_weight(weights.vh_re[k], weights.vh_im[k], yv_re, yv_im, xh_re, xh_im, weights.step);
        end
      end

      if (record) begin
        recorded.push_back(inverse_h.copy());
        recorded.push_back(inverse_v.copy());
      end

      // Transform back
      transform(inverse_h, 1);
      transform(inverse_v, 1);

      // Keep samples 64 to 127
      result = new();
      for (int n = HALF; n < POINTS; n++) begin
        point = bit_reverse7(n);
        if (magnitude(longint'(inverse_h.re[point])) > peak_output) peak_output = magnitude(longint'(inverse_h.re[point]));
        if (magnitude(longint'(inverse_h.im[point])) > peak_output) peak_output = magnitude(longint'(inverse_h.im[point]));
        if (magnitude(longint'(inverse_v.re[point])) > peak_output) peak_output = magnitude(longint'(inverse_v.re[point]));
        if (magnitude(longint'(inverse_v.im[point])) > peak_output) peak_output = magnitude(longint'(inverse_v.im[point]));
        result.h_re[n - HALF] = saturate12(round_even(inverse_h.re[point], 1));
        result.h_im[n - HALF] = saturate12(round_even(inverse_h.im[point], 1));
        result.v_re[n - HALF] = saturate12(round_even(inverse_v.re[point], 1));
        result.v_im[n - HALF] = saturate12(round_even(inverse_v.im[point], 1));
      end
      return result;
    endfunction

    // Spectrum of a block as the weight unit sees it, for choosing test weights
    static function void block_spectrum(block_record block, frame_data spectrum_h, frame_data spectrum_v);
      frame_data forward_h, forward_v;
      forward_h = new();
      forward_v = new();
      for (int n = 0; n < POINTS; n++) begin
        forward_h.re[n] = block.h_re[n] * 8;
        forward_h.im[n] = block.h_im[n] * 8;
        forward_v.re[n] = block.v_re[n] * 8;
        forward_v.im[n] = block.v_im[n] * 8;
      end
      transform(forward_h, 0);
      transform(forward_v, 0);
      for (int k = 0; k < POINTS; k++) begin
        spectrum_h.re[k] = forward_h.re[bit_reverse7(k)];
        spectrum_h.im[k] = forward_h.im[bit_reverse7(k)];
        spectrum_v.re[k] = forward_v.re[bit_reverse7(k)];
        spectrum_v.im[k] = forward_v.im[bit_reverse7(k)];
      end
    endfunction
  endclass

endpackage
