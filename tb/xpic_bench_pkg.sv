// Bench drivers and checkers
package xpic_bench_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import xpic_ref_pkg::*;
  import xpic_regmap_pkg::*;

  longint core_cycle = 0;
  int errors = 0;

  // Set from a scan shift until the core and fabric resets after it have been
  // released. The stream and bus outputs carry no valid transfers then, so the
  // checkers leave them unjudged.
  bit outputs_undefined = 0;

  // Set by a test to hold core_clk high after its next rising edge
  bit core_clock_held = 0;

  // Set while the bench's copy of the TAP state may differ from the design's
  bit tap_state_unknown = 0;

  // Report a failed check
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR [%0d] %s", core_cycle, message);
    if (errors == 40) $display("ERROR further errors are counted only");
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", core_cycle, message);
  endfunction

  function automatic int signed12(bit [11:0] value);
    return int'(value ^ 12'h800) - 2048;
  endfunction

  function automatic int signed16(bit [15:0] value);
    return int'(value ^ 16'h8000) - 32768;
  endfunction

  function automatic bit [15:0] weight_address(int channel, int bin, bit vh);
    return REG_WEIGHT_WINDOW + 16'(8 * (128 * channel + bin)) + (vh ? 16'd4 : 16'd0);
  endfunction

  function automatic bit [31:0] weight_word(int re, int im);
    return {re[15:0], im[15:0]};
  endfunction

  // One AHB transfer and its outcome
  class ahb_transfer;
    bit [1:0] trans = 2'b10;
    bit write = 0;
    bit [15:0] address = 0;
    bit [31:0] data = 0;
    bit [2:0] size = 3'd2;
    bit select = 1;
    bit [31:0] read_data = 0;
    bit error = 0;
    bit aborted = 0;
    bit done = 0;
    longint start_cycle = 0;
    longint end_cycle = 0;
    int wait_cycles = 0;
  endclass

  // Build a transfer; arguments are set after construction, because one
  // simulator passed zeros for function calls given as constructor arguments.
  function automatic ahb_transfer make_transfer(bit write, bit [15:0] address, bit [31:0] data = 0, bit [2:0] size = 3'd2);
    ahb_transfer item;
    item = new();
    item.write = write;
    item.address = address;
    item.data = data;
    item.size = size;
    return item;
  endfunction

  // AHB-Lite master with pipelined address and data phases
  class ahb_master;
    virtual xpic_ahb_if bus;
    semaphore lock;

    function new(virtual xpic_ahb_if bus);
      this.bus = bus;
      lock = new(1);
    endfunction

    // Drive the bus idle
    task automatic idle();
      bus.hsel <= 1'b0;
      bus.htrans <= 2'b00;
      bus.hwrite <= 1'b0;
    endtask

    // Run a sequence of transfers back to back; call just after a clock edge
    task automatic run_now(ahb_transfer list[$]);
      int address_index;
      int data_index;
      bit error_seen;
      address_index = 0;
      data_index = -1;
      error_seen = 0;

      // Present the first address phase
      present(list[0]);
      forever begin
        @(posedge bus.clk);
        if (!bus.reset_n) begin
          foreach (list[i]) if (!list[i].done) begin
            list[i].error = 1;
            list[i].aborted = 1;
            list[i].done = 1;
            list[i].end_cycle = core_cycle;
          end
          idle();
          break;
        end

        // Finish or hold the data phase
        if (data_index >= 0) begin
          if (!bus.hreadyout) begin
            if (bus.hresp) begin
              if (error_seen && !outputs_undefined) fail($sformatf("bus: ERROR first cycle repeated at 0x%04h", list[data_index].address));
              error_seen = 1;
            end else if (error_seen) begin
              if (!outputs_undefined) fail($sformatf("bus: ERROR response at 0x%04h dropped HRESP before HREADY", list[data_index].address));
              error_seen = 0;
            end
            list[data_index].wait_cycles++;
            continue;
          end
          list[data_index].read_data = bus.hrdata;
          list[data_index].error = bus.hresp;
          list[data_index].end_cycle = core_cycle;
          list[data_index].done = 1;
          if (bus.hresp && !error_seen && !outputs_undefined)
            fail($sformatf("bus: ERROR response at 0x%04h lasted one cycle", list[data_index].address));
          if (list[data_index].trans[1] == 1'b0 && (list[data_index].wait_cycles != 0 || bus.hresp) && !outputs_undefined)
            fail($sformatf("bus: IDLE or BUSY transfer at 0x%04h not answered with a zero-wait OKAY", list[data_index].address));
          error_seen = 0;
          data_index = -1;
        end else if (!bus.hreadyout) begin
          continue;
        end

        // Hand the accepted address phase to the data phase
        if (address_index < list.size()) begin
          data_index = address_index;
          address_index++;
          bus.hwdata <= list[data_index].data;
          if (address_index < list.size()) present(list[address_index]);
          else idle();
        end else begin
          break;
        end
      end
    endtask

    // Drive one address phase
    task automatic present(ahb_transfer item);
      item.start_cycle = core_cycle;
      bus.hsel <= item.select;
      bus.haddr <= item.address;
      bus.htrans <= item.trans;
      bus.hwrite <= item.write;
      bus.hsize <= item.size;
      bus.hburst <= 3'd0;
    endtask

    // Run a sequence from the next clock edge
    task automatic run(ahb_transfer list[$]);
      lock.get(1);
      @(posedge bus.clk);
      run_now(list);
      lock.put(1);
    endtask

    task automatic single(ahb_transfer item);
      ahb_transfer list[$];
      list.push_back(item);
      run(list);
    endtask

    task automatic read(bit [15:0] address, output bit [31:0] data, output bit error);
      ahb_transfer item;
      item = make_transfer(0, address);
      single(item);
      data = item.read_data;
      error = item.error;
    endtask

    task automatic write(bit [15:0] address, bit [31:0] data, output bit error);
      ahb_transfer item;
      item = make_transfer(1, address, data);
      single(item);
      error = item.error;
    endtask

    // Read and compare the masked bits
    task automatic expect_read(bit [15:0] address, bit [31:0] mask, bit [31:0] expected, string name);
      bit [31:0] data;
      bit error;
      read(address, data, error);
      if (error) fail($sformatf("%s: read of 0x%04h got ERROR", name, address));
      else if ((data & mask) != (expected & mask))
        fail($sformatf("%s: read 0x%08h at 0x%04h, expected 0x%08h under mask 0x%08h", name, data, address, expected, mask));
    endtask

    task automatic expect_write(bit [15:0] address, bit [31:0] data, bit expect_error, string name);
      bit error;
      write(address, data, error);
      if (error != expect_error)
        fail($sformatf("%s: write of 0x%08h to 0x%04h got %s", name, data, address, error ? "ERROR" : "OKAY"));
    endtask
  endclass

  // IEEE 1149.1 master driving TMS and TDI on the falling edge
  class tap_master;
    virtual xpic_tap_if port;
    semaphore lock;

    function new(virtual xpic_tap_if port);
      this.port = port;
      lock = new(1);
    endfunction

    task automatic step(bit tms, bit tdi, output bit tdo);
      @(negedge port.tck);
      port.tms <= tms;
      port.tdi <= tdi;
      @(posedge port.tck);
      tdo = port.tdo;
    endtask

    task automatic move(bit tms);
      bit tdo;
      step(tms, 1'b0, tdo);
    endtask

    // Reach Run-Test/Idle through Test-Logic-Reset
    task automatic logic_reset();
      lock.get(1);
      repeat (5) move(1'b1);
      move(1'b0);
      lock.put(1);
    endtask

    // Pulse TRST and return to Run-Test/Idle
    task automatic hard_reset(int cycles = 2);
      lock.get(1);
      @(negedge port.tck);
      #7.1;
      port.trst_n <= 1'b0;
      port.tms <= 1'b1;
      repeat (cycles) @(negedge port.tck);
      #3.3;
      port.trst_n <= 1'b1;
      move(1'b0);
      lock.put(1);
    endtask

    // Shift the instruction register from Run-Test/Idle
    task automatic shift_ir(bit [3:0] code, output bit [3:0] captured);
      bit tdo;
      lock.get(1);
      move(1'b1);
      move(1'b1);
      move(1'b0);
      move(1'b0);
      for (int i = 0; i < 4; i++) begin
        step(i == 3, code[i], tdo);
        captured[i] = tdo;
      end
      move(1'b1);
      move(1'b0);
      lock.put(1);
    endtask

    // Shift a data register from Run-Test/Idle, optionally pausing midway
    task automatic shift_dr(bit [255:0] data_in, int length, output bit [255:0] data_out, input int pause_at = -1);
      bit tdo;
      lock.get(1);
      data_out = '0;
      move(1'b1);
      move(1'b0);
      move(1'b0);
      for (int i = 0; i < length; i++) begin
        if (i == pause_at) begin
          move(1'b0);
          move(1'b0);
          move(1'b1);
          move(1'b0);
        end
        step(i == length - 1 || i == pause_at - 1, data_in[i], tdo);
        data_out[i] = tdo;
      end
      move(1'b1);
      move(1'b0);
      lock.put(1);
    endtask

    task automatic instruction(bit [3:0] code, string name);
      bit [3:0] captured;
      shift_ir(code, captured);
      if (captured != 4'b0001) fail($sformatf("tap: Capture-IR gave %b loading %s, expected 0001", captured, name));
    endtask
  endclass

  // TAP controller states of IEEE 1149.1
  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(tap_state_t state, bit tms);
    case (state)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPDATE_IR : SHIFT_IR;
      default: return tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // TAP instruction codes
  localparam bit [3:0] CODE_IDCODE = 4'b0001;
  localparam bit [3:0] CODE_SCAN_MODE = 4'b1000;
  localparam bit [3:0] CODE_MBIST_CTRL = 4'b1001;
  localparam bit [3:0] CODE_MBIST_STATUS = 4'b1010;
  localparam bit [3:0] CODE_BYPASS = 4'b1111;

  // Codes with side effects beyond their data register, which the TAP walk never selects
  function automatic bit tap_private(bit [3:0] code);
    return code == CODE_SCAN_MODE || code == CODE_MBIST_CTRL || code == CODE_MBIST_STATUS;
  endfunction

  // The TAP as its ports show it: state, instruction, and the instruction and data shift registers.
  // The data register is IDCODE's 32 bits, else one bypass bit; a private code counts as bypass.
  typedef struct {
    tap_state_t state;
    bit [3:0] instruction;
    bit [3:0] ir;
    bit [31:0] dr;
  } tap_view_t;

  // One TCK cycle: TDO as driven in the state, then the rising edge with TMS and TDI
  function automatic tap_view_t tap_clock(tap_view_t view, bit tms, bit tdi, output bit tdo);
    tap_view_t next;
    next = view;
    tdo = (view.state == SHIFT_IR) ? view.ir[0] : (view.state == SHIFT_DR) ? view.dr[0] : 1'b0;
    case (view.state)
      TEST_LOGIC_RESET: next.instruction = CODE_IDCODE;
      CAPTURE_IR: next.ir = 4'b0001;
      SHIFT_IR: next.ir = {tdi, view.ir[3:1]};
      UPDATE_IR: next.instruction = view.ir;
      CAPTURE_DR: next.dr = (view.instruction == CODE_IDCODE) ? IDCODE : 32'h0;
      SHIFT_DR: next.dr = (view.instruction == CODE_IDCODE) ? {tdi, view.dr[31:1]} : {31'h0, tdi};
      default: ;
    endcase
    next.state = tap_next(view.state, tms);
    return next;
  endfunction

  // Channel signal: tones, noise and cross-polar coupling
  class channel_source;
    longint index = 0;
    int tone_bins_h[$];
    int tone_bins_v[$];
    real tone_phase_h[$];
    real tone_phase_v[$];
    real tone_amplitude_h = 0.0;
    real tone_amplitude_v = 0.0;
    real noise_h = 0.0;
    real noise_v = 0.0;
    real coupling_hv_re = 0.0;
    real coupling_hv_im = 0.0;
    real coupling_vh_re = 0.0;
    real coupling_vh_im = 0.0;
    bit full_scale = 0;

    // Sources of the last sample, before coupling
    real source_h_re, source_h_im, source_v_re, source_v_im;

    function real uniform(real amplitude);
      return amplitude * (real'($urandom_range(2000000)) / 1000000.0 - 1.0);
    endfunction

    function int limit(real value);
      longint rounded;
      rounded = reference::round_half_away(value);
      if (rounded > 2047) return 2047;
      if (rounded < -2048) return -2048;
      return int'(rounded);
    endfunction

    function void add_tones(bit vertical, int count, int first_bin, int spacing);
      for (int t = 0; t < count; t++) begin
        if (vertical) begin
          tone_bins_v.push_back((first_bin + t * spacing) % 128);
          tone_phase_v.push_back(uniform(3.14159265));
        end else begin
          tone_bins_h.push_back((first_bin + t * spacing) % 128);
          tone_phase_h.push_back(uniform(3.14159265));
        end
      end
    endfunction

    function void next(output int h_re, output int h_im, output int v_re, output int v_im);
      real angle;
      real h_total_re, h_total_im, v_total_re, v_total_im;
      if (full_scale) begin
        h_re = $urandom_range(1) ? 2047 : -2048;
        h_im = $urandom_range(1) ? 2047 : -2048;
        v_re = $urandom_range(1) ? 2047 : -2048;
        v_im = $urandom_range(1) ? 2047 : -2048;
        source_h_re = h_re;
        source_h_im = h_im;
        source_v_re = v_re;
        source_v_im = v_im;
        index++;
        return;
      end
      source_h_re = uniform(noise_h);
      source_h_im = uniform(noise_h);
      source_v_re = uniform(noise_v);
      source_v_im = uniform(noise_v);
      foreach (tone_bins_h[t]) begin
        angle = 2.0 * 3.14159265358979 * real'(tone_bins_h[t]) * real'(index % 128) / 128.0 + tone_phase_h[t];
        source_h_re += tone_amplitude_h * $cos(angle);
        source_h_im += tone_amplitude_h * $sin(angle);
      end
      foreach (tone_bins_v[t]) begin
        angle = 2.0 * 3.14159265358979 * real'(tone_bins_v[t]) * real'(index % 128) / 128.0 + tone_phase_v[t];
        source_v_re += tone_amplitude_v * $cos(angle);
        source_v_im += tone_amplitude_v * $sin(angle);
      end
      h_total_re = source_h_re + coupling_hv_re * source_v_re - coupling_hv_im * source_v_im;
      h_total_im = source_h_im + coupling_hv_re * source_v_im + coupling_hv_im * source_v_re;
      v_total_re = source_v_re + coupling_vh_re * source_h_re - coupling_vh_im * source_h_im;
      v_total_im = source_v_im + coupling_vh_re * source_h_im + coupling_vh_im * source_h_re;
      h_re = limit(h_total_re);
      h_im = limit(h_total_im);
      v_re = limit(v_total_re);
      v_im = limit(v_total_im);
      index++;
    endfunction
  endclass

  // Sources of one burst, kept for the cancellation figures
  class burst_sources;
    int channel;
    real h_re[64];
    real h_im[64];
    real v_re[64];
    real v_im[64];
  endclass

  // A change of weights, step or freeze made over the bus
  class config_event;
    longint start_cycle;
    longint end_cycle;
    bit is_weight;
    int bin;
    bit vh;
    int value_re;
    int value_im;
    int step;
    bit freeze;
  endclass

  // One way the design may have processed a block
  class candidate;
    channel_model state;
    block_output expected;
    bit alive;
    int matched;
  endclass

  // Stream scoreboard against the reference
  class scoreboard;
    // Overlap buffer and burst assembly
    int overlap_h_re[8][64];
    int overlap_h_im[8][64];
    int overlap_v_re[8][64];
    int overlap_v_im[8][64];
    bit in_burst = 0;
    int burst_channel = 0;
    int burst_count = 0;
    block_record building;
    int block_count = 0;
    int completed[8];
    longint last_completion = 0;
    bit expect_short = 0;
    bit expect_long = 0;
    int short_bursts = 0;
    int stray_samples = 0;
    block_record pending[$];

    // Output burst in progress
    bit out_active = 0;
    int out_index = 0;
    block_record current;
    candidate candidates[$];
    int output_bursts = 0;
    longint out_first_cycle = 0;
    longint last_output_cycle = 0;

    // Possible states of each channel, and the bus changes not yet applied to all
    channel_model hypotheses[8][$];
    config_event events[8][$];

    // Results
    longint max_latency = 0;
    longint channel_latency[8];
    longint first_output_cycles[$];
    int blocks_checked = 0;
    int blocks_failed = 0;
    bit keep_outputs = 0;
    block_output received[$];
    int received_channel[$];
    int received_number[$];
    int largest_hypotheses = 1;

    function new();
      reset_core();
    endfunction

    // Core reset: frames in flight, overlap samples, weights and settings are lost
    function void reset_core();
      channel_model fresh;
      for (int c = 0; c < 8; c++) begin
        for (int n = 0; n < 64; n++) begin
          overlap_h_re[c][n] = 0;
          overlap_h_im[c][n] = 0;
          overlap_v_re[c][n] = 0;
          overlap_v_im[c][n] = 0;
        end
        hypotheses[c].delete();
        fresh = new();
        fresh.step = REG_CHAN_CFG_RESET[3:0];
        fresh.freeze = REG_CHAN_CFG_RESET[8];
        hypotheses[c].push_back(fresh);
        events[c].delete();
      end
      pending.delete();
      candidates.delete();
      in_burst = 0;
      out_active = 0;
      out_index = 0;
      expect_short = 0;
      expect_long = 0;
    endfunction

    // MBIST: frames not yet sent are discarded, weights and overlap samples cleared
    function void mbist_clear();
      if (out_active) fail("mbist: an output burst was still open when the run ended");
      pending.delete();
      candidates.delete();
      out_active = 0;
      in_burst = 0;
      for (int c = 0; c < 8; c++) begin
        for (int n = 0; n < 64; n++) begin
          overlap_h_re[c][n] = 0;
          overlap_h_im[c][n] = 0;
          overlap_v_re[c][n] = 0;
          overlap_v_im[c][n] = 0;
        end
        for (int h = 0; h < hypotheses[c].size(); h++) begin
          while (hypotheses[c][h].next_event < events[c].size()) begin
            apply(hypotheses[c][h], events[c][hypotheses[c][h].next_event]);
            hypotheses[c][h].next_event++;
          end
          hypotheses[c][h].clear_weights();
        end
        prune(c);
      end
    endfunction

    function void add_event(int channel, config_event item);
      events[channel].push_back(item);
    endfunction

    function void apply(channel_model state, config_event item);
      if (item.is_weight) begin
        if (item.vh) begin
          state.vh_re[item.bin] = item.value_re;
          state.vh_im[item.bin] = item.value_im;
        end else begin
          state.hv_re[item.bin] = item.value_re;
          state.hv_im[item.bin] = item.value_im;
        end
      end else begin
        state.step = item.step;
        state.freeze = item.freeze;
      end
    endfunction

    // Drop repeated hypotheses
    function void prune(int channel);
      channel_model kept[$];
      bit repeated;
      for (int h = 0; h < hypotheses[channel].size(); h++) begin
        repeated = 0;
        foreach (kept[k]) if (kept[k].same(hypotheses[channel][h])) repeated = 1;
        if (!repeated && kept.size() < 8) kept.push_back(hypotheses[channel][h]);
      end
      hypotheses[channel] = kept;
    endfunction

    // No block of the channel is being loaded, waiting or sent
    function bit quiet(int channel);
      if (in_burst && burst_channel == channel) return 0;
      if (out_active && current.channel == channel) return 0;
      foreach (pending[i]) if (pending[i].channel == channel) return 0;
      return 1;
    endfunction

    // Weight of a quiet channel as every hypothesis has it; returns 0 when they differ
    function bit known_weight(int channel, int bin, bit vh, output int re, output int im);
      channel_model state;
      re = 0;
      im = 0;
      for (int h = 0; h < hypotheses[channel].size(); h++) begin
        state = hypotheses[channel][h].copy();
        while (state.next_event < events[channel].size()) begin
          apply(state, events[channel][state.next_event]);
          state.next_event++;
        end
        if (h == 0) begin
          re = vh ? state.vh_re[bin] : state.hv_re[bin];
          im = vh ? state.vh_im[bin] : state.hv_im[bin];
        end else if (re != (vh ? state.vh_re[bin] : state.hv_re[bin]) || im != (vh ? state.vh_im[bin] : state.hv_im[bin])) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Accepted input sample
    function void input_sample(bit first, int channel, int h_re, int h_im, int v_re, int v_im);
      int n;
      if (first) begin
        if (in_burst) begin
          expect_short = 1;
          short_bursts++;
        end
        in_burst = 1;
        burst_channel = channel;
        burst_count = 0;
        building = new();
        building.channel = channel;
        building.first_in_cycle = core_cycle;
      end else if (!in_burst) begin
        expect_long = 1;
        stray_samples++;
        return;
      end

      // Old sample from the overlap buffer, new one written back
      n = burst_count;
      building.h_re[n] = overlap_h_re[burst_channel][n];
      building.h_im[n] = overlap_h_im[burst_channel][n];
      building.v_re[n] = overlap_v_re[burst_channel][n];
      building.v_im[n] = overlap_v_im[burst_channel][n];
      building.h_re[64 + n] = h_re;
      building.h_im[64 + n] = h_im;
      building.v_re[64 + n] = v_re;
      building.v_im[64 + n] = v_im;
      overlap_h_re[burst_channel][n] = h_re;
      overlap_h_im[burst_channel][n] = h_im;
      overlap_v_re[burst_channel][n] = v_re;
      overlap_v_im[burst_channel][n] = v_im;
      burst_count++;

      // Complete block
      if (burst_count == 64) begin
        building.last_in_cycle = core_cycle;
        building.number = block_count;
        block_count++;
        completed[burst_channel]++;
        last_completion = core_cycle;
        pending.push_back(building);
        in_burst = 0;
      end
    endfunction

    // Work out every way the next block may have been processed
    function void open_block();
      channel_model base, trial;
      int channel, first_open, last_open;
      candidate option;
      current = pending.pop_front();
      channel = current.channel;
      candidates.delete();
      for (int h = 0; h < hypotheses[channel].size(); h++) begin
        base = hypotheses[channel][h].copy();
        while (base.next_event < events[channel].size() &&
               events[channel][base.next_event].end_cycle <= current.last_in_cycle) begin
          apply(base, events[channel][base.next_event]);
          base.next_event++;
        end
        first_open = base.next_event;
        last_open = first_open;
        while (last_open < events[channel].size() && events[channel][last_open].start_cycle < core_cycle) last_open++;
        for (int p = first_open; p <= last_open; p++) begin
          trial = base.copy();
          for (int e = first_open; e < p; e++) apply(trial, events[channel][e]);
          trial.next_event = p;
          option = new();
          option.expected = reference::run_block(current, trial);
          option.state = trial;
          option.alive = 1;
          option.matched = 0;
          candidates.push_back(option);
        end
      end
    endfunction

    // Output sample taken by the switch
    function void output_sample(bit first, int channel, int h_re, int h_im, int v_re, int v_im);
      int alive_count, best;
      if (first) begin
        if (out_active) fail($sformatf("output: burst of block %0d cut after %0d samples", current.number, out_index));
        if (pending.size() == 0) begin
          fail($sformatf("output: burst of channel %0d with no block expected", channel));
          out_active = 0;
          return;
        end
        open_block();
        out_active = 1;
        out_index = 0;
        out_first_cycle = core_cycle;
        output_bursts++;
        first_output_cycles.push_back(core_cycle);
        if (core_cycle - current.last_in_cycle > max_latency) max_latency = core_cycle - current.last_in_cycle;
        channel_latency[current.channel] = core_cycle - current.last_in_cycle;
        if (keep_outputs) begin
          block_output copy;
          copy = new();
          received.push_back(copy);
          received_channel.push_back(current.channel);
          received_number.push_back(current.number);
        end
      end else if (!out_active) begin
        fail($sformatf("output: sample of channel %0d outside a burst", channel));
        return;
      end
      last_output_cycle = core_cycle;

      if (channel != current.channel)
        fail($sformatf("output: block %0d sample %0d has channel %0d, expected %0d", current.number, out_index, channel, current.channel));
      if (keep_outputs) begin
        received[$].h_re[out_index] = h_re;
        received[$].h_im[out_index] = h_im;
        received[$].v_re[out_index] = v_re;
        received[$].v_im[out_index] = v_im;
      end

      // Compare against every live candidate
      alive_count = 0;
      best = 0;
      foreach (candidates[i]) begin
        if (candidates[i].alive) begin
          if (candidates[i].expected.agrees(out_index, h_re, h_im, v_re, v_im)) candidates[i].matched++;
          else candidates[i].alive = 0;
        end
        if (candidates[i].alive) alive_count++;
        if (candidates[i].matched > candidates[best].matched) best = i;
      end
      if (alive_count == 0 && candidates[best].matched == out_index) begin
        fail($sformatf("output: block %0d channel %0d sample %0d is H (%0d, %0d) V (%0d, %0d), expected H (%0d, %0d) V (%0d, %0d)",
                       current.number, current.channel, out_index, h_re, h_im, v_re, v_im,
                       candidates[best].expected.h_re[out_index], candidates[best].expected.h_im[out_index],
                       candidates[best].expected.v_re[out_index], candidates[best].expected.v_im[out_index]));
        blocks_failed++;
      end
      out_index++;

      // Close the burst and keep the states that fit it
      if (out_index == 64) begin
        out_active = 0;
        blocks_checked++;
        hypotheses[current.channel].delete();
        foreach (candidates[i]) if (candidates[i].alive) hypotheses[current.channel].push_back(candidates[i].state);
        if (hypotheses[current.channel].size() == 0) hypotheses[current.channel].push_back(candidates[best].state);
        prune(current.channel);
        if (hypotheses[current.channel].size() > largest_hypotheses) largest_hypotheses = hypotheses[current.channel].size();
      end
    endfunction
  endclass

  // One entry of the input driver: a sample or a gap
  typedef struct {
    bit gap;
    int cycles;
    bit first;
    int channel;
    int h_re;
    int h_im;
    int v_re;
    int v_im;
  } input_item;

  // Drives and watches both sample streams at every core clock edge
  class stream_port;
    virtual xpic_stream_if port;
    scoreboard score;
    input_item input_queue[$];
    bit input_hold = 0;
    bit flush_input = 0;
    int gap_left = 0;

    // Output ready policy: 0 high, 1 low, 2 random
    int out_ready_mode = 0;
    int out_ready_percent = 100;

    bit held_valid = 0;
    bit [51:0] held_data = '0;
    longint release_cycles = 0;
    longint reset_cycles = 0;
    longint in_ready_high_cycles = 0;
    longint in_ready_rise_cycle = 0;
    realtime in_ready_rise_time = 0;
    longint in_ready_fall_cycle = 0;
    bit in_ready_before = 0;
    longint first_accepted_cycle = 0;
    realtime edge_time = 0;
    realtime core_period = 0;
    int loads_started = 0;
    bit mbist_clear_armed = 0;

    function new(virtual xpic_stream_if port, scoreboard score);
      this.port = port;
      this.score = score;
    endfunction

    task run();
      forever begin
        @(posedge port.core_clk);
        clock_edge();
      end
    endtask

    function void clock_edge();
      input_item item;
      core_cycle++;
      if (edge_time > 0) core_period = $realtime - edge_time;
      edge_time = $realtime;

      // Ports held during core reset and the clear after it
      if (!port.core_rst_n) begin
        release_cycles = 0;
        reset_cycles++;
        if (reset_cycles > 1 && !outputs_undefined && port.in_ready !== 1'b0) fail("reset: in_ready is not low during core reset");
        if (reset_cycles > 1 && !outputs_undefined && port.out_valid !== 1'b0) fail("reset: out_valid is not low during core reset");
      end else begin
        reset_cycles = 0;
        release_cycles++;
        if (port.in_ready === 1'b1 && release_cycles < 256)
          fail($sformatf("reset: in_ready rose %0d cycles after core reset, before the 256-cycle clear", release_cycles));
        if (release_cycles > 4 && !outputs_undefined && ($isunknown(port.in_ready) || $isunknown(port.out_valid)))
          fail("reset: in_ready or out_valid unknown after core reset");
        if (release_cycles == 8) xpic_macro_pkg::checks = 1;
      end
      if (port.in_ready === 1'b1) in_ready_high_cycles++;
      if (port.in_ready === 1'b1 && !in_ready_before) begin
        in_ready_rise_cycle = core_cycle;
        in_ready_rise_time = $realtime;
      end
      if (port.in_ready !== 1'b1 && in_ready_before) in_ready_fall_cycle = core_cycle;
      in_ready_before = (port.in_ready === 1'b1);

      // End of an MBIST run: frames discarded, macros cleared
      if (mbist_clear_armed && port.core_rst_n && port.in_ready === 1'b1) begin
        score.mbist_clear();
        mbist_clear_armed = 0;
      end

      // No MBIST run while in_ready is high
      xpic_macro_pkg::bist_idle = port.core_rst_n && port.in_ready === 1'b1 && !outputs_undefined;

      // Input transfer
      if (port.core_rst_n && port.in_valid && port.in_ready === 1'b1) begin
        if (port.in_first) begin
          first_accepted_cycle = core_cycle;
          loads_started++;
          xpic_macro_pkg::banks_idle = 0;
        end
        score.input_sample(port.in_first, port.in_chan, signed12(port.in_h_i), signed12(port.in_h_q),
                           signed12(port.in_v_i), signed12(port.in_v_q));
      end

      // Output transfer and the valid rule
      if (port.core_rst_n && !outputs_undefined) begin
        if (held_valid && (port.out_valid !== 1'b1 ||
            {port.out_first, port.out_chan, port.out_h_i, port.out_h_q, port.out_v_i, port.out_v_q} !== held_data))
          fail("output: out_valid fell or the sample changed before it was taken");
        if (port.out_valid === 1'b1 && port.out_ready)
          score.output_sample(port.out_first, port.out_chan, signed12(port.out_h_i), signed12(port.out_h_q),
                              signed12(port.out_v_i), signed12(port.out_v_q));
        held_valid = (port.out_valid === 1'b1) && !port.out_ready;
        held_data = {port.out_first, port.out_chan, port.out_h_i, port.out_h_q, port.out_v_i, port.out_v_q};
      end else begin
        held_valid = 0;
      end

      // Next input sample or gap
      if (flush_input) begin
        input_queue.delete();
        gap_left = 0;
        port.in_valid <= 1'b0;
        flush_input = 0;
      end else if (port.in_valid && port.in_ready !== 1'b1) begin
        // hold the sample
      end else if (gap_left > 0) begin
        gap_left--;
        port.in_valid <= 1'b0;
      end else if (input_queue.size() > 0 && !(input_hold && (input_queue[0].gap || input_queue[0].first))) begin
        item = input_queue.pop_front();
        if (item.gap) begin
          gap_left = item.cycles - 1;
          port.in_valid <= 1'b0;
          port.in_h_i <= 12'($urandom);
          port.in_v_q <= 12'($urandom);
        end else begin
          port.in_valid <= 1'b1;
          port.in_first <= item.first;
          port.in_chan <= 3'(item.channel);
          port.in_h_i <= 12'(item.h_re);
          port.in_h_q <= 12'(item.h_im);
          port.in_v_i <= 12'(item.v_re);
          port.in_v_q <= 12'(item.v_im);
        end
      end else begin
        port.in_valid <= 1'b0;
      end

      // Output ready policy
      case (out_ready_mode)
        0: port.out_ready <= 1'b1;
        1: port.out_ready <= 1'b0;
        default: port.out_ready <= ($urandom_range(99) < out_ready_percent);
      endcase
    endfunction

    // Queue one burst of a channel
    function void queue_burst(int channel, channel_source source, int length = 64, int gap_percent = 0,
                              burst_sources kept = null, bit mark_first = 1);
      input_item item;
      for (int n = 0; n < length; n++) begin
        if (gap_percent > 0 && $urandom_range(99) < gap_percent) queue_gap($urandom_range(1, 3));
        item.gap = 0;
        item.cycles = 0;
        item.first = mark_first && (n == 0);
        item.channel = item.first ? channel : $urandom_range(7);
        source.next(item.h_re, item.h_im, item.v_re, item.v_im);
        if (kept != null && n < 64) begin
          kept.channel = channel;
          kept.h_re[n] = source.source_h_re;
          kept.h_im[n] = source.source_h_im;
          kept.v_re[n] = source.source_v_re;
          kept.v_im[n] = source.source_v_im;
        end
        input_queue.push_back(item);
      end
    endfunction

    function void queue_gap(int cycles);
      input_item item;
      item.gap = 1;
      item.cycles = cycles;
      item.first = 0;
      item.channel = 0;
      item.h_re = 0;
      item.h_im = 0;
      item.v_re = 0;
      item.v_im = 0;
      input_queue.push_back(item);
    endfunction

    // Queue samples given in full
    function void queue_samples(int channel, int h_re[64], int h_im[64], int v_re[64], int v_im[64]);
      input_item item;
      for (int n = 0; n < 64; n++) begin
        item.gap = 0;
        item.cycles = 0;
        item.first = (n == 0);
        item.channel = item.first ? channel : $urandom_range(7);
        item.h_re = h_re[n];
        item.h_im = h_im[n];
        item.v_re = v_re[n];
        item.v_im = v_im[n];
        input_queue.push_back(item);
      end
    endfunction

    function bit input_idle();
      return input_queue.size() == 0 && gap_left == 0 && !port.in_valid;
    endfunction
  endclass

endpackage
