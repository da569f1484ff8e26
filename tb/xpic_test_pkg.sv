// Bench runs
package xpic_test_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import xpic_ref_pkg::*;
  import xpic_regmap_pkg::*;
  import xpic_bench_pkg::*;

  class test_runs;
    virtual xpic_stream_if port;
    ahb_master bus;
    tap_master jtag;
    scoreboard score;
    stream_port stream;
    longint watchdog_cycles = 400000;
    longint test_start_cycle = 0;
    bit producer_on = 0;
    channel_source producer_sources[8];

    function new(virtual xpic_stream_if port, virtual xpic_ahb_if ahb, virtual xpic_tap_if tap);
      this.port = port;
      bus = new(ahb);
      jtag = new(tap);
      score = new();
      stream = new(port, score);
    endfunction

    // Common steps

    task wait_core(int cycles);
      repeat (cycles) @(posedge port.core_clk);
    endtask

    task wait_fabric(int cycles);
      repeat (cycles) @(posedge port.fabric_clk);
    endtask

    // Wait for the input to accept bursts again
    task wait_ready(string name, int limit = 3000);
      int waited;
      waited = 0;
      while (port.in_ready !== 1'b1 && waited < limit) begin
        @(posedge port.core_clk);
        waited++;
      end
      if (port.in_ready !== 1'b1) fail($sformatf("%s: in_ready still low after %0d cycles", name, limit));
    endtask

    task assert_core_reset();
      xpic_macro_pkg::checks = 0;
      #0.731;
      port.core_rst_n = 1'b0;
    endtask

    task release_core_reset();
      #1.337;
      port.core_rst_n = 1'b1;
    endtask

    // Assert every reset, release them, and wait for the clear
    task start_up();
      longint released;
      note("start: resets asserted");
      port.core_rst_n = 1'b0;
      bus.bus.reset_n = 1'b0;
      jtag.port.trst_n = 1'b0;
      wait_core(24);
      #0.4;
      jtag.port.trst_n = 1'b1;
      @(posedge port.fabric_clk);
      bus.bus.reset_n <= 1'b1;
      release_core_reset();
      released = core_cycle;
      wait_ready("start");
      note($sformatf("start: in_ready rose %0d cycles after the core reset", stream.in_ready_rise_cycle - released));
      bus.expect_read(REG_STATUS, 32'h3, 32'h1, "start: STATUS after the clear");
      jtag.logic_reset();
    endtask

    // Wait until every queued burst has been sent and checked
    task wait_drain(string name, int limit = 40000);
      int waited;
      waited = 0;
      while (!(stream.input_idle() && score.pending.size() == 0 && !score.out_active) && waited < limit) begin
        @(posedge port.core_clk);
        waited++;
      end
      if (waited >= limit)
        fail($sformatf("%s: not drained after %0d cycles (%0d queued samples, %0d blocks pending)",
                       name, limit, stream.input_queue.size(), score.pending.size()));
    endtask

    // Wait until no frame is in flight and the input is held
    task wait_quiet(string name, int limit = 20000);
      int waited;
      waited = 0;
      while ((port.in_valid || score.pending.size() != 0 || score.out_active || score.in_burst) && waited < limit) begin
        @(posedge port.core_clk);
        waited++;
      end
      if (waited >= limit) fail($sformatf("%s: frames still in flight after %0d cycles", name, limit));
    endtask

    // Bus writes that the reference must follow

    task write_config(int channel, int step, bit freeze, string name);
      ahb_transfer item;
      config_event change;
      item = make_transfer(1, REG_CHAN_CFG + 16'(4 * channel), {23'h0, freeze, 4'h0, 4'(step)});
      bus.single(item);
      if (item.error) begin
        fail($sformatf("%s: CHAN_CFG[%0d] write got ERROR", name, channel));
        return;
      end
      change = new();
      change.start_cycle = item.start_cycle;
      change.end_cycle = item.end_cycle;
      change.is_weight = 0;
      change.step = step;
      change.freeze = freeze;
      score.add_event(channel, change);
    endtask

    task write_weight(int channel, int bin, bit vh, int re, int im, bit expect_error, string name,
                                output longint duration);
      ahb_transfer item;
      config_event change;
      item = make_transfer(1, weight_address(channel, bin, vh), weight_word(re, im));
      bus.single(item);
      duration = item.end_cycle - item.start_cycle;
      if (item.error != expect_error) begin
        fail($sformatf("%s: weight %s of channel %0d bin %0d = (%0d, %0d) got %s", name, vh ? "w_VH" : "w_HV",
                       channel, bin, re, im, item.error ? "ERROR" : "OKAY"));
      end
      if (item.error) return;
      change = new();
      change.start_cycle = item.start_cycle;
      change.end_cycle = item.end_cycle;
      change.is_weight = 1;
      change.bin = bin;
      change.vh = vh;
      change.value_re = re;
      change.value_im = im;
      score.add_event(channel, change);
    endtask

    task read_weight(int channel, int bin, bit vh, output int re, output int im, output bit error);
      bit [31:0] data;
      bus.read(weight_address(channel, bin, vh), data, error);
      re = signed16(data[31:16]);
      im = signed16(data[15:0]);
    endtask

    // Compare a quiet channel's weight with the reference
    task check_weight(int channel, int bin, bit vh, string name);
      int re, im, expected_re, expected_im, waited;
      bit error;
      waited = 0;
      while (!score.quiet(channel) && waited < 8000) begin
        @(posedge port.core_clk);
        waited++;
      end
      if (!score.quiet(channel)) fail($sformatf("%s: channel %0d never went quiet", name, channel));
      read_weight(channel, bin, vh, re, im, error);
      if (error) fail($sformatf("%s: weight read of channel %0d bin %0d got ERROR", name, channel, bin));
      else if (score.known_weight(channel, bin, vh, expected_re, expected_im) && (re != expected_re || im != expected_im))
        fail($sformatf("%s: %s of channel %0d bin %0d is (%0d, %0d), expected (%0d, %0d)", name, vh ? "w_VH" : "w_HV",
                       channel, bin, re, im, expected_re, expected_im));
    endtask

    // Error flags that the bursts so far must have set
    task check_errors(string name);
      bit [31:0] expected;
      expected = {30'h0, score.expect_long, score.expect_short};
      bus.expect_read(REG_ERRORS, 32'h3, expected, {name, ": ERRORS"});
      bus.expect_write(REG_ERRORS, 32'h3, 0, {name, ": ERRORS clear"});
      score.expect_short = 0;
      score.expect_long = 0;
      bus.expect_read(REG_ERRORS, 32'h3, 32'h0, {name, ": ERRORS after clear"});
    endtask

    // Cross-polar power left in one polarization of an output burst
    function real cross_power(block_output out, burst_sources kept, bit vertical);
      real aa, bb, ab_re, ab_im, ya_re, ya_im, yb_re, yb_im, det, beta_re, beta_im, num_re, num_im;
      real y_re, y_im, a_re, a_im, b_re, b_im;
      aa = 0.0;
      bb = 0.0;
      ab_re = 0.0;
      ab_im = 0.0;
      ya_re = 0.0;
      ya_im = 0.0;
      yb_re = 0.0;
      yb_im = 0.0;
      for (int n = 0; n < 64; n++) begin
        y_re = vertical ? out.v_re[n] : out.h_re[n];
        y_im = vertical ? out.v_im[n] : out.h_im[n];
        a_re = vertical ? kept.v_re[n] : kept.h_re[n];
        a_im = vertical ? kept.v_im[n] : kept.h_im[n];
        b_re = vertical ? kept.h_re[n] : kept.v_re[n];
        b_im = vertical ? kept.h_im[n] : kept.v_im[n];
        aa += a_re * a_re + a_im * a_im;
        bb += b_re * b_re + b_im * b_im;
        ab_re += a_re * b_re + a_im * b_im;
        ab_im += a_im * b_re - a_re * b_im;
        ya_re += y_re * a_re + y_im * a_im;
        ya_im += y_im * a_re - y_re * a_im;
        yb_re += y_re * b_re + y_im * b_im;
        yb_im += y_im * b_re - y_re * b_im;
      end
      if (bb == 0.0) return 0.0;
      det = aa * bb - (ab_re * ab_re + ab_im * ab_im);
      if (aa == 0.0 || det <= 0.0) begin
        beta_re = yb_re / bb;
        beta_im = yb_im / bb;
      end else begin
        num_re = aa * yb_re - (ab_re * ya_re - ab_im * ya_im);
        num_im = aa * yb_im - (ab_re * ya_im + ab_im * ya_re);
        beta_re = num_re / det;
        beta_im = num_im / det;
      end
      return (beta_re * beta_re + beta_im * beta_im) * bb / 64.0;
    endfunction

    function real decibels(real ratio);
      if (ratio <= 1.0e-12) return 120.0;
      return 10.0 * $log10(ratio);
    endfunction

    // MBIST status over the bus and through the TAP

    typedef struct {
      bit busy;
      bit waiting;
      bit done;
      bit ignored;
      bit [13:0] fail;
      bit error;
      longint start_cycle;
      longint end_cycle;
    } mbist_state_t;

    task mbist_read(output mbist_state_t state);
      ahb_transfer item;
      item = make_transfer(0, REG_MBIST_STATUS);
      bus.single(item);
      state.busy = item.read_data[0];
      state.waiting = item.read_data[1];
      state.done = item.read_data[2];
      state.ignored = item.read_data[3];
      state.fail = item.read_data[29:16];
      state.error = item.error;
      state.start_cycle = item.start_cycle;
      state.end_cycle = item.end_cycle;
      if (item.error) fail("mbist: MBIST_STATUS read got ERROR");
    endtask

    task tap_mbist_status(output bit [143:0] status);
      bit [255:0] data;
      jtag.instruction(4'b1010, "MBIST_STATUS");
      jtag.shift_dr('0, 144, data);
      status = data[143:0];
    endtask

    task tap_mbist_start(bit value);
      bit [255:0] data;
      jtag.instruction(4'b1001, "MBIST_CTRL");
      jtag.shift_dr({255'h0, value}, 1, data);
    endtask

    // Follow a run from its request to its end, checking what the ports show meanwhile
    task mbist_follow(string name, bit release_output, output longint run_cycles, output mbist_state_t final_state);
      mbist_state_t state;
      bit seen_busy;
      longint high_after_first, high_before_last, high_before, bursts_allowed, request_cycle, quiet_from;
      int polls;
      seen_busy = 0;
      high_after_first = 0;
      high_before_last = 0;
      bursts_allowed = 0;
      request_cycle = core_cycle;
      polls = 0;
      run_cycles = 0;
      final_state = '{default: 0};
      forever begin
        high_before = stream.in_ready_high_cycles;
        mbist_read(state);
        polls++;
        if (state.busy) begin
          if (!seen_busy) begin
            seen_busy = 1;
            stream.mbist_clear_armed = 1;
            high_after_first = stream.in_ready_high_cycles;
            high_before_last = high_after_first;
            bursts_allowed = score.output_bursts + ((port.out_valid === 1'b1 && !score.out_active) ? 1 : 0);
            if (stream.out_ready_mode == 1 && port.out_valid === 1'b1 && !state.waiting)
              fail($sformatf("%s: MBIST_STATUS.waiting is 0 while an output burst waits for out_ready", name));
          end else begin
            high_before_last = high_before;
          end
          if (state.done) fail($sformatf("%s: MBIST_STATUS.done set during the run", name));
          if (state.waiting && release_output && stream.out_ready_mode == 1) begin
            note($sformatf("%s: waiting for out_ready, releasing it", name));
            stream.out_ready_mode = 0;
          end
        end else if (seen_busy) begin
          final_state = state;
          break;
        end
        if (polls > 3000 || (!seen_busy && polls > 200)) begin
          fail($sformatf("%s: %s", name, seen_busy ? "run did not end" : "MBIST_STATUS.busy never rose"));
          final_state = state;
          return;
        end
        wait_fabric(20);
      end

      // Ports during the run
      if (high_before_last != high_after_first)
        fail($sformatf("%s: in_ready was high for %0d cycles while the run was busy", name, high_before_last - high_after_first));
      if (score.output_bursts > bursts_allowed)
        fail($sformatf("%s: %0d output bursts began after the start was accepted", name, score.output_bursts - bursts_allowed));
      wait_ready(name, 4000);
      quiet_from = (score.last_output_cycle > request_cycle) ? score.last_output_cycle : request_cycle;
      run_cycles = stream.in_ready_rise_cycle - quiet_from;
      if (!final_state.done) fail($sformatf("%s: MBIST_STATUS.done not set after the run", name));
      if (final_state.waiting) fail($sformatf("%s: MBIST_STATUS.waiting still set after the run", name));
      if (run_cycles >= 40000) fail($sformatf("%s: run took %0d cycles, limit 40000", name, run_cycles));
      note($sformatf("%s: run ended, %0d cycles from the request or the last output sample to in_ready", name, run_cycles));
    endtask

    // Check the results of a finished run against the expected fail flags, addresses and ports
    task mbist_check_results(string name, bit [13:0] fails, int addresses[14], bit [13:0] ports = '0);
      mbist_state_t state;
      bit [143:0] status;
      bit [31:0] expected;
      mbist_read(state);
      if (state.fail != fails) fail($sformatf("%s: MBIST_STATUS.fail is %b, expected %b", name, state.fail, fails));
      for (int m = 0; m < 14; m++) begin
        expected = fails[m] ? {1'b1, 22'h0, ports[m], 8'(addresses[m])} : 32'h0;
        bus.expect_read(REG_MBIST_FAIL + 16'(4 * m), 32'h8000_01FF, expected, $sformatf("%s: MBIST_FAIL[%0d]", name, m));
      end
      tap_mbist_status(status);
      if (status[0] != state.busy || status[1] != state.waiting || status[2] != state.done || status[3] != state.ignored)
        fail($sformatf("%s: TAP MBIST_STATUS flags %b differ from the bus %b%b%b%b", name, status[3:0],
                       state.ignored, state.done, state.waiting, state.busy));
      if (status[17:4] != fails) fail($sformatf("%s: TAP MBIST_STATUS fail %b, expected %b", name, status[17:4], fails));
      for (int m = 0; m < 14; m++) begin
        if (fails[m] && (status[18 + 9 * m +: 8] != 8'(addresses[m]) || status[26 + 9 * m] != ports[m]))
          fail($sformatf("%s: TAP MBIST_STATUS macro %0d address %0d port %0d, expected %0d port %0d", name, m,
                         status[18 + 9 * m +: 8], status[26 + 9 * m], addresses[m], ports[m]));
      end
    endtask

    // Keep bursts queued on every channel until told to stop

    task producer(int depth, int gap_percent);
      int channel;
      channel = 0;
      while (producer_on) begin
        if (stream.input_queue.size() < depth * 64 && !stream.input_hold) begin
          stream.queue_burst(channel, producer_sources[channel], 64, gap_percent);
          channel = (channel + 1) % 8;
        end
        @(posedge port.core_clk);
      end
    endtask

    // Keep one burst at a time queued, with random gaps between them
    task spaced_producer(int shortest, int longest);
      int channel;
      channel = 0;
      while (producer_on) begin
        if (stream.input_queue.size() == 0 && !stream.input_hold) begin
          stream.queue_burst(channel, producer_sources[channel], 64, 0);
          stream.queue_gap($urandom_range(shortest, longest));
          channel = (channel + 1) % 8;
        end
        @(posedge port.core_clk);
      end
    endtask

    function void make_sources(int noise, int tones, real coupling);
      real angle;
      for (int c = 0; c < 8; c++) begin
        producer_sources[c] = new();
        producer_sources[c].noise_h = noise;
        producer_sources[c].noise_v = noise;
        producer_sources[c].tone_amplitude_h = tones;
        producer_sources[c].tone_amplitude_v = tones;
        producer_sources[c].add_tones(0, 2, 6 + 10 * c, 36);
        producer_sources[c].add_tones(1, 2, 26 + 10 * c, 44);
        angle = real'($urandom_range(628)) / 100.0;
        producer_sources[c].coupling_hv_re = coupling * $cos(angle);
        producer_sources[c].coupling_hv_im = coupling * $sin(angle);
        angle = real'($urandom_range(628)) / 100.0;
        producer_sources[c].coupling_vh_re = coupling * $cos(angle);
        producer_sources[c].coupling_vh_im = coupling * $sin(angle);
      end
    endfunction

    // Runs

    // Sustained workload: throughput, latency and cancellation
    task test_workload();
      channel_source source[8];
      burst_sources kept[$];
      burst_sources burst;
      real angle, first_h[8], first_v[8], last_h[8], last_v[8], drop_h, drop_v;
      int blocks_per_channel, count, first_index[8], last_index[8], block_cycles;
      watchdog_cycles = 150000;
      start_up();
      for (int c = 0; c < 8; c++) write_config(c, 1, 0, "workload");

      // Tones on even bins, disjoint between H and V, with coupling both ways
      for (int c = 0; c < 8; c++) begin
        source[c] = new();
        source[c].tone_amplitude_h = 320.0;
        source[c].tone_amplitude_v = 320.0;
        source[c].noise_h = 16.0;
        source[c].noise_v = 16.0;
        source[c].add_tones(0, 3, 2 + 8 * c, 40);
        source[c].add_tones(1, 3, 22 + 8 * c, 42);
        angle = 0.7 * c;
        source[c].coupling_hv_re = 0.25 * $cos(angle);
        source[c].coupling_hv_im = 0.25 * $sin(angle);
        source[c].coupling_vh_re = 0.2 * $cos(2.1 - angle);
        source[c].coupling_vh_im = 0.2 * $sin(2.1 - angle);
      end

      // Bursts back to back on all channels
      blocks_per_channel = 10;
      score.keep_outputs = 1;
      stream.out_ready_mode = 0;
      for (int b = 0; b < blocks_per_channel; b++) begin
        for (int c = 0; c < 8; c++) begin
          burst = new();
          stream.queue_burst(c, source[c], 64, 0, burst);
          kept.push_back(burst);
        end
      end
      note($sformatf("workload: %0d bursts queued back to back", kept.size()));
      for (int b = 1; b <= 4; b++) begin
        while (score.blocks_checked < b * kept.size() / 4 && core_cycle < watchdog_cycles - 1000) @(posedge port.core_clk);
        note($sformatf("workload: %0d of %0d blocks checked", score.blocks_checked, kept.size()));
      end
      wait_drain("workload");

      // Throughput and latency
      count = score.first_output_cycles.size();
      if (count < 10) begin
        fail($sformatf("workload: only %0d output bursts", count));
        return;
      end
      block_cycles = int'((score.first_output_cycles[count - 1] - score.first_output_cycles[4]) / (count - 5));
      note($sformatf("workload: %0d blocks, %0d cycles per block after the first four, latency at most %0d cycles",
                     count, block_cycles, score.max_latency));
      if (block_cycles > 1024) fail($sformatf("workload: %0d cycles per block, limit 1024", block_cycles));
      if (score.max_latency > 4096) fail($sformatf("workload: latency %0d cycles, limit 4096", score.max_latency));

      // Cross-polar power of each channel's first and last block
      for (int c = 0; c < 8; c++) begin
        first_index[c] = -1;
        last_index[c] = -1;
      end
      foreach (score.received[i]) begin
        int number, c;
        number = score.received_number[i];
        c = score.received_channel[i];
        if (number >= kept.size()) continue;
        if (first_index[c] < 0) first_index[c] = i;
        last_index[c] = i;
      end
      for (int c = 0; c < 8; c++) begin
        if (first_index[c] < 0) continue;
        first_h[c] = cross_power(score.received[first_index[c]], kept[score.received_number[first_index[c]]], 0);
        first_v[c] = cross_power(score.received[first_index[c]], kept[score.received_number[first_index[c]]], 1);
        last_h[c] = cross_power(score.received[last_index[c]], kept[score.received_number[last_index[c]]], 0);
        last_v[c] = cross_power(score.received[last_index[c]], kept[score.received_number[last_index[c]]], 1);
        drop_h = decibels(first_h[c] / ((last_h[c] > 0.0) ? last_h[c] : 1.0e-9));
        drop_v = decibels(first_v[c] / ((last_v[c] > 0.0) ? last_v[c] : 1.0e-9));
        note($sformatf("workload: channel %0d cross-polar power falls by %.1f dB in H and %.1f dB in V", c, drop_h, drop_v));
        if (drop_h < 20.0 || drop_v < 20.0)
          fail($sformatf("workload: channel %0d cancels only %.1f dB in H and %.1f dB in V, at least 20 dB needed", c, drop_h, drop_v));
      end
      check_errors("workload");
      $display("FIGURE block_cycles %0d", block_cycles);
      $display("FIGURE latency_cycles %0d", score.max_latency);
    endtask

    // Random slot positions, input gaps and random out_ready
    task test_traffic();
      longint slot_start;
      int offset, bursts;
      watchdog_cycles = 120000;
      start_up();
      make_sources(500, 250, 0.3);
      for (int c = 0; c < 8; c++) write_config(c, $urandom_range(1, 6), 0, "traffic");
      stream.out_ready_mode = 2;
      stream.out_ready_percent = 80;
      bursts = 56;
      slot_start = core_cycle;
      for (int s = 0; s < bursts; s++) begin
        offset = $urandom_range(0, 880);
        while (core_cycle < slot_start + longint'(s) * 1024 + offset) @(posedge port.core_clk);
        stream.queue_burst(s % 8, producer_sources[s % 8], 64, 12);
        if (s % 8 == 7) begin
          stream.out_ready_percent = $urandom_range(40, 100);
          note($sformatf("traffic: %0d bursts sent, %0d blocks checked, out_ready now %0d%%", s + 1, score.blocks_checked, stream.out_ready_percent));
        end
        if (s == 30) begin
          note("traffic: out_ready held low for 2500 cycles");
          stream.out_ready_mode = 1;
          wait_core(2500);
          stream.out_ready_mode = 2;
        end
      end
      wait_drain("traffic");
      note($sformatf("traffic: %0d blocks checked, latency at most %0d cycles", score.blocks_checked, score.max_latency));
      check_errors("traffic");
    endtask

    // Release out_ready at every cycle of a load
    task test_release();
      int in_load, started, bursts;
      longint waited;
      watchdog_cycles = 150000;
      start_up();
      make_sources(700, 0, 0.2);
      for (int c = 0; c < 8; c++) write_config(c, 3, 0, "release");
      producer_on = 1;
      in_load = 0;
      fork
        spaced_producer(850, 1350);
      join_none
      wait_core(3000);
      for (int k = 0; k < 64; k++) begin
        // Stall an output burst that has begun
        bursts = score.output_bursts;
        while (score.output_bursts == bursts) @(posedge port.core_clk);
        wait_core($urandom_range(0, 40));
        stream.out_ready_mode = 1;

        // Release out_ready at cycle k of the next load
        started = stream.loads_started;
        waited = 0;
        while (stream.loads_started == started && waited < 3000) begin
          @(posedge port.core_clk);
          waited++;
        end
        if (stream.loads_started != started) begin
          wait_core(k);
          if (score.in_burst || core_cycle - score.last_completion <= 1) in_load++;
        end
        stream.out_ready_mode = 0;
        if (k % 16 == 15) note($sformatf("release: %0d releases, %0d within a load, %0d blocks checked", k + 1, in_load, score.blocks_checked));
      end
      producer_on = 0;
      wait_drain("release");
      if (in_load < 48) fail($sformatf("release: only %0d of 64 releases fell within a load", in_load));
      check_errors("release");
    endtask

    // Each reset alone in mid-traffic
    task test_resets();
      ahb_transfer item, cut;
      ahb_transfer list[$];
      bit [31:0] data;
      bit error;
      int re, im;
      bit [255:0] tdo;
      watchdog_cycles = 150000;
      start_up();
      make_sources(500, 300, 0.25);
      for (int c = 0; c < 8; c++) write_config(c, 3, 0, "resets");
      stream.out_ready_mode = 2;
      stream.out_ready_percent = 90;
      producer_on = 1;
      fork
        producer(2, 5);
      join_none
      wait_core(9000);

      // Core reset with an access pending and accesses during the reset
      note("resets: core reset in mid-traffic");
      fork
        begin
          item = make_transfer(1, REG_CHAN_CFG + 16'd12, 32'h0000_0107);
          bus.single(item);
        end
        begin
          // Assert it in the low phase of core_clk, once the macro enables of the next edge are launched
          wait_fabric(2);
          @(negedge port.core_clk);
          assert_core_reset();
        end
      join
      note($sformatf("resets: access pending at the reset ended with %s", item.error ? "ERROR" : "OKAY"));
      producer_on = 0;
      wait_core(1);
      stream.flush_input = 1;
      wait_core(4);
      bus.read(REG_CHAN_CFG, data, error);
      if (!error) fail("resets: CHAN_CFG read during core reset got OKAY");
      bus.write(REG_MBIST_CTRL, 32'h1, error);
      if (!error) fail("resets: MBIST_CTRL write during core reset got OKAY");
      read_weight(5, 17, 0, re, im, error);
      if (!error) fail("resets: weight read during core reset got OKAY");
      wait_core(30);

      // Access in the first cycle after release
      @(posedge port.fabric_clk);
      release_core_reset();
      item = make_transfer(0, REG_STATUS);
      list = '{item};
      bus.run_now(list);
      if (!item.error && item.read_data[0]) fail("resets: STATUS.ready set during the clear after core reset");
      note($sformatf("resets: STATUS read in the first cycle after core reset got %s", item.error ? "ERROR" : "OKAY"));
      read_weight(6, 3, 1, re, im, error);
      if (!error && (re != 0 || im != 0)) fail($sformatf("resets: weight read after core reset gave (%0d, %0d)", re, im));
      note($sformatf("resets: weight read during the clear got %s after %0d cycles of in_ready low", error ? "ERROR" : "OKAY", stream.release_cycles));
      wait_ready("resets");
      bus.expect_read(REG_CHAN_CFG + 16'd12, 32'h10F, REG_CHAN_CFG_RESET, "resets: CHAN_CFG[3] after core reset, pending write not replayed");
      bus.expect_read(REG_CHAN_CFG, 32'h10F, REG_CHAN_CFG_RESET, "resets: CHAN_CFG[0] reset value");
      bus.expect_read(REG_MBIST_STATUS, 32'h3FFF_000F, 32'h0, "resets: no MBIST run from the write during reset");
      bus.expect_read(REG_ERRORS, 32'h3, 32'h0, "resets: ERRORS after core reset");
      score.expect_short = 0;
      score.expect_long = 0;
      for (int c = 0; c < 8; c++) begin
        check_weight(c, (c * 37) % 128, c % 2, "resets: weight after core reset");
        write_config(c, 2, 0, "resets");
      end

      // Traffic again: first blocks see zero samples and zero weights
      producer_on = 1;
      fork
        producer(2, 5);
      join_none
      wait_core(12000);
      note($sformatf("resets: %0d blocks checked after the core reset", score.blocks_checked));

      // Fabric reset with a write in flight, then an access in the first cycle after release
      note("resets: fabric reset in mid-traffic");
      fork
        begin
          cut = make_transfer(1, REG_CHAN_CFG + 16'd8, 32'h0000_0005);
          bus.single(cut);
        end
        begin
          wait_fabric(2);
          bus.bus.reset_n <= 1'b0;
        end
      join
      wait_fabric(4);
      @(posedge port.fabric_clk);
      bus.bus.reset_n <= 1'b1;
      item = make_transfer(0, REG_ID);
      list = '{item};
      bus.run_now(list);
      if (item.error || item.read_data != REG_ID_RESET)
        fail($sformatf("resets: ID read in the first cycle after fabric reset gave 0x%08h %s", item.read_data, item.error ? "ERROR" : "OKAY"));
      bus.read(REG_CHAN_CFG + 16'd8, data, error);
      if (error || (data[3:0] != 4'd2 && data[3:0] != 4'd5) || data[8])
        fail($sformatf("resets: CHAN_CFG[2] after the interrupted write is 0x%08h", data));
      else begin
        config_event change;
        change = new();
        change.start_cycle = cut.start_cycle;
        change.end_cycle = core_cycle;
        change.is_weight = 0;
        change.step = data[3:0];
        change.freeze = 0;
        score.add_event(2, change);
      end
      wait_core(8000);
      note($sformatf("resets: %0d blocks checked after the fabric reset", score.blocks_checked));

      // TAP reset while shifting, then accesses in the first cycle after release
      note("resets: TAP reset in mid-traffic");
      jtag.instruction(4'b1010, "MBIST_STATUS");
      fork
        jtag.shift_dr('0, 144, tdo);
        begin
          repeat (40) @(posedge port.tap_tck);
          #5.5;
          jtag.port.trst_n = 1'b0;
        end
      join
      repeat (2) @(posedge port.tap_tck);
      @(negedge port.tap_tck);
      #7.0;
      jtag.port.trst_n = 1'b1;
      fork
        begin
          jtag.move(1'b0);
          jtag.shift_dr('0, 32, tdo);
          if (tdo[31:0] != IDCODE) fail($sformatf("resets: IDCODE after TAP reset is 0x%08h", tdo[31:0]));
        end
        begin
          bus.expect_read(REG_ID, 32'hFFFF_FFFF, REG_ID_RESET, "resets: ID read right after TAP reset");
        end
      join
      wait_core(8000);
      producer_on = 0;
      wait_drain("resets");
      note($sformatf("resets: %0d blocks checked", score.blocks_checked));

      // Fabric reset at every phase of a weight write, with the datapath idle.
      // The write must land whole or not at all, and no other weight may change.
      note("resets: fabric reset across a weight write");
      begin
        bit [31:0] old_words[4];
        bit [31:0] new_words[4];
        bit [31:0] value;
        bit [15:0] target[4];
        int landed;
        target[0] = weight_address(6, 37, 0);
        target[1] = weight_address(6, 37, 1);
        target[2] = weight_address(6, 38, 0);
        target[3] = weight_address(7, 37, 0);
        landed = 0;
        for (int phase = 1; phase <= 16; phase++) begin
          for (int index = 0; index < 4; index++) begin
            bus.read(target[index], old_words[index], error);
            if (error) fail($sformatf("resets: weight read at 0x%04h before phase %0d gave ERROR", target[index], phase));
          end
          value = (phase % 2) ? weight_word(4096, -4096) : weight_word(-2048, 3072);
          if (value == old_words[0]) value = weight_word(1024, 1024);
          fork
            begin
              cut = make_transfer(1, target[0], value);
              bus.single(cut);
            end
            begin
              wait_fabric(phase);
              bus.bus.reset_n <= 1'b0;
            end
          join
          wait_fabric(3);
          @(posedge port.fabric_clk);
          bus.bus.reset_n <= 1'b1;
          for (int index = 0; index < 4; index++) begin
            bus.read(target[index], new_words[index], error);
            if (error) fail($sformatf("resets: weight read at 0x%04h after phase %0d gave ERROR", target[index], phase));
          end
          if (new_words[0] == value) landed++;
          else if (new_words[0] != old_words[0])
            fail($sformatf("resets: fabric reset at phase %0d left weight 0x%08h, neither 0x%08h nor 0x%08h", phase, new_words[0], old_words[0], value));
          for (int index = 1; index < 4; index++)
            if (new_words[index] != old_words[index])
              fail($sformatf("resets: fabric reset at phase %0d changed weight 0x%04h from 0x%08h to 0x%08h", phase, target[index], old_words[index], new_words[index]));
        end
        note($sformatf("resets: %0d of 16 cut weight writes landed whole, the rest were not performed", landed));
      end
      check_errors("resets");
    endtask

    // Short, long, stray, interrupted and repeated bursts
    task test_bursts();
      channel_source source[8];
      watchdog_cycles = 120000;
      start_up();
      for (int c = 0; c < 8; c++) begin
        source[c] = new();
        source[c].noise_h = 900.0;
        source[c].noise_v = 900.0;
        source[c].coupling_hv_re = 0.2;
        source[c].coupling_vh_im = -0.15;
      end

      note("bursts: normal and interrupted");
      stream.queue_burst(0, source[0]);
      stream.queue_burst(1, source[1], 64, 30);
      wait_drain("bursts");
      check_errors("bursts: normal");

      note("bursts: short bursts");
      stream.queue_burst(2, source[2], 20);
      stream.queue_burst(2, source[2]);
      stream.queue_burst(3, source[3], 1);
      stream.queue_burst(4, source[4]);
      stream.queue_burst(3, source[3], 63, 10);
      stream.queue_burst(3, source[3]);
      wait_drain("bursts");
      if (score.short_bursts != 3) fail($sformatf("bursts: %0d short bursts seen, 3 sent", score.short_bursts));
      bus.expect_read(REG_IRQ_STATUS, 32'h1, 32'h1, "bursts: IRQ_STATUS after short bursts");
      check_errors("bursts: short");
      bus.expect_write(REG_IRQ_STATUS, 32'h3, 0, "bursts: IRQ_STATUS clear");

      note("bursts: long burst and stray samples");
      stream.queue_burst(5, source[5], 70);
      stream.queue_burst(6, source[6], 3, 0, null, 0);
      stream.queue_burst(6, source[6]);
      wait_drain("bursts");
      check_errors("bursts: long");

      note("bursts: same channel repeatedly");
      for (int r = 0; r < 4; r++) stream.queue_burst(7, source[7], 64, 5);
      stream.queue_burst(0, source[0]);
      stream.queue_burst(0, source[0]);
      wait_drain("bursts");
      check_errors("bursts: repeated");

      note("bursts: short burst followed by a stray sample");
      stream.queue_burst(1, source[1], 30);
      stream.queue_burst(2, source[2]);
      stream.queue_burst(1, source[1], 2, 0, null, 0);
      stream.queue_burst(1, source[1]);
      wait_drain("bursts");
      check_errors("bursts: mixed");

      bus.expect_read(REG_STATUS, 32'h3, 32'h1, "bursts: STATUS");
      note($sformatf("bursts: %0d blocks checked", score.blocks_checked));
    endtask

    // Registers, bus errors, interrupt and the weight window
    task test_registers();
      ahb_transfer list[$];
      ahb_transfer item;
      bit [15:0] unmapped[$];
      bit [31:0] data;
      bit error;
      int re, im;
      longint duration;
      channel_source source;
      watchdog_cycles = 100000;
      start_up();

      note("registers: reset values");
      bus.expect_read(REG_ID, 32'hFFFF_FFFF, REG_ID_RESET, "registers: ID");
      bus.expect_read(REG_STATUS, 32'h3, 32'h1, "registers: STATUS");
      bus.expect_read(REG_ERRORS, 32'h3, 32'h0, "registers: ERRORS");
      bus.expect_read(REG_IRQ_ENABLE, 32'h3, 32'h0, "registers: IRQ_ENABLE");
      bus.expect_read(REG_IRQ_STATUS, 32'h3, 32'h0, "registers: IRQ_STATUS");
      for (int c = 0; c < 8; c++) bus.expect_read(REG_CHAN_CFG + 16'(4 * c), 32'h10F, REG_CHAN_CFG_RESET, $sformatf("registers: CHAN_CFG[%0d]", c));
      bus.expect_read(REG_MBIST_STATUS, 32'h3FFF_000F, 32'h0, "registers: MBIST_STATUS");
      for (int m = 0; m < 14; m++) bus.expect_read(REG_MBIST_FAIL + 16'(4 * m), 32'h8000_01FF, 32'h0, $sformatf("registers: MBIST_FAIL[%0d]", m));
      for (int i = 0; i < 12; i++) begin
        int c, k;
        c = $urandom_range(7);
        k = $urandom_range(127);
        read_weight(c, k, i % 2, re, im, error);
        if (error || re != 0 || im != 0) fail($sformatf("registers: weight of channel %0d bin %0d after reset is (%0d, %0d)", c, k, re, im));
      end
      if (bus.bus.irq !== 1'b0) fail("registers: ahb_irq not low after reset");

      note("registers: read-write and read-only fields");
      bus.expect_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 0, "registers: IRQ_ENABLE");
      bus.expect_read(REG_IRQ_ENABLE, 32'h3, 32'h3, "registers: IRQ_ENABLE");
      bus.expect_write(REG_IRQ_ENABLE, 32'h0, 0, "registers: IRQ_ENABLE");
      for (int c = 0; c < 8; c++) write_config(c, (c * 5 + 3) % 16, c % 2, "registers");
      for (int c = 0; c < 8; c++)
        bus.expect_read(REG_CHAN_CFG + 16'(4 * c), 32'h10F, {23'h0, 1'(c % 2), 4'h0, 4'((c * 5 + 3) % 16)}, $sformatf("registers: CHAN_CFG[%0d]", c));
      bus.expect_write(REG_ID, 32'h0, 0, "registers: ID write");
      bus.expect_read(REG_ID, 32'hFFFF_FFFF, REG_ID_RESET, "registers: ID after write");
      bus.expect_write(REG_STATUS, 32'h0, 0, "registers: STATUS write");
      bus.expect_read(REG_STATUS, 32'h3, 32'h1, "registers: STATUS after write");
      bus.expect_write(REG_MBIST_FAIL + 16'd8, 32'hFFFF_FFFF, 0, "registers: MBIST_FAIL write");
      bus.expect_read(REG_MBIST_FAIL + 16'd8, 32'h8000_01FF, 32'h0, "registers: MBIST_FAIL after write");
      bus.expect_write(REG_MBIST_STATUS, 32'hFFFF_FFF7, 0, "registers: MBIST_STATUS write");
      bus.expect_read(REG_MBIST_STATUS, 32'h3FFF_000F, 32'h0, "registers: MBIST_STATUS after write");
      for (int c = 0; c < 8; c++) write_config(c, 4, 0, "registers");

      note("registers: ERROR responses");
      for (int size = 0; size < 8; size++) begin
        if (size == 2) continue;
        item = make_transfer(0, REG_ID, 0, 3'(size));
        bus.single(item);
        if (!item.error) fail($sformatf("registers: read with HSIZE %0d got OKAY", size));
        item = make_transfer(1, REG_CHAN_CFG + 16'd4, 32'h10A, 3'(size));
        bus.single(item);
        if (!item.error) fail($sformatf("registers: write with HSIZE %0d got OKAY", size));
      end
      for (int offset = 1; offset < 4; offset++) begin
        bus.read(REG_CHAN_CFG + 16'(offset), data, error);
        if (!error) fail($sformatf("registers: misaligned read at 0x%04h got OKAY", REG_CHAN_CFG + 16'(offset)));
        bus.write(REG_CHAN_CFG + 16'(offset), 32'h10A, error);
        if (!error) fail($sformatf("registers: misaligned write at 0x%04h got OKAY", REG_CHAN_CFG + 16'(offset)));
        bus.write(weight_address(2, 9, 0) + 16'(offset), 32'h0100_0100, error);
        if (!error) fail("registers: misaligned weight write got OKAY");
      end
      bus.expect_read(REG_CHAN_CFG + 16'd4, 32'h10F, 32'h4, "registers: CHAN_CFG[1] after refused writes");
      check_weight(2, 9, 0, "registers: weight after refused writes");
      unmapped = '{16'h0014, 16'h0018, 16'h001C, 16'h0048, 16'h004C, 16'h0060, 16'h007C, 16'h00B8, 16'h00FC,
                   16'h0100, 16'h0800, 16'h1000, 16'h1FFC, 16'h4000, 16'h8000, 16'hC000, 16'hFFFC};
      foreach (unmapped[i]) begin
        bus.read(unmapped[i], data, error);
        if (!error) fail($sformatf("registers: read of unmapped 0x%04h got OKAY", unmapped[i]));
        bus.write(unmapped[i], 32'h1, error);
        if (!error) fail($sformatf("registers: write of unmapped 0x%04h got OKAY", unmapped[i]));
      end

      note("registers: IDLE, BUSY, unselected and burst transfers");
      item = make_transfer(0, REG_ID);
      item.trans = 2'b00;
      list = '{item};
      bus.run(list);
      item = make_transfer(0, REG_ID);
      item.trans = 2'b01;
      list = '{item};
      bus.run(list);
      item = make_transfer(1, REG_CHAN_CFG + 16'd20, 32'h10C);
      item.select = 0;
      list = '{item};
      bus.run(list);
      bus.expect_read(REG_CHAN_CFG + 16'd20, 32'h10F, 32'h4, "registers: CHAN_CFG[5] after an unselected write");
      list.delete();
      for (int c = 0; c < 4; c++) begin
        if (c == 2) begin
          item = make_transfer(1, REG_CHAN_CFG + 16'(4 * c), 32'h10D);
          item.trans = 2'b01;
          list.push_back(item);
        end
        item = make_transfer(1, REG_CHAN_CFG + 16'(4 * c), {23'h0, 1'b0, 4'h0, 4'(c + 6)});
        item.trans = (c == 0) ? 2'b10 : 2'b11;
        list.push_back(item);
      end
      bus.run(list);
      foreach (list[i]) if (list[i].error) fail("registers: burst write got ERROR");
      list.delete();
      for (int c = 0; c < 8; c++) begin
        item = make_transfer(0, REG_CHAN_CFG + 16'(4 * c));
        item.trans = (c == 0) ? 2'b10 : 2'b11;
        list.push_back(item);
      end
      item = make_transfer(0, REG_ID);
      list.push_back(item);
      bus.run(list);
      for (int c = 0; c < 8; c++) begin
        if (list[c].error || list[c].read_data[8:0] != ((c < 4) ? 9'(c + 6) : 9'h4))
          fail($sformatf("registers: burst read of CHAN_CFG[%0d] gave 0x%08h", c, list[c].read_data));
      end
      if (list[8].read_data != REG_ID_RESET) fail("registers: ID read after a burst");
      for (int c = 0; c < 4; c++) begin
        config_event change;
        change = new();
        change.start_cycle = list[0].start_cycle;
        change.end_cycle = list[0].end_cycle;
        change.step = c + 6;
        change.freeze = 0;
        score.add_event(c, change);
      end
      for (int c = 0; c < 4; c++) write_config(c, 4, 0, "registers");

      note("registers: weight window");
      for (int i = 0; i < 40; i++) begin
        int c, k, weight_re, weight_im;
        c = $urandom_range(7);
        k = (i < 2) ? (i == 0 ? 0 : 127) : $urandom_range(127);
        if (i == 1) c = 7;
        weight_re = $urandom_range(17376) - 8688;
        weight_im = $urandom_range(17376) - 8688;
        write_weight(c, k, i % 2, weight_re, weight_im, 0, "registers: weight", duration);
        check_weight(c, k, i % 2, "registers: weight readback");
      end

      note("registers: weight disc");
      begin
        int disc_re[14] = '{12288, -12288, 0, 8688, -8689, 12288, 8689, -32768, 0, 32767, -12289, -32768, 23170, -23171};
        int disc_im[14] = '{0, 0, -12288, 8689, 8688, 1, 8689, -32768, -32768, 32767, 0, 0, 23170, 23170};
        bit refused[14] = '{0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1};
        for (int i = 0; i < 14; i++) begin
          write_weight(3, 40 + i, i % 2, 100, -100, 0, "registers: disc set-up", duration);
          write_weight(3, 40 + i, i % 2, disc_re[i], disc_im[i], refused[i], "registers: disc", duration);
          check_weight(3, 40 + i, i % 2, "registers: disc readback");
        end
      end

      note("registers: interrupt");
      bus.expect_write(REG_IRQ_ENABLE, 32'h1, 0, "registers: IRQ_ENABLE");
      source = new();
      source.noise_h = 500.0;
      source.noise_v = 500.0;
      stream.queue_burst(4, source, 2, 0, null, 0);
      wait_core(40);
      wait_fabric(8);
      bus.expect_read(REG_ERRORS, 32'h3, 32'h2, "registers: ERRORS after a stray sample");
      bus.expect_read(REG_IRQ_STATUS, 32'h3, 32'h1, "registers: IRQ_STATUS after a stray sample");
      wait_fabric(2);
      if (bus.bus.irq !== 1'b1) fail("registers: ahb_irq low with an enabled burst error");
      bus.expect_write(REG_IRQ_ENABLE, 32'h2, 0, "registers: IRQ_ENABLE");
      wait_fabric(2);
      if (bus.bus.irq !== 1'b0) fail("registers: ahb_irq high with the burst error disabled");
      bus.expect_write(REG_IRQ_ENABLE, 32'h1, 0, "registers: IRQ_ENABLE");
      wait_fabric(2);
      if (bus.bus.irq !== 1'b1) fail("registers: ahb_irq low after enabling again");
      bus.expect_write(REG_ERRORS, 32'h1, 0, "registers: ERRORS clear of the other bit");
      bus.expect_read(REG_ERRORS, 32'h3, 32'h2, "registers: ERRORS after clearing the other bit");
      bus.expect_write(REG_ERRORS, 32'h2, 0, "registers: ERRORS clear");
      bus.expect_read(REG_ERRORS, 32'h3, 32'h0, "registers: ERRORS after clear");
      bus.expect_write(REG_IRQ_STATUS, 32'h1, 0, "registers: IRQ_STATUS clear");
      bus.expect_read(REG_IRQ_STATUS, 32'h3, 32'h0, "registers: IRQ_STATUS after clear");
      wait_fabric(2);
      if (bus.bus.irq !== 1'b0) fail("registers: ahb_irq high after clearing");
      score.expect_long = 0;
      bus.expect_write(REG_IRQ_ENABLE, 32'h0, 0, "registers: IRQ_ENABLE");

      note("registers: traffic with the written weights");
      for (int c = 0; c < 8; c++) begin
        source = new();
        source.noise_h = 800.0;
        source.noise_v = 800.0;
        stream.queue_burst(c, source);
        stream.queue_burst(c, source);
      end
      wait_drain("registers");
      check_errors("registers");
      note($sformatf("registers: %0d blocks checked", score.blocks_checked));
    endtask

    // Weight writes and setting changes against the channel's own pass
    task test_collide();
      channel_source source[8];
      int target, done_before, bin, weight_re, weight_im, re, im, hold_limit, held, offset, writes;
      longint duration, longest;
      bit error;
      watchdog_cycles = 200000;
      start_up();
      target = 2;
      longest = 0;
      held = 0;
      writes = 36;
      hold_limit = 300 + 60;
      for (int c = 0; c < 8; c++) begin
        source[c] = new();
        source[c].noise_h = 800.0;
        source[c].noise_v = 800.0;
        source[c].coupling_hv_re = 0.3;
        source[c].coupling_vh_re = -0.2;
        source[c].coupling_vh_im = 0.1;
      end
      write_config(target, 4, 1, "collide");
      write_config(target ^ 1, 4, 1, "collide");
      for (int k = 0; k < 128; k += 9) begin
        write_weight(target, k, 0, 3000 - 40 * k, 1000, 0, "collide: set-up", duration);
        write_weight(target, k, 1, -2000, 50 * k - 3000, 0, "collide: set-up", duration);
      end

      // Frozen channel: every write survives and serves the next block
      note("collide: weight writes to the frozen channel across its pass");
      for (int i = 0; i < writes; i++) begin
        done_before = score.completed[target];
        stream.queue_burst(target, source[target]);
        if (i % 2) stream.queue_burst(target ^ 1, source[target ^ 1]);
        else stream.queue_burst((target + 3) % 8, source[(target + 3) % 8]);
        while (score.completed[target] == done_before) @(posedge port.core_clk);

        // Aim across the pass, which ends some 1,000 cycles before the first output
        offset = pass_offset(target, i, writes);
        wait_core(offset);
        bin = (40 + 10 * i) % 128;
        weight_re = $urandom_range(16000) - 8000;
        weight_im = $urandom_range(16000) - 8000;
        write_weight((i % 4 == 3) ? (target ^ 1) : target, bin, i % 2, weight_re, weight_im, 0, "collide: frozen", duration);
        if (duration > longest) longest = duration;
        if (duration > 100) held++;
        read_weight((i % 4 == 3) ? (target ^ 1) : target, bin, i % 2, re, im, error);
        if (error || re != weight_re || im != weight_im)
          fail($sformatf("collide: weight written %0d cycles after the load reads back as (%0d, %0d), wrote (%0d, %0d)",
                         offset, re, im, weight_re, weight_im));
        if (i % 12 == 11) note($sformatf("collide: %0d writes, %0d held by the pass, longest access %0d cycles", i + 1, held, longest));
      end
      wait_drain("collide");
      for (int k = 40; k < 128; k += 10) check_weight(target, k, 0, "collide: frozen weight");
      if (held < writes / 6) fail($sformatf("collide: only %0d of %0d weight writes met the channel's pass", held, writes));

      // Step and freeze changed during passes
      note("collide: step and freeze changed across the pass");
      for (int i = 0; i < 30; i++) begin
        done_before = score.completed[target];
        stream.queue_burst(target, source[target]);
        stream.queue_burst((target + 5) % 8, source[(target + 5) % 8]);
        while (score.completed[target] == done_before) @(posedge port.core_clk);
        wait_core(pass_offset(target, i, 30));
        write_config(target, (i % 3 == 0) ? 0 : $urandom_range(1, 7), (i % 5 == 4), "collide");
        if (i % 4 == 1) begin
          write_weight(target, (60 + 8 * i) % 128, 0, $urandom_range(8000) - 4000, $urandom_range(8000) - 4000, 0,
                       "collide: unfrozen", duration);
          if (duration > longest) longest = duration;
        end
      end
      wait_drain("collide");
      note($sformatf("collide: %0d blocks checked, at most %0d states kept per channel, longest weight access %0d cycles",
                     score.blocks_checked, score.largest_hypotheses, longest));
      if (longest > hold_limit)
        fail($sformatf("collide: a weight access took %0d core cycles, more than 300 plus the crossing", longest));
      check_errors("collide");
    endtask

    // Delay after a load that sweeps from before the channel's pass to after it
    function int pass_offset(int channel, int index, int count);
      longint latency;
      latency = (score.channel_latency[channel] > 0) ? score.channel_latency[channel] : 2900;
      return int'(latency) - 1450 + (600 * index) / count;
    endfunction

    // MBIST from the bus, the TAP and both, in mid-traffic
    task test_mbist();
      mbist_state_t state;
      longint run_cycles;
      bit [31:0] data;
      bit error;
      int re, im;
      bit [143:0] status;
      int no_faults[14];
      longint window_start, window_end;
      watchdog_cycles = 250000;
      start_up();
      make_sources(600, 200, 0.25);
      for (int c = 0; c < 8; c++) write_config(c, 2, 0, "mbist");
      bus.expect_write(REG_IRQ_ENABLE, 32'h2, 0, "mbist: IRQ_ENABLE");
      foreach (no_faults[m]) no_faults[m] = 0;

      // Start from the bus with out_ready held low
      note("mbist: bus start in mid-traffic with out_ready low");
      producer_on = 1;
      fork
        producer(2, 0);
      join_none
      stream.out_ready_mode = 2;
      stream.out_ready_percent = 85;
      wait_core(7000);
      stream.out_ready_mode = 1;
      wait_core(1500);
      stream.input_hold = 1;
      bus.expect_write(REG_MBIST_CTRL, 32'h1, 0, "mbist: MBIST_CTRL");
      wait_fabric(30);
      mbist_read(state);
      if (!state.busy || !state.waiting) fail($sformatf("mbist: busy %0d waiting %0d with the output stalled", state.busy, state.waiting));
      bus.expect_read(REG_STATUS, 32'h2, 32'h2, "mbist: STATUS.mbist_busy");
      tap_mbist_status(status);
      if (status[1:0] != 2'b11) fail($sformatf("mbist: TAP MBIST_STATUS busy and waiting are %b", status[1:0]));
      read_weight(1, 1, 0, re, im, error);
      if (!error) fail("mbist: weight read during the run got OKAY");
      bus.expect_read(REG_CHAN_CFG + 16'd4, 32'h10F, 32'h2, "mbist: CHAN_CFG during the run");
      mbist_follow("mbist: bus start", 1, run_cycles, state);
      if (state.ignored) fail("mbist: ignored set by a single start");

      // Count the power window back from the in_ready rise that ends the run, the only
      // port edge a fixed number of cycles from the BIST enables. They rise 5,126 cycles
      // before it and fall 3 cycles before it, and the window leaves a few cycles at each end.
      window_start = stream.in_ready_rise_cycle - 5122;
      window_end = stream.in_ready_rise_cycle - 7;
      if (window_start <= score.last_output_cycle || window_start <= stream.in_ready_fall_cycle)
        fail($sformatf("mbist: power window starts at cycle %0d, not after the last output sample (%0d) and the in_ready fall (%0d)",
                       window_start, score.last_output_cycle, stream.in_ready_fall_cycle));
      $display("FIGURE mbist_start_ns %0d",
               $rtoi($ceil(stream.in_ready_rise_time - (stream.in_ready_rise_cycle - window_start) * stream.core_period)));
      $display("FIGURE mbist_end_ns %0d",
               $rtoi($floor(stream.in_ready_rise_time - (stream.in_ready_rise_cycle - window_end) * stream.core_period)));
      mbist_check_results("mbist: bus start", 14'h0, no_faults);
      wait_fabric(4);
      if (bus.bus.irq !== 1'b1) fail("mbist: ahb_irq low after a run with the MBIST interrupt enabled");
      bus.expect_read(REG_IRQ_STATUS, 32'h2, 32'h2, "mbist: IRQ_STATUS");
      bus.expect_write(REG_IRQ_STATUS, 32'h2, 0, "mbist: IRQ_STATUS clear");
      wait_fabric(4);
      if (bus.bus.irq !== 1'b0) fail("mbist: ahb_irq still high after clearing");
      for (int c = 0; c < 8; c++) check_weight(c, (c * 29 + 5) % 128, c % 2, "mbist: weight after the run");
      stream.input_hold = 0;
      wait_core(9000);
      note($sformatf("mbist: %0d blocks checked after the first run", score.blocks_checked));

      // Start from the TAP, with TAP and fabric resets during the run
      note("mbist: TAP start in mid-traffic, TAP and fabric resets during the run");
      stream.out_ready_mode = 2;
      wait_core(2000);
      stream.input_hold = 1;
      tap_mbist_start(1);
      wait_fabric(20);
      jtag.hard_reset(3);
      @(posedge port.fabric_clk);
      bus.bus.reset_n <= 1'b0;
      wait_fabric(3);
      bus.bus.reset_n <= 1'b1;
      mbist_follow("mbist: TAP start", 0, run_cycles, state);
      if (state.ignored) fail("mbist: ignored set by a single TAP start");
      mbist_check_results("mbist: TAP start", 14'h0, no_faults);
      bus.expect_write(REG_IRQ_STATUS, 32'h2, 0, "mbist: IRQ_STATUS clear");
      stream.input_hold = 0;
      wait_core(7000);

      // Both starts at once with out_ready low
      note("mbist: bus and TAP starts at once with out_ready low");
      stream.out_ready_mode = 1;
      wait_core(1500);
      stream.input_hold = 1;
      fork
        tap_mbist_start(1);
        begin
          wait_core(100);
          bus.expect_write(REG_MBIST_CTRL, 32'h1, 0, "mbist: MBIST_CTRL");
        end
      join
      mbist_follow("mbist: both starts", 1, run_cycles, state);
      if (!state.ignored) fail("mbist: ignored not set after two starts");
      mbist_check_results("mbist: both starts", 14'h0, no_faults);
      bus.expect_write(REG_MBIST_STATUS, 32'h8, 0, "mbist: ignored clear");
      bus.expect_read(REG_MBIST_STATUS, 32'hF, 32'h4, "mbist: MBIST_STATUS after clearing ignored");
      stream.input_hold = 0;
      stream.out_ready_mode = 0;
      for (int i = 0; i < 6; i++) begin
        wait_core(1200);
        mbist_read(state);
        if (state.busy) fail("mbist: a second run followed the merged starts");
      end
      note($sformatf("mbist: %0d blocks checked after the third run", score.blocks_checked));

      // Core reset during a run
      note("mbist: core reset during a run");
      stream.input_hold = 1;
      bus.expect_write(REG_MBIST_CTRL, 32'h1, 0, "mbist: MBIST_CTRL");
      wait_core(2500);
      mbist_read(state);
      if (!state.busy) fail("mbist: not busy before the core reset");
      assert_core_reset();
      stream.flush_input = 1;
      wait_core(20);
      release_core_reset();
      wait_ready("mbist: after core reset");
      bus.expect_read(REG_MBIST_STATUS, 32'h3FFF_000F, 32'h0, "mbist: MBIST_STATUS after core reset");
      for (int c = 0; c < 8; c++) write_config(c, 2, 0, "mbist");
      stream.input_hold = 0;
      wait_core(6000);

      // Fabric reset during the write of a start
      note("mbist: fabric reset during a start write");
      stream.input_hold = 1;
      wait_quiet("mbist");
      fork
        begin
          ahb_transfer cut;
          cut = make_transfer(1, REG_MBIST_CTRL, 32'h1);
          bus.single(cut);
        end
        begin
          wait_fabric(2);
          bus.bus.reset_n <= 1'b0;
          wait_fabric(3);
          bus.bus.reset_n <= 1'b1;
        end
      join
      wait_core(9000);
      mbist_read(state);
      if (state.ignored || state.busy) fail($sformatf("mbist: start cut by fabric reset gave busy %0d ignored %0d", state.busy, state.ignored));
      note($sformatf("mbist: start cut by fabric reset %s", state.done ? "ran once" : "was not performed"));
      if (state.done) score.mbist_clear();
      stream.input_hold = 0;
      wait_core(6000);
      producer_on = 0;
      wait_drain("mbist");
      note($sformatf("mbist: %0d blocks checked", score.blocks_checked));
      check_errors("mbist");
    endtask

    // Expected first failure of each macro under March C-, port A and then port B
    function void march_expect(output bit [13:0] fails, output int addresses[14], output bit [13:0] ports);
      bit [63:0] memory[256];
      bit [63:0] mask, word, value, written;
      int width, address, victim, position;
      bit level;
      for (int m = 0; m < 14; m++) begin
        fails[m] = 0;
        addresses[m] = 0;
        ports[m] = 0;
        if (xpic_macro_pkg::fault_count[m] == 0) continue;
        width = (m < 2) ? 48 : (m >= 6 && m <= 9) ? 64 : 32;
        mask = (width == 64) ? '1 : (64'd1 << width) - 64'd1;
        foreach (memory[a]) memory[a] = '0;
        for (int port = 0; port < (xpic_macro_pkg::two_port(m) ? 2 : 1) && !fails[m]; port++) begin
          for (int element = 0; element < 6 && !fails[m]; element++) begin
            for (int step = 0; step < 256 && !fails[m]; step++) begin
              address = (element == 3 || element == 4) ? 255 - step : step;

              // Read the value of the last write
              if (element != 0) begin
                value = (element == 2 || element == 4) ? mask : '0;
                word = xpic_macro_pkg::read_word(m, port, address, memory[address]);
                if ((word & mask) != value) begin
                  fails[m] = 1;
                  addresses[m] = address;
                  ports[m] = port;
                end
              end

              // Write the element's value
              if (element != 5) begin
                value = (element == 1 || element == 3) ? mask : '0;
                written = xpic_macro_pkg::stored(m, address, value);
                if (xpic_macro_pkg::coupled(m, address, memory[address], written, victim, position, level))
                  memory[victim][position] = level;
                memory[address] = written;
              end
            end
          end
        end
      end
    endfunction

    // Width of a macro's word
    function int macro_width(int m);
      return (m < 2) ? 48 : (m >= 6 && m <= 9) ? 64 : 32;
    endfunction

    // Coupling fault that March C- finds first in a descending element
    function void add_descending_coupling(int m, int low, int gap, int position, bit level);
      if (level) xpic_macro_pkg::add_fault(m, xpic_macro_pkg::COUPLING, low, position, 1'b1, low + gap);
      else xpic_macro_pkg::add_fault(m, xpic_macro_pkg::COUPLING, low + gap, position, 1'b0, low);
    endfunction

    // Load one of the fault sets of the test
    task load_faults(int set);
      int address, position, width;
      xpic_macro_pkg::clear_faults();
      for (int m = 0; m < 14; m++) begin
        width = macro_width(m);
        address = 1 + $urandom_range(253);
        position = $urandom_range(width - 1);
        case (set)

          // Stuck cells in every macro, some with a second cell at an end of the array
          1: begin
            xpic_macro_pkg::add_fault(m, xpic_macro_pkg::CELL, address, position, m % 2);
            if (m % 3 == 0)
              xpic_macro_pkg::add_fault(m, xpic_macro_pkg::CELL, (m % 2) ? 0 : 255, (position + 7) % width, !(m % 2));
          end

          // Port B reads stuck at 0, couplings in the single-port macros
          2: begin
            if (xpic_macro_pkg::two_port(m)) begin
              xpic_macro_pkg::add_fault(m, xpic_macro_pkg::READ_B, address, position, 1'b0);
            end else begin
              add_descending_coupling(m, $urandom_range(180), 1 + $urandom_range(60), position, m % 2);
              if (m % 2 == 0)
                add_descending_coupling(m, $urandom_range(180), 1 + $urandom_range(60), (position + 5) % width, 1'b0);
            end
          end

          // Port B reads stuck at 1, couplings of the other level in the single-port macros
          3: begin
            if (xpic_macro_pkg::two_port(m))
              xpic_macro_pkg::add_fault(m, xpic_macro_pkg::READ_B, address, position, 1'b1);
            else
              add_descending_coupling(m, $urandom_range(180), 1 + $urandom_range(60), position, !(m % 2));
          end

          // Port A reads and couplings in the two-port macros, single-port macros clean
          4: begin
            if (xpic_macro_pkg::two_port(m)) begin
              if (m % 2) xpic_macro_pkg::add_fault(m, xpic_macro_pkg::READ_A, address, position, m % 4 == 1);
              else add_descending_coupling(m, $urandom_range(180), 1 + $urandom_range(60), position, m % 4 == 0);
              xpic_macro_pkg::add_fault(m, xpic_macro_pkg::READ_B, (address + 17) % 256, (position + 3) % width, 1'b1);
            end
          end

          default: ;
        endcase
      end
    endtask

    // Read the +fault list of stuck cells (NAME:ADDRESS:BIT[:LEVEL],...)
    task parse_faults();
      string text, item, name;
      int fields[3], count, start, value, m;
      xpic_macro_pkg::clear_faults();
      if (!$value$plusargs("fault=%s", text)) begin
        fail("mbist_fault: no +fault given");
        return;
      end
      text = {text, ","};
      start = 0;
      for (int i = 0; i < text.len(); i++) begin
        if (text[i] == ",") begin
          item = text.substr(start, i - 1);
          start = i + 1;
          count = 0;
          value = 0;
          fields[2] = 1;
          for (int j = 0; j <= item.len(); j++) begin
            if (j == item.len() || item[j] == ":") begin
              if (count == 0) name = item.substr(0, j - 1);
              else if (count <= 3) fields[count - 1] = value;
              count++;
              value = 0;
            end else if (count > 0) begin
              value = value * 10 + (item[j] - "0");
            end
          end
          m = xpic_macro_pkg::macro_index(name);
          if (m < 0 || count < 3) fail($sformatf("mbist_fault: bad fault %s", item));
          else xpic_macro_pkg::add_fault(m, xpic_macro_pkg::CELL, fields[0], fields[1], fields[2][0]);
        end
      end
    endtask

    // Injected macro faults found by the March test
    task test_mbist_fault();
      mbist_state_t state;
      longint run_cycles, low_cycles, first_low_cycles;
      bit [13:0] fails, ports;
      int addresses[14];
      string starts[6];
      watchdog_cycles = 120000;
      start_up();
      starts = '{"bus", "bus", "TAP", "bus", "TAP", "bus"};
      first_low_cycles = 0;

      // Run once for each fault set, the +fault list first and no faults last
      for (int set = 0; set < 6; set++) begin
        if (set == 0) parse_faults();
        else load_faults(set);
        note($sformatf("mbist_fault: set %0d, %0d faults, start from the %s", set, xpic_macro_pkg::faults.size(), starts[set]));
        foreach (xpic_macro_pkg::faults[i]) note($sformatf("mbist_fault: %s", xpic_macro_pkg::describe(xpic_macro_pkg::faults[i])));
        march_expect(fails, addresses, ports);
        wait_ready("mbist_fault");
        wait_core(20);
        if (starts[set] == "TAP") tap_mbist_start(1);
        else bus.expect_write(REG_MBIST_CTRL, 32'h1, 0, "mbist_fault: MBIST_CTRL");
        mbist_follow($sformatf("mbist_fault: set %0d", set), 0, run_cycles, state);
        mbist_check_results($sformatf("mbist_fault: set %0d", set), fails, addresses, ports);

        // Every run from an idle datapath holds in_ready low equally long
        low_cycles = stream.in_ready_rise_cycle - stream.in_ready_fall_cycle;
        note($sformatf("mbist_fault: set %0d fail %b, in_ready low for %0d cycles", set, fails, low_cycles));
        if (low_cycles < 5126) fail($sformatf("mbist_fault: in_ready low for %0d cycles, shorter than a run", low_cycles));
        if (set == 0) first_low_cycles = low_cycles;
        else if (low_cycles != first_low_cycles)
          fail($sformatf("mbist_fault: set %0d held in_ready low for %0d cycles, the first run for %0d", set, low_cycles,
                         first_low_cycles));
      end
      xpic_macro_pkg::clear_faults();
    endtask

    // TAP instructions and resets
    task test_tap();
      bit [255:0] tdo;
      bit [3:0] captured;
      bit [3:0] bypass_codes[$];
      mbist_state_t state;
      longint run_cycles;
      bit [143:0] status;
      int no_faults[14];
      channel_source source;
      bit [31:0] data;
      bit error;
      watchdog_cycles = 100000;
      start_up();
      foreach (no_faults[m]) no_faults[m] = 0;

      note("tap: IDCODE after reset");
      jtag.hard_reset(2);
      jtag.shift_dr('0, 32, tdo);
      if (tdo[31:0] != IDCODE) fail($sformatf("tap: IDCODE after TRST is 0x%08h", tdo[31:0]));
      jtag.shift_dr('0, 32, tdo, 13);
      if (tdo[31:0] != IDCODE) fail($sformatf("tap: IDCODE with a pause is 0x%08h", tdo[31:0]));
      jtag.instruction(4'b0001, "IDCODE");
      jtag.shift_dr({224'h0, 32'hDEAD_BEEF}, 64, tdo);
      if (tdo[31:0] != IDCODE || tdo[63:32] != 32'hDEAD_BEEF)
        fail($sformatf("tap: IDCODE register shifted out 0x%016h", tdo[63:0]));

      note("tap: BYPASS and unused codes");
      bypass_codes = '{4'b1111, 4'b0000, 4'b0010, 4'b0101, 4'b0111, 4'b1011, 4'b1100, 4'b1110};
      foreach (bypass_codes[i]) begin
        jtag.instruction(bypass_codes[i], $sformatf("%b", bypass_codes[i]));
        jtag.shift_dr({248'h0, 8'hB5}, 9, tdo);
        if (tdo[8:0] != {8'hB5, 1'b0}) fail($sformatf("tap: code %b shifted 0x%03h, expected a one-bit bypass", bypass_codes[i], tdo[8:0]));
      end
      jtag.shift_ir(4'b1010, captured);
      if (captured != 4'b0001) fail($sformatf("tap: Capture-IR gave %b", captured));

      note("tap: SCAN_MODE");
      jtag.instruction(4'b1000, "SCAN_MODE");
      jtag.shift_dr({248'h0, 8'h6C}, 9, tdo);
      if (tdo[8:0] != {8'h6C, 1'b0}) fail($sformatf("tap: SCAN_MODE register shifted 0x%03h", tdo[8:0]));
      // The macros' access rules go unjudged too, since the shifted launch registers drive them
      outputs_undefined = 1;
      xpic_macro_pkg::checks = 0;
      port.scan_enable = 1'b1;
      wait_core(50);
      jtag.hard_reset(2);
      jtag.shift_dr('0, 32, tdo);
      if (tdo[31:0] != IDCODE) fail("tap: instruction not IDCODE after TRST");

      // Reset the core and the bus, because a shift leaves their state undefined
      note("tap: core and fabric resets after leaving SCAN_MODE, scan_enable still high");
      assert_core_reset();
      @(posedge port.fabric_clk);
      bus.bus.reset_n <= 1'b0;
      wait_fabric(8);
      @(posedge port.fabric_clk);
      bus.bus.reset_n <= 1'b1;
      release_core_reset();
      outputs_undefined = 0;

      note("tap: traffic with scan_enable high after the TAP reset");
      source = new();
      source.noise_h = 900.0;
      source.noise_v = 900.0;
      for (int c = 0; c < 8; c++) stream.queue_burst(c, source);
      wait_drain("tap");
      port.scan_enable = 1'b0;

      // The reset port drives the core flops directly in SCAN_MODE
      note("tap: core reset in SCAN_MODE with scan_enable low");
      jtag.instruction(4'b1000, "SCAN_MODE");
      wait_fabric(4);
      bus.expect_read(REG_ID, 32'hFFFF_FFFF, REG_ID_RESET, "tap: ID in SCAN_MODE");
      assert_core_reset();
      wait_fabric(4);
      bus.read(REG_ID, data, error);
      if (!error) fail($sformatf("tap: ID read during core reset in SCAN_MODE got OKAY with 0x%08h", data));
      bus.expect_write(REG_CHAN_CFG, 32'h3, 1, "tap: CHAN_CFG write during core reset in SCAN_MODE");
      jtag.logic_reset();
      bus.read(REG_ID, data, error);
      if (!error) fail("tap: ID read during core reset after leaving SCAN_MODE got OKAY");
      release_core_reset();
      wait_ready("tap: after the core reset in SCAN_MODE");
      bus.expect_read(REG_ID, 32'hFFFF_FFFF, REG_ID_RESET, "tap: ID after the core reset in SCAN_MODE");
      scan_mode_reset_pulse(source);

      note("tap: MBIST_CTRL and MBIST_STATUS");
      tap_mbist_start(0);
      wait_core(400);
      mbist_read(state);
      if (state.busy || state.done) fail("tap: MBIST_CTRL update with 0 started a run");
      tap_mbist_start(1);
      mbist_follow("tap: MBIST run", 0, run_cycles, state);
      mbist_check_results("tap: MBIST run", 14'h0, no_faults);
      tap_mbist_status(status);
      if (status[2:0] != 3'b100) fail($sformatf("tap: MBIST_STATUS flags %b after the run", status[3:0]));

      note("tap: Test-Logic-Reset through TMS");
      jtag.instruction(4'b1111, "BYPASS");
      jtag.logic_reset();
      jtag.shift_dr('0, 32, tdo);
      if (tdo[31:0] != IDCODE) fail("tap: instruction not IDCODE after Test-Logic-Reset");

      note("tap: traffic after the MBIST run");
      for (int c = 0; c < 8; c++) stream.queue_burst(c, source);
      wait_drain("tap");
      check_errors("tap");
    endtask

    // Functional writes to the forward banks so far
    function longint forward_writes();
      forward_writes = 0;
      for (int m = 2; m <= 5; m++) forward_writes += xpic_macro_pkg::writes[m];
    endfunction

    // In SCAN_MODE core_rst_n reaches the core flops directly, so a pulse clears them even
    // with core_clk stopped. Pulse it while the forward engine writes a frame, with the clock
    // held high, and let the macro models check that no bank is selected afterwards.
    task scan_mode_reset_pulse(channel_source source);
      longint blocks_before, writes_before;
      note("tap: core reset pulse with core_clk stopped in SCAN_MODE, during a forward transform");
      blocks_before = score.block_count;
      stream.queue_burst(5, source);
      while (score.block_count == blocks_before) @(posedge port.core_clk);
      jtag.instruction(4'b1000, "SCAN_MODE");
      wait_core(100);
      writes_before = forward_writes();
      wait_core(4);
      if (forward_writes() - writes_before < 4)
        fail($sformatf("tap: %0d forward bank writes in the 4 cycles before the pulse, the transform is not running",
                       forward_writes() - writes_before));

      // Stop the clock high, pulse the reset, start the clock again
      @(posedge port.core_clk);
      core_clock_held = 1;
      #10.0;
      port.core_rst_n = 1'b0;
      #10.0;
      port.core_rst_n = 1'b1;
      #10.0;
      writes_before = forward_writes();
      core_clock_held = 0;
      wait_core(300);
      if (forward_writes() != writes_before)
        fail($sformatf("tap: %0d forward bank writes after the reset pulse", forward_writes() - writes_before));

      // Leave SCAN_MODE and reset as for functional use
      jtag.logic_reset();
      assert_core_reset();
      wait_core(20);
      release_core_reset();
      wait_ready("tap: after the reset pulse in SCAN_MODE");
    endtask

    // Release TRST at an offset in ns from a TCK rising edge, with TMS held at a level
    // through that edge, and tell from the port whether the edge left Test-Logic-Reset.
    // From Test-Logic-Reset, TMS 1, 0 and a DR scan shift out IDCODE. From Run-Test/Idle
    // the same TMS sequence passes Pause-DR instead, and TDO stays 0.
    task trst_release(real offset, bit tms, output bit stayed, output bit [31:0] idcode);
      bit [255:0] tdo;

      // Select BYPASS, so that only the reset can select IDCODE again
      jtag.instruction(4'b1111, "BYPASS");

      // Assert TRST in Run-Test/Idle, then set TMS, which the bench copies after the next falling edge
      @(negedge port.tap_tck);
      #7.1;
      jtag.port.trst_n = 1'b0;
      jtag.port.tms = tms;
      repeat (2) @(posedge port.tap_tck);
      if (!tms && offset > -0.05 && offset < 0.05) tap_state_unknown = 1;
      #(50.0 + offset);
      jtag.port.trst_n = 1'b1;

      // Probe the state after the edge, then read IDCODE from Run-Test/Idle
      jtag.move(1'b1);
      jtag.move(1'b0);
      jtag.shift_dr('0, 32, tdo);
      stayed = tdo[31:0] == IDCODE;
      if (!stayed && tdo[31:0] != 32'h0)
        fail($sformatf("trst: probe after a release at %.1f ns shifted 0x%08h, neither IDCODE nor 0", offset, tdo[31:0]));
      tap_state_unknown = 0;
      jtag.shift_dr('0, 32, tdo);
      idcode = tdo[31:0];
    endtask

    // TRST released at every phase of TCK, with TMS high and with TMS low
    task test_trst();
      real offsets[11] = '{-20.0, -12.5, -5.0, -1.0, -0.1, 0.0, 0.1, 1.0, 5.0, 12.5, 20.0};
      bit stayed;
      bit [31:0] idcode;
      int taken;
      watchdog_cycles = 40000;
      start_up();

      // With TMS high the controller stays in Test-Logic-Reset at any phase
      note("trst: releases with TMS high");
      foreach (offsets[i]) begin
        trst_release(offsets[i], 1'b1, stayed, idcode);
        if (!stayed) fail($sformatf("trst: TMS high, release at %.1f ns from the edge left Test-Logic-Reset", offsets[i]));
        if (idcode != IDCODE) fail($sformatf("trst: TMS high, release at %.1f ns, IDCODE read 0x%08h", offsets[i], idcode));
      end
      note($sformatf("trst: %0d releases with TMS high stayed in Test-Logic-Reset with IDCODE", $size(offsets)));

      // With TMS low the first edge after the release moves to Run-Test/Idle. An edge at the
      // release itself may or may not be taken.
      note("trst: releases with TMS low");
      taken = 0;
      foreach (offsets[i]) begin
        trst_release(offsets[i], 1'b0, stayed, idcode);
        if (idcode != IDCODE) fail($sformatf("trst: TMS low, release at %.1f ns, IDCODE read 0x%08h", offsets[i], idcode));
        if (offsets[i] < -0.05 && stayed)
          fail($sformatf("trst: TMS low, release %.1f ns before the edge, the edge did not move to Run-Test/Idle", -offsets[i]));
        else if (offsets[i] > 0.05 && !stayed)
          fail($sformatf("trst: TMS low, release %.1f ns after the edge, the edge during reset moved the state", offsets[i]));
        else if (offsets[i] > -0.05 && offsets[i] < 0.05)
          note($sformatf("trst: TMS low, release on the edge, the edge was %s", stayed ? "not taken" : "taken to Run-Test/Idle"));
        if (!stayed) taken++;
      end
      note($sformatf("trst: %0d of %0d releases with TMS low moved to Run-Test/Idle at the edge, IDCODE selected after each",
                     taken, $size(offsets)));
    endtask

    // TAP walk: every state and both TMS values from each, judged at TDO against the bench's model

    localparam int SIGNATURE_MAX = 8;
    tap_view_t walk_view;
    bit walk_tdi[];
    bit walk_last_tdo;
    int walk_steps = 0;
    int walk_taken[16][2];
    int walk_checked = 0;
    int walk_alike = 0;
    string walk_context = "";

    // TDI of a walk step: the stream's bit, held at 0 where a 1 would put a private code into the IR
    function bit walk_input(tap_view_t view, int step);
      bit tdi;
      tdi = walk_tdi[step % walk_tdi.size()];
      if (view.state == SHIFT_IR && tdi && tap_private({1'b1, view.ir[3:1]})) tdi = 1'b0;
      return tdi;
    endfunction

    // One TCK cycle with TDO compared against the model; a tdi_value of 0 or 1 replaces the stream's bit
    task walk_step(bit tms, int tdi_value = -1);
      tap_view_t from;
      bit tdi, expected;
      from = walk_view;
      tdi = (tdi_value >= 0) ? tdi_value[0] : walk_input(walk_view, walk_steps);
      jtag.step(tms, tdi, walk_last_tdo);
      walk_taken[int'(from.state)][tms]++;
      walk_view = tap_clock(walk_view, tms, tdi, expected);
      walk_steps++;
      if (walk_last_tdo != expected)
        fail($sformatf("tap_walk: TDO %b at step %0d, expected %b in %s (%s)", walk_last_tdo, walk_steps, expected,
                       from.state.name(), walk_context));
    endtask

    // TMS values of a shortest way between two states
    function void tap_path(tap_state_t from, tap_state_t to, output bit path[$]);
      int previous[16];
      bit via[16];
      tap_state_t pending[$];
      tap_state_t state, next;
      path.delete();
      foreach (previous[s]) previous[s] = -1;
      previous[from] = from;
      pending.push_back(from);
      while (pending.size() > 0 && previous[to] < 0) begin
        state = pending.pop_front();
        for (int tms = 0; tms < 2; tms++) begin
          next = tap_next(state, tms[0]);
          if (previous[next] < 0) begin
            previous[next] = state;
            via[next] = tms[0];
            pending.push_back(next);
          end
        end
      end
      for (state = to; state != from; state = tap_state_t'(previous[state])) path.push_front(via[state]);
    endfunction

    task walk_to(tap_state_t state);
      bit path[$];
      tap_path(walk_view.state, state, path);
      foreach (path[i]) walk_step(path[i]);
    endtask

    // Shortest TMS sequence after which the predicted TDO tells the expected state apart from the most
    // other states with the same registers, and with first set, from the state that the other TMS value
    // leads to and from the state left before all others. One sequence can't always do both: after
    // Test-Logic-Reset with TMS 1, TMS 0 first merges Run-Test/Idle into the path and TMS 1 first
    // merges Select-IR. Some states always stay alike: Run-Test/Idle and Update-DR for every code the
    // walk selects, and Update-IR with them where the instruction shift register holds the current
    // instruction.
    function void walk_signature(tap_state_t left, tap_state_t other_way, bit first,
                                 output bit [SIGNATURE_MAX-1:0] signature, output int length, output int alike);
      tap_view_t view;
      bit [SIGNATURE_MAX-1:0] tdi, expected_trace, trace;
      bit tdo;
      int count, cost, best;
      signature = '0;
      length = 0;
      alike = 16;
      best = 3 * 16;
      for (int size = 1; size <= SIGNATURE_MAX && best > 0; size++) begin
        for (int code = 0; code < (1 << size) && best > 0; code++) begin
          // Trace of the expected state
          view = walk_view;
          tdi = '0;
          expected_trace = '0;
          for (int i = 0; i < size; i++) begin
            tdi[i] = walk_input(view, walk_steps + i);
            view = tap_clock(view, code[i], tdi[i], tdo);
            expected_trace[i] = tdo;
          end

          // Traces from every other state with the same registers and inputs
          count = 0;
          cost = 0;
          for (int other = 0; other < 16; other++) begin
            if (other == int'(walk_view.state)) continue;
            view = walk_view;
            view.state = tap_state_t'(other);
            trace = '0;
            for (int i = 0; i < size; i++) begin
              view = tap_clock(view, code[i], tdi[i], tdo);
              trace[i] = tdo;
            end
            if (trace == expected_trace) begin
              count++;
              cost += (first && (other == int'(left) || other == int'(other_way))) ? 16 : 1;
            end
          end
          if (cost < best) begin
            best = cost;
            alike = count;
            length = size;
            signature = SIGNATURE_MAX'(code);
          end
        end
      end
    endfunction

    // Confirm the state that the last step reached from a state left with a TMS value
    task walk_identify(tap_state_t left, bit tms, bit first);
      bit [SIGNATURE_MAX-1:0] signature;
      int length, alike;
      walk_signature(left, tap_next(left, !tms), first, signature, length, alike);
      walk_checked++;
      walk_alike += alike;
      for (int i = 0; i < length; i++) walk_step(signature[i]);
    endtask

    // Pulse TRST with TMS high, between two falling edges of TCK
    task walk_trst();
      @(negedge port.tap_tck);
      #7.1;
      jtag.port.trst_n = 1'b0;
      jtag.port.tms = 1'b1;
      @(negedge port.tap_tck);
      #3.3;
      jtag.port.trst_n = 1'b1;
      walk_view.state = TEST_LOGIC_RESET;
      walk_view.instruction = CODE_IDCODE;
    endtask

    // Outside the IR column the instruction shift register holds the current instruction, unless
    // Test-Logic-Reset has selected IDCODE since. Load BYPASS and pass Test-Logic-Reset, so that a
    // wrong step into Update-IR selects BYPASS and shows at the next data register capture.
    task walk_apart();
      walk_to(SHIFT_IR);
      for (int i = 0; i < 4; i++) walk_step(i == 3, CODE_BYPASS[i]);
      walk_to(TEST_LOGIC_RESET);
    endtask

    // Take every transition, each followed by a sequence that confirms where it led. With apart set,
    // the registers are set apart before each transition outside the IR column, and the sequence
    // tells the nearest states apart first.
    task walk_transitions(tap_state_t order[$], bit apart);
      foreach (order[i]) begin
        for (int tms = 0; tms < 2; tms++) begin
          walk_context = $sformatf("before %s with TMS %0d", order[i].name(), tms);
          if (apart && order[i] <= UPDATE_DR) walk_apart();
          walk_to(order[i]);
          walk_context = $sformatf("after %s with TMS %0d", order[i].name(), tms);
          walk_step(tms[0]);
          walk_identify(order[i], tms[0], apart);
        end
      end
    endtask

    // Shift bits through the selected register from its shift state, with a pause after the first few
    task walk_shift(bit [63:0] data, int length, int pause_after, output bit [63:0] shifted);
      shifted = '0;
      for (int i = 0; i < length; i++) begin
        walk_step(i == length - 1 || i == pause_after - 1, data[i]);
        shifted[i] = walk_last_tdo;
        if (i == pause_after - 1) begin
          walk_step(1'b0);
          walk_step(1'b0);
          walk_step(1'b1);
          walk_step(1'b0);
        end
      end
    endtask

    task test_tap_walk();
      tap_state_t order[$];
      bit [63:0] shifted;
      int fewest;
      watchdog_cycles = 30000;
      start_up();

      // TDI stream of a prime length, so that it does not line up with the walk's repeats
      walk_tdi = new[997];
      foreach (walk_tdi[i]) walk_tdi[i] = 1'($urandom_range(1));
      foreach (walk_taken[s, t]) walk_taken[s][t] = 0;

      // Start from TRST and capture both registers, so that their contents are known
      note("tap_walk: TRST, then both registers captured");
      walk_context = "start";
      walk_trst();
      walk_view.ir = '0;
      walk_view.dr = '0;
      walk_to(CAPTURE_DR);
      walk_to(CAPTURE_IR);
      walk_to(RUN_TEST_IDLE);

      note("tap_walk: every transition with the registers as the walk leaves them");
      for (int s = 0; s < 16; s++) order.push_back(tap_state_t'(s));
      walk_transitions(order, 0);
      note("tap_walk: every transition again, with IDCODE selected and BYPASS in the instruction shift register");
      walk_transitions(order, 1);

      note("tap_walk: TRST in every state");
      foreach (order[i]) begin
        walk_to(order[i]);
        walk_context = $sformatf("TRST in %s", order[i].name());
        walk_trst();
        walk_identify(TEST_LOGIC_RESET, 1'b1, 1'b0);
      end

      // Instruction register: capture pattern, length, and a pause that keeps its contents
      note("tap_walk: instruction register, BYPASS and IDCODE lengths");
      walk_context = "instruction register";
      walk_to(SHIFT_IR);
      walk_shift(64'b1111_0110, 8, 3, shifted);
      if (shifted[7:0] != 8'b0110_0001)
        fail($sformatf("tap_walk: Shift-IR gave %b (first bit right), expected the capture 0001 and then its input four bits later", shifted[7:0]));
      walk_step(1'b1);
      walk_context = "BYPASS";
      walk_to(SHIFT_DR);
      walk_shift(64'b10_1101, 6, 2, shifted);
      if (shifted[5:0] != 6'b01_1010) fail($sformatf("tap_walk: BYPASS shifted %b, expected a captured 0 and then its input one bit later", shifted[5:0]));
      walk_step(1'b1);
      walk_context = "IDCODE";
      walk_to(SHIFT_IR);
      walk_shift({60'h0, CODE_IDCODE}, 4, 0, shifted);
      walk_step(1'b1);
      walk_to(SHIFT_DR);
      walk_shift(64'hA5, 40, 16, shifted);
      if (shifted[39:0] != {8'hA5, IDCODE})
        fail($sformatf("tap_walk: IDCODE register shifted 0x%010h, expected 0x%08h and then its input 32 bits later", shifted[39:0], IDCODE));
      walk_to(RUN_TEST_IDLE);

      // Every state left both ways
      fewest = walk_steps;
      foreach (walk_taken[s, t]) begin
        if (walk_taken[s][t] == 0) fail($sformatf("tap_walk: the walk never left %s with TMS %0d", order[s].name(), t));
        if (walk_taken[s][t] < fewest) fewest = walk_taken[s][t];
      end
      note($sformatf("tap_walk: %0d TCK cycles, every transition taken at least %0d times, %0d states confirmed, %0d other states alike in all",
                     walk_steps, fewest, walk_checked, walk_alike));
    endtask

    // Register map checks, driven by the generated map

    // Read that a write of data over a register that held a value should leave
    function bit [31:0] after_write(register_t register, bit [31:0] held, bit [31:0] data);
      return (held & register.read_only) | (data & register.read_write) |
             (held & ~data & register.write_one_clear);
    endfunction

    // Elements of a register to write: all of a short array, ends and a sample of a long one
    function void pick_elements(register_t register, output int elements[$]);
      elements.delete();
      if (register.count <= 16) begin
        for (int i = 0; i < register.count; i++) elements.push_back(i);
      end else begin
        elements = '{0, 1, int'(register.count) - 2, int'(register.count) - 1};
        repeat (12) elements.push_back($urandom_range(2, register.count - 3));
      end
    endfunction

    task regmap_write(int index, int element, bit [31:0] data, string step);
      register_t register;
      bit [15:0] address;
      bit [31:0] held, result;
      bit error;
      register = MAP[index];
      address = register.offset + 16'(STRIDE * element);
      bus.read(address, held, error);
      if (error) fail($sformatf("regmap: %s read of %s[%0d] got ERROR", step, register_name(index), element));
      bus.write(address, data, error);
      if (error) fail($sformatf("regmap: %s write of 0x%08h to %s[%0d] got ERROR", step, data, register_name(index), element));
      bus.read(address, result, error);
      if (error || result != after_write(register, held, data))
        fail($sformatf("regmap: %s, %s[%0d] held 0x%08h, write of 0x%08h left 0x%08h, expected 0x%08h", step,
                       register_name(index), element, held, data, result, after_write(register, held, data)));
    endtask

    // Every register's reset value and access type against the map
    task test_regmap();
      int elements[$];
      bit [31:0] data;
      bit error;
      int words, w1c_bits;
      mbist_state_t state;
      longint run_cycles;
      channel_source source;
      watchdog_cycles = 120000;
      start_up();

      // STATUS while the macros are being cleared, from the fifth bus edge after a core reset
      note("regmap: reset values");
      assert_core_reset();
      wait_core(20);
      @(posedge port.fabric_clk);
      release_core_reset();
      wait_fabric(5);
      bus.read(REG_STATUS, data, error);
      if (error)
        fail("regmap: STATUS read during the clear after core reset got ERROR");
      else if (data != REG_STATUS_RESET)
        fail($sformatf("regmap: STATUS during the clear after core reset read 0x%08h, expected 0x%08h", data,
                       REG_STATUS_RESET));
      if (stream.release_cycles >= 256) fail("regmap: the STATUS read came after the clear");
      wait_ready("regmap");

      // Every word once the clear has ended
      words = 0;
      for (int index = 0; index < REGISTERS; index++) begin
        for (int element = 0; element < MAP[index].count; element++) begin
          bus.read(MAP[index].offset + 16'(STRIDE * element), data, error);
          words++;
          if (error)
            fail($sformatf("regmap: %s[%0d] read after reset got ERROR", register_name(index), element));
          else if (data != MAP[index].cleared)
            fail($sformatf("regmap: %s[%0d] read 0x%08h after reset, expected 0x%08h", register_name(index), element,
                           data, MAP[index].cleared));
        end
      end
      note($sformatf("regmap: %0d words of %0d registers read their reset values", words, REGISTERS));

      // All ones, all zeros and the reset value, with the datapath idle. A write-only bit
      // starts an MBIST run, so those registers take zeros here and ones below.
      note("regmap: write patterns");
      for (int index = 0; index < REGISTERS; index++) begin
        pick_elements(MAP[index], elements);
        foreach (elements[e]) begin
          if (MAP[index].write_only == 0) regmap_write(index, elements[e], 32'hFFFF_FFFF, "all ones");
          regmap_write(index, elements[e], 32'h0, "all zeros");
          if (MAP[index].read_write != 0) regmap_write(index, elements[e], MAP[index].reset, "reset value");
        end
      end
      wait_fabric(40);
      mbist_read(state);
      if (state.busy || state.done) fail("regmap: a write of zeros started an MBIST run");

      // Set every write-one-to-clear bit: short and stray bursts, then a run started twice
      note("regmap: write-one-to-clear bits");
      source = new();
      source.noise_h = 600.0;
      source.noise_v = 600.0;
      stream.queue_burst(2, source, 20);
      stream.queue_burst(2, source);
      stream.queue_burst(4, source, 2, 0, null, 0);
      wait_drain("regmap");
      for (int index = 0; index < REGISTERS; index++) begin
        if (MAP[index].write_only == 0) continue;
        pick_elements(MAP[index], elements);
        foreach (elements[e]) begin
          bus.expect_write(MAP[index].offset + 16'(STRIDE * elements[e]), MAP[index].write_only, 0, "regmap: start");
          bus.expect_write(MAP[index].offset + 16'(STRIDE * elements[e]), MAP[index].write_only, 0, "regmap: start");
        end
      end
      mbist_follow("regmap: run", 0, run_cycles, state);

      // Each bit holds a write of 0 and clears alone on a write of 1
      w1c_bits = 0;
      for (int index = 0; index < REGISTERS; index++) begin
        if (MAP[index].write_one_clear == 0) continue;
        pick_elements(MAP[index], elements);
        foreach (elements[e]) begin
          bus.read(MAP[index].offset + 16'(STRIDE * elements[e]), data, error);
          if (error || (data & MAP[index].write_one_clear) != MAP[index].write_one_clear)
            fail($sformatf("regmap: %s[%0d] read 0x%08h, the test set only some of bits 0x%08h", register_name(index),
                           elements[e], data, MAP[index].write_one_clear));
          for (int b = 0; b < 32; b++) begin
            if (!MAP[index].write_one_clear[b]) continue;
            regmap_write(index, elements[e], 32'h0, $sformatf("zeros over bit %0d", b));
            regmap_write(index, elements[e], 32'h1 << b, $sformatf("one to clear bit %0d", b));
            w1c_bits++;
          end
        end
      end
      score.expect_short = 0;
      score.expect_long = 0;
      note($sformatf("regmap: %0d write-one-to-clear bits set and cleared", w1c_bits));
      check_errors("regmap");
    endtask

    // Arithmetic limits and convergence
    task test_arith();
      channel_source source[8];
      block_record next;
      frame_data spectrum_h, spectrum_v;
      int h_re[64], h_im[64], v_re[64], v_im[64];
      real phase, chirp_re[128], chirp_im[128];
      int weight_re, weight_im, re, im, worst;
      longint duration;
      real drop;
      bit error;
      watchdog_cycles = 200000;
      start_up();

      // Full-scale random inputs, weights zero and at the disc edge
      note("arith: full-scale inputs");
      for (int c = 0; c < 8; c++) begin
        source[c] = new();
        source[c].full_scale = 1;
      end
      write_config(0, 4, 1, "arith");
      write_config(1, 4, 1, "arith");
      write_config(4, 0, 0, "arith");
      write_config(5, 15, 0, "arith");
      for (int k = 0; k < 128; k++) begin
        phase = 2.0 * 3.14159265 * real'((k * k * 7) % 128) / 128.0;
        weight_re = int'(reference::round_half_away(12287.0 * $cos(phase)));
        weight_im = int'(reference::round_half_away(12287.0 * $sin(phase)));
        write_weight(1, k, 0, weight_re, weight_im, 0, "arith: disc edge", duration);
        write_weight(1, k, 1, -weight_im, weight_re, 0, "arith: disc edge", duration);
        if (k % 4 == 0) begin
          write_weight(5, k, k % 8 == 0, 12288, 0, 0, "arith: disc edge", duration);
          write_weight(4, k, k % 8 == 4, 0, -12288, 0, "arith: disc edge", duration);
        end
      end
      for (int r = 0; r < 3; r++) for (int c = 0; c < 6; c++) stream.queue_burst(c, source[c]);
      wait_drain("arith");

      // Impulse against a constant-envelope chirp with aligned weights at the disc edge
      note("arith: worst-phase weights at the disc edge");
      for (int n = 0; n < 128; n++) begin
        phase = -3.14159265358979 * real'(n * n) / 128.0;
        chirp_re[n] = 2047.0 * $cos(phase);
        chirp_im[n] = 2047.0 * $sin(phase);
      end
      for (int c = 2; c < 4; c++) begin
        write_config(c, 4, 1, "arith");
        for (int n = 0; n < 64; n++) begin
          h_re[n] = 0;
          h_im[n] = 0;
          v_re[n] = int'(reference::round_half_away(chirp_re[n]));
          v_im[n] = int'(reference::round_half_away(chirp_im[n]));
        end
        if (c == 3) begin
          h_re = v_re;
          h_im = v_im;
          v_re = '{default: 0};
          v_im = '{default: 0};
        end
        stream.queue_samples(c, h_re, h_im, v_re, v_im);
        wait_drain("arith");

        // Next frame: chirp continues, impulse at the last sample
        next = new();
        next.channel = c;
        for (int n = 0; n < 64; n++) begin
          h_re[n] = 0;
          h_im[n] = 0;
          v_re[n] = int'(reference::round_half_away(chirp_re[64 + n]));
          v_im[n] = int'(reference::round_half_away(chirp_im[64 + n]));
        end
        h_re[63] = 2047;
        h_im[63] = 2047;
        if (c == 3) begin
          int swap_re[64], swap_im[64];
          swap_re = h_re;
          swap_im = h_im;
          h_re = v_re;
          h_im = v_im;
          v_re = swap_re;
          v_im = swap_im;
        end
        for (int n = 0; n < 64; n++) begin
          next.h_re[n] = score.overlap_h_re[c][n];
          next.h_im[n] = score.overlap_h_im[c][n];
          next.v_re[n] = score.overlap_v_re[c][n];
          next.v_im[n] = score.overlap_v_im[c][n];
          next.h_re[64 + n] = h_re[n];
          next.h_im[64 + n] = h_im[n];
          next.v_re[64 + n] = v_re[n];
          next.v_im[64 + n] = v_im[n];
        end
        spectrum_h = new();
        spectrum_v = new();
        reference::block_spectrum(next, spectrum_h, spectrum_v);
        for (int k = 0; k < 128; k++) begin
          if (c == 2) phase = $atan2(spectrum_h.im[k], spectrum_h.re[k]) - $atan2(spectrum_v.im[k], spectrum_v.re[k]);
          else phase = $atan2(spectrum_v.im[k], spectrum_v.re[k]) - $atan2(spectrum_h.im[k], spectrum_h.re[k]);
          weight_re = int'(reference::round_half_away(12287.0 * $cos(phase)));
          weight_im = int'(reference::round_half_away(12287.0 * $sin(phase)));
          write_weight(c, k, c == 3, weight_re, weight_im, 0, "arith: worst phase", duration);
        end
        stream.queue_samples(c, h_re, h_im, v_re, v_im);
        wait_drain("arith");
      end

      // Full-scale DC with the bin 0 weights turned onto the real axis
      note("arith: full-scale DC");
      write_config(6, 4, 1, "arith");
      write_weight(6, 0, 0, 8688, -8688, 0, "arith: DC", duration);
      write_weight(6, 0, 1, 8688, -8688, 0, "arith: DC", duration);
      for (int n = 0; n < 64; n++) begin
        h_re[n] = 2047;
        h_im[n] = 2047;
        v_re[n] = 2047;
        v_im[n] = 2047;
      end
      stream.queue_samples(6, h_re, h_im, v_re, v_im);
      stream.queue_samples(6, h_re, h_im, v_re, v_im);
      wait_drain("arith");
      note($sformatf("arith: peaks load %0d, forward %0d, canceller %0d, inverse %0d, before output rounding %0d",
                     peak_load, peak_forward, peak_cancel, peak_inverse, peak_output));
      if (peak_load > 23170 || peak_forward > 23170 || peak_cancel > 31859 || peak_inverse > 31859 || peak_output > 30367 || overflows != 0)
        fail("arith: a value exceeds the bound that the specification gives for its stage");
      if (peak_cancel < 24000 || peak_output < 15000)
        fail($sformatf("arith: the stimulus reaches only %0d in the canceller and %0d at the output", peak_cancel, peak_output));

      // Convergence to 0.35 on the real and the imaginary axis, both directions
      note("arith: convergence to a coupling of 0.35");
      for (int c = 0; c < 4; c++) begin
        source[c] = new();
        if (c < 2) source[c].noise_v = 1400.0;
        else source[c].noise_h = 1400.0;
        source[c].coupling_hv_re = (c == 0) ? 0.35 : 0.0;
        source[c].coupling_hv_im = (c == 1) ? 0.35 : 0.0;
        source[c].coupling_vh_re = (c == 2) ? 0.35 : 0.0;
        source[c].coupling_vh_im = (c == 3) ? -0.35 : 0.0;
        write_config(c, 1, 0, "arith");
        for (int k = 0; k < 128; k++) begin
          write_weight(c, k, 0, 0, 0, 0, "arith: clear", duration);
          write_weight(c, k, 1, 0, 0, 0, "arith: clear", duration);
        end
      end
      for (int r = 0; r < 14; r++) begin
        for (int c = 0; c < 4; c++) stream.queue_burst(c, source[c]);
        if (r % 7 == 6) begin
          wait_drain("arith");
          note($sformatf("arith: %0d convergence blocks per channel", r + 1));
        end
      end
      wait_drain("arith");
      worst = 0;
      for (int c = 0; c < 4; c++) begin
        int target_re, target_im;
        target_re = (c == 0 || c == 2) ? -11469 : 0;
        target_im = (c == 1) ? -11469 : ((c == 3) ? 11469 : 0);
        for (int k = 3; k < 128; k += 11) begin
          read_weight(c, k, c >= 2, re, im, error);
          if (error) fail("arith: weight read got ERROR");
          if ((re - target_re) * (re - target_re) + (im - target_im) * (im - target_im) > worst)
            worst = (re - target_re) * (re - target_re) + (im - target_im) * (im - target_im);
          if ((re - target_re) * (re - target_re) + (im - target_im) * (im - target_im) > 328 * 328)
            fail($sformatf("arith: channel %0d bin %0d weight (%0d, %0d) has not reached (%0d, %0d)", c, k, re, im, target_re, target_im));
          check_weight(c, k, c >= 2, "arith: converged weight");
        end
      end
      note($sformatf("arith: converged weights within %.1f LSB of the coupling", $sqrt(real'(worst))));
      check_errors("arith");
    endtask

    // Read the words of a case file, skipping comment lines
    task read_words(string path, output bit [63:0] words[$], output string header);
      int file, count;
      string line;
      bit [63:0] value;
      words.delete();
      header = "";
      file = $fopen(path, "r");
      if (file == 0) begin
        fail($sformatf("vectors: cannot open %s", path));
        return;
      end
      while (!$feof(file)) begin
        line = "";
        void'($fgets(line, file));
        if (line.len() == 0) continue;
        if (line.len() >= 2 && line.substr(0, 1) == "//") begin
          if (header == "" || line.substr(0, 10) != "// Generate") header = line;
          continue;
        end
        count = $sscanf(line, "%h", value);
        if (count == 1) words.push_back(value);
      end
      $fclose(file);
    endtask

    function block_output unpack_burst(bit [63:0] words[$], int first);
      block_output burst;
      burst = new();
      for (int n = 0; n < 64; n++) begin
        burst.h_re[n] = signed12(words[first + n][47:36]);
        burst.h_im[n] = signed12(words[first + n][35:24]);
        burst.v_re[n] = signed12(words[first + n][23:12]);
        burst.v_im[n] = signed12(words[first + n][11:0]);
      end
      return burst;
    endfunction

    function int count_differences(block_output got, block_output expected);
      count_differences = 0;
      for (int n = 0; n < 64; n++) if (!expected.agrees(n, got.h_re[n], got.h_im[n], got.v_re[n], got.v_im[n])) count_differences++;
    endfunction

    // Replay of the reference model's cases
    task test_vectors();
      bit [63:0] inputs[$], outputs[$], configs[$], weights[$], stages[$];
      string header, dump_header;
      int bursts, dump_burst, channel, differences, stage_errors, weight_errors, re, im;
      int overlap[8][64][4];
      int h_re[64], h_im[64], v_re[64], v_im[64];
      channel_model models[8];
      block_record block;
      block_output expected, from_model;
      frame_data frame;
      bit error;
      watchdog_cycles = 200000;

      // Load the cases
      read_words("tests/cases/bursts_in.hex", inputs, header);
      read_words("tests/cases/bursts_out.hex", outputs, header);
      read_words("tests/cases/channel_config.hex", configs, header);
      read_words("tests/cases/weights_channel1.hex", weights, header);
      read_words("tests/cases/stage_dump.hex", stages, dump_header);
      bursts = inputs.size() / 65;
      if (bursts == 0 || inputs.size() != outputs.size() || configs.size() != 8 || weights.size() != 256 || stages.size() != 16 * 256) begin
        fail($sformatf("vectors: case files have %0d, %0d, %0d, %0d and %0d words", inputs.size(), outputs.size(),
                       configs.size(), weights.size(), stages.size()));
        return;
      end
      if ($sscanf(dump_header, "// input burst %d", dump_burst) != 1) dump_burst = -1;
      note($sformatf("vectors: %0d bursts, stage dump of burst %0d", bursts, dump_burst));

      // Reference against the model, without the design
      for (int c = 0; c < 8; c++) begin
        models[c] = new();
        models[c].step = configs[c][3:0];
        models[c].freeze = configs[c][8];
        for (int n = 0; n < 64; n++) for (int part = 0; part < 4; part++) overlap[c][n][part] = 0;
      end
      differences = 0;
      stage_errors = 0;
      for (int b = 0; b < bursts; b++) begin
        channel = inputs[65 * b][2:0];
        block = new();
        block.channel = channel;
        for (int n = 0; n < 64; n++) begin
          block.h_re[n] = overlap[channel][n][0];
          block.h_im[n] = overlap[channel][n][1];
          block.v_re[n] = overlap[channel][n][2];
          block.v_im[n] = overlap[channel][n][3];
          block.h_re[64 + n] = signed12(inputs[65 * b + 1 + n][47:36]);
          block.h_im[64 + n] = signed12(inputs[65 * b + 1 + n][35:24]);
          block.v_re[64 + n] = signed12(inputs[65 * b + 1 + n][23:12]);
          block.v_im[64 + n] = signed12(inputs[65 * b + 1 + n][11:0]);
          overlap[channel][n] = '{block.h_re[64 + n], block.h_im[64 + n], block.v_re[64 + n], block.v_im[64 + n]};
        end
        reference::record = (b == dump_burst);
        reference::recorded.delete();
        expected = reference::run_block(block, models[channel]);
        reference::record = 0;
        from_model = unpack_burst(outputs, 65 * b + 1);
        if (outputs[65 * b][2:0] != channel) fail($sformatf("vectors: output burst %0d of the model has channel %0d", b, outputs[65 * b][2:0]));
        if (count_differences(expected, from_model) != 0) begin
          differences++;
          if (differences <= 3) fail($sformatf("vectors: reference and model differ in %0d samples of burst %0d (channel %0d)",
                                                count_differences(expected, from_model), b, channel));
        end

        // Compare every stage of the dumped burst
        if (b == dump_burst) begin
          for (int step = 0; step < 16; step++) begin
            for (int polarization = 0; polarization < 2; polarization++) begin
              int index;
              if (step == 0) index = polarization;
              else if (step <= 7) index = 2 + 7 * polarization + (step - 1);
              else if (step == 8) index = 16 + polarization;
              else index = 18 + 7 * polarization + (step - 9);
              frame = reference::recorded[index];
              for (int p = 0; p < 128; p++) begin
                bit [63:0] word;
                word = stages[256 * step + 128 * polarization + p];
                if (signed16(word[31:16]) != frame.re[p] || signed16(word[15:0]) != frame.im[p]) begin
                  stage_errors++;
                  if (stage_errors <= 3)
                    fail($sformatf("vectors: step %0d %s point %0d is (%0d, %0d) in the reference, (%0d, %0d) in the model",
                                   step, polarization ? "V" : "H", p, frame.re[p], frame.im[p], signed16(word[31:16]), signed16(word[15:0])));
                end
              end
            end
          end
        end
      end
      weight_errors = 0;
      for (int k = 0; k < 128; k++) begin
        if (weights[2 * k] != {models[1].hv_re[k][15:0], models[1].hv_im[k][15:0]} ||
            weights[2 * k + 1] != {models[1].vh_re[k][15:0], models[1].vh_im[k][15:0]}) weight_errors++;
      end
      if (weight_errors != 0) fail($sformatf("vectors: %0d weights of channel 1 differ between reference and model", weight_errors));
      note($sformatf("vectors: reference against model: %0d of %0d bursts differ, %0d stage values differ, %0d weights differ",
                     differences, bursts, stage_errors, weight_errors));

      // The design against both
      start_up();
      for (int c = 0; c < 8; c++) write_config(c, configs[c][3:0], configs[c][8], "vectors");
      score.keep_outputs = 1;
      for (int b = 0; b < bursts; b++) begin
        for (int n = 0; n < 64; n++) begin
          h_re[n] = signed12(inputs[65 * b + 1 + n][47:36]);
          h_im[n] = signed12(inputs[65 * b + 1 + n][35:24]);
          v_re[n] = signed12(inputs[65 * b + 1 + n][23:12]);
          v_im[n] = signed12(inputs[65 * b + 1 + n][11:0]);
        end
        stream.queue_samples(inputs[65 * b][2:0], h_re, h_im, v_re, v_im);
      end
      for (int quarter = 1; quarter <= 4; quarter++) begin
        while (score.blocks_checked < quarter * bursts / 4 && core_cycle < watchdog_cycles - 2000) @(posedge port.core_clk);
        note($sformatf("vectors: %0d of %0d bursts through the design", score.blocks_checked, bursts));
      end
      wait_drain("vectors");
      differences = 0;
      foreach (score.received[i]) begin
        int number;
        number = score.received_number[i];
        if (number >= bursts) continue;
        if (count_differences(score.received[i], unpack_burst(outputs, 65 * number + 1)) != 0) begin
          differences++;
          if (differences <= 3) fail($sformatf("vectors: design output of burst %0d differs from the model", number));
        end
      end
      if (score.received.size() != bursts) fail($sformatf("vectors: %0d output bursts for %0d input bursts", score.received.size(), bursts));
      weight_errors = 0;
      for (int k = 0; k < 256; k++) begin
        read_weight(1, k / 2, k % 2, re, im, error);
        if (error || weights[k] != {re[15:0], im[15:0]}) weight_errors++;
      end
      if (weight_errors != 0) fail($sformatf("vectors: %0d weights of channel 1 read over the bus differ from the model", weight_errors));
      note($sformatf("vectors: design against model: %0d bursts differ, %0d weights differ", differences, weight_errors));
      check_errors("vectors");
    endtask

    // Close the run with its verdict
    task finish_run();
      if (xpic_macro_pkg::violations > 0)
        fail($sformatf("macros: %0d access rule violations, first: %s", xpic_macro_pkg::violations, xpic_macro_pkg::first_violation));
      if (overflows > 0) fail($sformatf("reference: %0d values overflowed 16 bits", overflows));
      note($sformatf("end: %0d blocks checked, %0d failed, %0d errors", score.blocks_checked, score.blocks_failed, errors));
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endtask


    // Stop the run when it hangs
    task watchdog();
      forever begin
        @(posedge port.core_clk);
        if (core_cycle - test_start_cycle > watchdog_cycles) begin
          fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
          finish_run();
        end
      end
    endtask

    // Pick the tests, a comma-separated list, and run them in turn
    task start();
      string list, tests[$];
      int seed, first;
      list = "workload";
      seed = 1;
      void'($value$plusargs("test=%s", list));
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
      first = 0;
      for (int i = 0; i <= list.len(); i++) begin
        if (i == list.len() || list[i] == ",") begin
          tests.push_back(list.substr(first, i - 1));
          first = i + 1;
        end
      end
      note($sformatf("run: test %s, seed %0d, register map of release %s", list, seed, REVISION));
      fork
        stream.run();
        watchdog();
      join_none
      foreach (tests[i]) begin
        if (tests.size() > 1) note($sformatf("run: %s", tests[i]));
        test_start_cycle = core_cycle;
        run_test(tests[i]);
      end
      finish_run();
    endtask

    task run_test(string test);
      case (test)
        "workload": test_workload();
        "traffic": test_traffic();
        "release": test_release();
        "resets": test_resets();
        "bursts": test_bursts();
        "registers": test_registers();
        "collide": test_collide();
        "mbist": test_mbist();
        "mbist_fault": test_mbist_fault();
        "tap": test_tap();
        "arith": test_arith();
        "vectors": test_vectors();
        "trst": test_trst();
        "tap_walk": test_tap_walk();
        "regmap": test_regmap();
        default: fail($sformatf("run: unknown test %s", test));
      endcase
    endtask
  endclass

endpackage
