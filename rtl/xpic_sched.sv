// Frame scheduler

module xpic_sched (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       hold,
  input  logic       clear,
  input  logic       overlap_cleared,
  input  logic       weights_cleared,
  output logic       datapath_ready,
  output logic       datapath_drained,

  input  logic       load_done,
  input  logic       load_pair,
  input  logic [2:0] load_channel,
  input  logic       input_idle,
  output logic [1:0] forward_free,

  output logic       forward_start,
  output logic       forward_pair,
  input  logic       forward_busy,
  input  logic       forward_done,

  output logic       weight_start,
  output logic       weight_pair,
  output logic [2:0] weight_channel,
  input  logic       weight_active,
  input  logic       weight_release,
  input  logic       weight_done,

  output logic       inverse_start,
  output logic       inverse_pair,
  input  logic       inverse_busy,
  input  logic       inverse_done,

  output logic       output_start,
  output logic       output_pair,
  output logic [2:0] output_channel,
  input  logic       output_release,
  input  logic       output_idle
);

  // Forward pair states
  typedef enum logic [1:0] {
    FORWARD_FREE,
    FORWARD_LOADED,
    FORWARD_TRANSFORMED
  } forward_state_t;

  // Inverse pair states
  typedef enum logic [1:0] {
    INVERSE_FREE,
    INVERSE_WEIGHTED,
    INVERSE_TRANSFORMED
  } inverse_state_t;

  forward_state_t forward_state [2];
  inverse_state_t inverse_state [2];
  logic [2:0]     forward_channel [2];
  logic [2:0]     inverse_channel [2];
  logic           forward_running;
  logic           weight_running;
  logic           inverse_running;
  logic           output_running;
  logic           forward_ready;
  logic           weight_ready;
  logic           inverse_ready;
  logic           output_ready;

  // Find each unit's next frame
  assign forward_ready = ~hold & ~forward_running & ~forward_start & (forward_state[forward_pair] == FORWARD_LOADED);
  assign weight_ready = ~hold & ~weight_running & ~weight_start & (forward_state[weight_pair] == FORWARD_TRANSFORMED)
                      & (inverse_state[weight_pair] == INVERSE_FREE);
  assign inverse_ready = ~hold & ~inverse_running & ~inverse_start & (inverse_state[inverse_pair] == INVERSE_WEIGHTED);
  assign output_ready = ~hold & ~output_running & ~output_start & (inverse_state[output_pair] == INVERSE_TRANSFORMED);

  // Start units and pass pairs on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_state[0] <= FORWARD_FREE;
      forward_state[1] <= FORWARD_FREE;
      inverse_state[0] <= INVERSE_FREE;
      inverse_state[1] <= INVERSE_FREE;
      forward_pair <= 1'b0;
      weight_pair <= 1'b0;
      inverse_pair <= 1'b0;
      output_pair <= 1'b0;
      forward_running <= 1'b0;
      weight_running <= 1'b0;
      inverse_running <= 1'b0;
      output_running <= 1'b0;
      forward_start <= 1'b0;
      weight_start <= 1'b0;
      inverse_start <= 1'b0;
      output_start <= 1'b0;
    end else if (clear) begin
      forward_state[0] <= FORWARD_FREE;
      forward_state[1] <= FORWARD_FREE;
      inverse_state[0] <= INVERSE_FREE;
      inverse_state[1] <= INVERSE_FREE;
      forward_pair <= 1'b0;
      weight_pair <= 1'b0;
      inverse_pair <= 1'b0;
      output_pair <= 1'b0;
      forward_running <= 1'b0;
      weight_running <= 1'b0;
      inverse_running <= 1'b0;
      output_running <= 1'b0;
      forward_start <= 1'b0;
      weight_start <= 1'b0;
      inverse_start <= 1'b0;
      output_start <= 1'b0;
    end else begin
      forward_start <= forward_ready;
      weight_start <= weight_ready;
      inverse_start <= inverse_ready;
      output_start <= output_ready;

      // Loader
      if (load_done) begin
        forward_state[load_pair] <= FORWARD_LOADED;
      end

      // Forward engine
      if (forward_ready) begin
        forward_running <= 1'b1;
      end
      if (forward_done) begin
        forward_state[forward_pair] <= FORWARD_TRANSFORMED;
        forward_pair <= ~forward_pair;
        forward_running <= 1'b0;
      end

      // Weight unit
      if (weight_ready) begin
        weight_running <= 1'b1;
      end
      if (weight_release) begin
        forward_state[weight_pair] <= FORWARD_FREE;
      end
      if (weight_done) begin
        inverse_state[weight_pair] <= INVERSE_WEIGHTED;
        weight_pair <= ~weight_pair;
        weight_running <= 1'b0;
      end

      // Inverse engine
      if (inverse_ready) begin
        inverse_running <= 1'b1;
      end
      if (inverse_done) begin
        inverse_state[inverse_pair] <= INVERSE_TRANSFORMED;
        inverse_pair <= ~inverse_pair;
        inverse_running <= 1'b0;
      end

      // Output stage frees the pair at its last read
      if (output_ready) begin
        output_running <= 1'b1;
      end
      if (output_release) begin
        inverse_state[output_pair] <= INVERSE_FREE;
        output_pair <= ~output_pair;
        output_running <= 1'b0;
      end

      // Drop frames for MBIST
      if (hold) begin
        forward_running <= 1'b0;
        weight_running <= 1'b0;
        inverse_running <= 1'b0;
      end
    end
  end

  // Record the channel of each frame
  always_ff @(posedge clk) begin
    if (load_done) begin
      forward_channel[load_pair] <= load_channel;
    end
    if (weight_ready) begin
      weight_channel <= forward_channel[weight_pair];
    end
    if (weight_done) begin
      inverse_channel[weight_pair] <= weight_channel;
    end
    if (output_ready) begin
      output_channel <= inverse_channel[output_pair];
    end
  end

  assign forward_free[0] = forward_state[0] == FORWARD_FREE;
  assign forward_free[1] = forward_state[1] == FORWARD_FREE;

  // Report clear and drain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      datapath_ready <= 1'b0;
      datapath_drained <= 1'b0;
    end else begin
      datapath_ready <= overlap_cleared & weights_cleared;
      datapath_drained <= hold & datapath_ready & input_idle & ~forward_busy & ~weight_active & ~inverse_busy
                        & ~output_running & output_idle;
    end
  end

endmodule
