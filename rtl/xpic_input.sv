// Burst input and frame loader

module xpic_input (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic             in_first,
  input  logic [2:0]       in_chan,
  input  logic [11:0]      in_h_i,
  input  logic [11:0]      in_h_q,
  input  logic [11:0]      in_v_i,
  input  logic [11:0]      in_v_q,
  output logic             in_ready,

  input  logic             datapath_ready,
  input  logic [1:0]       forward_free,
  input  logic             hold,
  input  logic             clear,
  output logic             overlap_cleared,
  output logic             idle,
  output logic             load_done,
  output logic             load_pair,
  output logic [2:0]       load_channel,
  output logic             short_burst,
  output logic             long_burst,

  output logic [1:0]       overlap_enable,
  output logic [1:0]       overlap_write,
  output logic [1:0][7:0]  overlap_address,
  output logic [1:0][47:0] overlap_write_data,
  input  logic [1:0][47:0] overlap_read_data,

  output logic [3:0]       forward_enable,
  output logic [1:0][7:0]  forward_address_h,
  output logic [1:0][7:0]  forward_address_v,
  output logic [1:0][31:0] forward_data_h,
  output logic [1:0][31:0] forward_data_v
);

  localparam int DEPTH = 4;

  // One accepted sample of a burst
  typedef struct packed {
    logic [5:0]  index;
    logic [2:0]  channel;
    logic        pair;
    logic [47:0] data;
  } sample_t;

  // Input registers
  logic        sample_valid;
  logic        sample_ready;
  logic        sample_first;
  logic [2:0]  sample_channel;
  logic [47:0] sample_data;

  // Burst tracking at acceptance
  logic        accepted;
  logic        starts;
  logic        continues;
  logic        keep;
  logic        completes;
  logic [5:0]  sample_index;
  logic        burst_active;
  logic [5:0]  burst_count;
  logic [2:0]  burst_channel;
  logic        accept_pair;
  logic        active_next;
  logic [5:0]  count_next;
  logic [2:0]  channel_next;
  logic        pair_next;
  logic        burst_open;
  logic        pair_needed;
  logic        pair_ok;
  logic        room_ok;
  logic        ready_next;

  // Sample queue
  sample_t     queue [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  queue_count;
  logic [3:0]  queue_worst;
  sample_t     head;
  logic        head_valid;
  logic        issue;

  // Loader pipeline
  logic        stage_valid [1:3];
  sample_t     stage [1:3];
  logic        last_macro;
  logic        overlap_clearing;
  logic [7:0]  clear_address;
  logic [47:0] old_sample;
  logic        point_parity;

  // Register the stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_ready <= 1'b0;
    end else begin
      sample_valid <= in_valid;
      sample_ready <= in_ready;
    end
  end

  always_ff @(posedge clk) begin
    sample_first <= in_first;
    sample_channel <= in_chan;
    sample_data <= {in_h_i, in_h_q, in_v_i, in_v_q};
  end

  // Classify the accepted sample
  assign accepted = sample_valid & sample_ready;
  assign starts = accepted & sample_first;
  assign continues = accepted & ~sample_first & burst_active;
  assign keep = starts | continues;
  assign sample_index = starts ? 6'd0 : burst_count;
  assign completes = keep & (sample_index == 6'd63);

  // Advance the burst
  always_comb begin
    active_next = burst_active;
    count_next = burst_count;
    channel_next = burst_channel;
    pair_next = accept_pair;
    if (keep) begin
      active_next = ~completes;
      count_next = sample_index + 6'd1;
      pair_next = accept_pair ^ completes;
    end
    if (starts) begin
      channel_next = sample_channel;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
      burst_count <= 6'd0;
      burst_channel <= 3'd0;
      accept_pair <= 1'b0;
      short_burst <= 1'b0;
      long_burst <= 1'b0;
    end else if (clear) begin
      burst_active <= 1'b0;
      burst_count <= 6'd0;
      accept_pair <= 1'b0;
      short_burst <= 1'b0;
      long_burst <= 1'b0;
    end else begin
      burst_active <= active_next;
      burst_count <= count_next;
      burst_channel <= channel_next;
      accept_pair <= pair_next;
      short_burst <= starts & burst_active;
      long_burst <= accepted & ~sample_first & ~burst_active;
    end
  end

  // Decide the next in_ready
  // The sample now on the port is not seen yet, so in_ready assumes it was
  // taken and would end the burst.
  assign burst_open = active_next & ~((count_next == 6'd63) & in_ready);
  assign pair_needed = active_next ? ~pair_next : pair_next;
  assign pair_ok = burst_open | forward_free[pair_needed];
  assign queue_worst = {1'b0, queue_count} + {3'd0, keep} + {3'd0, in_ready} + 4'd1 - {3'd0, issue};
  assign room_ok = queue_worst <= 4'(DEPTH);
  assign ready_next = datapath_ready & overlap_cleared & pair_ok & room_ok & (burst_open | ~hold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_next & ~clear;
    end
  end

  // Queue kept samples
  assign head = queue[read_pointer];
  assign head_valid = queue_count != 3'd0;
  assign issue = head_valid & ~overlap_clearing & ~(stage_valid[1] & (last_macro == head.index[0]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      queue_count <= 3'd0;
    end else if (clear) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, keep};
      read_pointer <= read_pointer + {1'b0, issue};
      queue_count <= queue_count + {2'd0, keep} - {2'd0, issue};
    end
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      queue[write_pointer] <= '{
        index: sample_index,
        channel: channel_next,
        pair: accept_pair,
        data: sample_data
      };
    end
  end

  // Run the loader pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[1] <= 1'b0;
      stage_valid[2] <= 1'b0;
      stage_valid[3] <= 1'b0;
    end else if (clear) begin
      stage_valid[1] <= 1'b0;
      stage_valid[2] <= 1'b0;
      stage_valid[3] <= 1'b0;
    end else begin
      stage_valid[1] <= issue;
      stage_valid[2] <= stage_valid[1];
      stage_valid[3] <= stage_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    stage[1] <= head;
    stage[2] <= stage[1];
    stage[3] <= stage[2];
  end

  assign last_macro = stage[1].index[0];

  // Clear overlap after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overlap_clearing <= 1'b1;
      overlap_cleared <= 1'b0;
      clear_address <= 8'd0;
    end else if (overlap_clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        overlap_clearing <= 1'b0;
        overlap_cleared <= 1'b1;
      end
    end
  end

  // Read old, then write new
  // Each macro sees at most one access per cycle because the queue head
  // waits a cycle when it needs the macro that is writing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overlap_enable <= 2'b00;
      overlap_write <= 2'b00;
    end else begin
      for (int macro = 0; macro < 2; macro++) begin
        if (overlap_clearing) begin
          overlap_enable[macro] <= 1'b1;
          overlap_write[macro] <= 1'b1;
        end else if (issue && head.index[0] == macro[0]) begin
          overlap_enable[macro] <= 1'b1;
          overlap_write[macro] <= 1'b0;
        end else if (stage_valid[1] && last_macro == macro[0]) begin
          overlap_enable[macro] <= 1'b1;
          overlap_write[macro] <= 1'b1;
        end else begin
          overlap_enable[macro] <= 1'b0;
          overlap_write[macro] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      if (overlap_clearing) begin
        overlap_address[macro] <= clear_address;
        overlap_write_data[macro] <= 48'd0;
      end else if (issue && head.index[0] == macro[0]) begin
        overlap_address[macro] <= {head.channel, head.index[5:1]};
      end else begin
        overlap_address[macro] <= {stage[1].channel, stage[1].index[5:1]};
        overlap_write_data[macro] <= stage[1].data;
      end
    end
  end

  // Load points n and n + 64
  assign old_sample = overlap_read_data[stage[3].index[0]];
  assign point_parity = ^stage[3].index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_enable <= 4'd0;
      load_done <= 1'b0;
    end else if (clear) begin
      forward_enable <= 4'd0;
      load_done <= 1'b0;
    end else begin
      forward_enable <= stage_valid[3] ? (stage[3].pair ? 4'b1100 : 4'b0011) : 4'd0;
      load_done <= stage_valid[3] & (stage[3].index == 6'd63);
    end
  end

  always_ff @(posedge clk) begin
    load_pair <= stage[3].pair;
    load_channel <= stage[3].channel;
    for (int bank = 0; bank < 2; bank++) begin
      if (point_parity == bank[0]) begin
        forward_address_h[bank] <= {2'b00, 1'b0, stage[3].index[5:1]};
        forward_address_v[bank] <= {2'b01, 1'b0, stage[3].index[5:1]};
        forward_data_h[bank] <= widen(old_sample[47:24]);
        forward_data_v[bank] <= widen(old_sample[23:0]);
      end else begin
        forward_address_h[bank] <= {2'b00, 1'b1, stage[3].index[5:1]};
        forward_address_v[bank] <= {2'b01, 1'b1, stage[3].index[5:1]};
        forward_data_h[bank] <= widen(stage[3].data[47:24]);
        forward_data_v[bank] <= widen(stage[3].data[23:0]);
      end
    end
  end

  // Report a stop at a burst boundary
  assign idle = ~burst_active & ~in_ready & ~accepted & ~head_valid & ~stage_valid[1] & ~stage_valid[2]
              & ~stage_valid[3] & ~overlap_clearing & (overlap_enable == 2'b00) & (forward_enable == 4'd0);

  // Widen a sample to bank format
  function automatic logic [31:0] widen(input logic [23:0] pair_iq);
    return {pair_iq[23], pair_iq[23:12], 3'b000, pair_iq[11], pair_iq[11:0], 3'b000};
  endfunction

endmodule
