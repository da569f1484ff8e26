// Output stream

module xpic_output (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic             pair,
  input  logic [2:0]       channel,
  input  logic             clear,
  output logic             release_pair,
  output logic             idle,

  output logic [3:0]       inverse_enable,
  output logic [7:0]       inverse_address_h,
  output logic [7:0]       inverse_address_v,
  input  logic [3:0][31:0] inverse_data_h,
  input  logic [3:0][31:0] inverse_data_v,

  output logic             out_valid,
  input  logic             out_ready,
  output logic             out_first,
  output logic [2:0]       out_chan,
  output logic [11:0]      out_h_i,
  output logic [11:0]      out_h_q,
  output logic [11:0]      out_v_i,
  output logic [11:0]      out_v_q
);

  localparam int DEPTH = 4;

  // One output sample with its burst tags
  typedef struct packed {
    logic        first;
    logic [2:0]  channel;
    logic [47:0] data;
  } sample_t;

  // Read tags
  typedef struct packed {
    logic       first;
    logic [2:0] channel;
    logic [1:0] bank;
  } tag_t;

  // Frame reads
  logic        busy;
  logic        frame_pair;
  logic [2:0]  frame_channel;
  logic [5:0]  read_index;
  logic        read_parity;
  logic        issue;
  logic [2:0]  tag_valid;
  tag_t        tag [3];
  logic [2:0]  outstanding;
  logic [3:0]  committed;

  // Prefetch queue
  sample_t     queue [DEPTH];
  sample_t     incoming;
  sample_t     head;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  queue_count;
  logic        push;
  logic        pop;

  // Reserve room for every read in flight
  assign push = tag_valid[2];
  assign pop = (queue_count != 3'd0) & (~out_valid | out_ready);
  assign outstanding = {2'd0, tag_valid[0]} + {2'd0, tag_valid[1]} + {2'd0, tag_valid[2]};
  assign committed = {1'b0, queue_count} + {1'b0, outstanding} + 4'd1 - {3'd0, pop};
  assign issue = busy & (committed <= 4'(DEPTH));
  assign read_parity = ~^read_index;

  // Walk samples 64 to 127
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      frame_pair <= 1'b0;
      frame_channel <= 3'd0;
      read_index <= 6'd0;
      release_pair <= 1'b0;
    end else if (clear) begin
      busy <= 1'b0;
      read_index <= 6'd0;
      release_pair <= 1'b0;
    end else begin
      release_pair <= 1'b0;
      if (!busy) begin
        if (start) begin
          busy <= 1'b1;
          frame_pair <= pair;
          frame_channel <= channel;
          read_index <= 6'd0;
        end
      end else if (issue) begin
        read_index <= read_index + 6'd1;
        if (read_index == 6'd63) begin
          busy <= 1'b0;
          release_pair <= 1'b1;
        end
      end
    end
  end

  // Read H and V of one sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inverse_enable <= 4'd0;
      tag_valid <= 3'd0;
    end else if (clear) begin
      inverse_enable <= 4'd0;
      tag_valid <= 3'd0;
    end else begin
      inverse_enable <= issue ? 4'd1 << {frame_pair, read_parity} : 4'd0;
      tag_valid <= {tag_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    inverse_address_h <= {2'b00, read_index[0], read_index[1], read_index[2], read_index[3], read_index[4], read_index[5]};
    inverse_address_v <= {2'b01, read_index[0], read_index[1], read_index[2], read_index[3], read_index[4], read_index[5]};
    tag[0] <= '{
      first: read_index == 6'd0,
      channel: frame_channel,
      bank: {frame_pair, read_parity}
    };
    tag[1] <= tag[0];
    tag[2] <= tag[1];
  end

  // Queue the rounded sample
  assign incoming = '{
    first: tag[2].first,
    channel: tag[2].channel,
    data: {
      limit(inverse_data_h[tag[2].bank][31:16]),
      limit(inverse_data_h[tag[2].bank][15:0]),
      limit(inverse_data_v[tag[2].bank][31:16]),
      limit(inverse_data_v[tag[2].bank][15:0])
    }
  };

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
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer <= read_pointer + {1'b0, pop};
      queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= incoming;
    end
  end

  // Present samples on the port
  assign head = queue[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_chan <= 3'd0;
      out_h_i <= 12'd0;
      out_h_q <= 12'd0;
      out_v_i <= 12'd0;
      out_v_q <= 12'd0;
    end else if (clear) begin
      out_valid <= 1'b0;
    end else if (pop) begin
      out_valid <= 1'b1;
      out_first <= head.first;
      out_chan <= head.channel;
      {out_h_i, out_h_q, out_v_i, out_v_q} <= head.data;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  assign idle = ~busy & (tag_valid == 3'd0) & (queue_count == 3'd0) & ~out_valid & (inverse_enable == 4'd0);

  // Halve, round and saturate
  function automatic logic [11:0] limit(input logic [15:0] value);
    logic signed [15:0] halved;
    halved = $signed({value[15], value[15:1]}) + $signed({15'd0, value[0] & value[1]});
    if (halved > 16'sd2047) begin
      return 12'h7ff;
    end else if (halved < -16'sd2048) begin
      return 12'h800;
    end else begin
      return halved[11:0];
    end
  endfunction

endmodule
