// March C- memory test controller

module xpic_mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             mbist_start_bus,
  input  logic             tap_start_toggle,
  output logic             mbist_hold,
  input  logic             datapath_drained,
  output logic             datapath_clear,
  output logic             bist_enable,
  output logic [7:0]       bist_address,
  output logic             bist_write,
  output logic             bist_read,
  output logic             bist_data,
  output logic             bist_port_a,
  output logic             bist_port_b,
  input  logic [13:0][1:0] bist_fail,
  output logic             busy,
  output logic             waiting,
  output logic             done,
  output logic             ignored,
  output logic [13:0]      fail,
  output logic [13:0][7:0] fail_address,
  output logic [13:0]      fail_port,
  output logic             run_end,
  input  logic             ignored_clear
);

  typedef enum logic [3:0] {
    IDLE,
    DRAIN,
    PREPARE,
    ENABLE,
    SETTLE,
    RUN,
    STOP,
    DISABLE,
    QUIET,
    CLEAR
  } run_state_t;

  localparam int MACROS = 14;
  localparam int FAIL_LATENCY = 3;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  run_state_t run_state;
  logic run_clk;
  logic tap_request;
  logic tap_request_seen;
  logic tap_start;
  logic any_start;
  logic accept;
  logic finish;

  logic [2:0] element;
  logic reading;
  logic port_b_phase;
  logic [2:0] element_next;
  logic reading_next;
  logic port_b_phase_next;
  logic [7:0] address_next;
  logic march_last;
  logic [7:0] read_address [FAIL_LATENCY];

  // Detect a start from the TAP
  xpic_sync u_tap_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (tap_start_toggle),
    .q    (tap_request)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_request_seen <= 1'b0;
    end else begin
      tap_request_seen <= tap_request;
    end
  end

  assign tap_start = tap_request && !tap_request_seen;

  // Merge both sources
  assign any_start = mbist_start_bus || tap_start;
  assign accept = any_start && !busy;
  assign finish = run_state == CLEAR;

  // Keep the run status on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      run_end <= 1'b0;
      ignored <= 1'b0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
        done <= 1'b0;
      end else if (finish) begin
        busy <= 1'b0;
        done <= 1'b1;
      end

      run_end <= finish;

      if ((any_start && busy) || (mbist_start_bus && tap_start)) begin
        ignored <= 1'b1;
      end else if (ignored_clear) begin
        ignored <= 1'b0;
      end
    end
  end

  assign mbist_hold = busy;

  // Gate the run logic while idle
  xpic_clock_gate u_run_gate (
    .clk        (clk),
    .enable     (busy),
    .test_enable(test_mode),
    .gated_clk  (run_clk)
  );

  // Step to the next March operation
  always_comb begin
    element_next = element;
    reading_next = 1'b0;
    port_b_phase_next = port_b_phase;
    address_next = bist_address;
    march_last = 1'b0;

    if (reading && element != LAST_ELEMENT) begin
      element_next = element;
    end else if (element_down(element) ? bist_address != 8'd0 : bist_address != 8'd255) begin
      address_next = element_down(element) ? bist_address - 8'd1 : bist_address + 8'd1;
      reading_next = element != 3'd0;
    end else if (element != LAST_ELEMENT) begin
      element_next = element + 3'd1;
      address_next = element_down(element_next) ? 8'd255 : 8'd0;
      reading_next = 1'b1;
    end else if (!port_b_phase) begin
      element_next = 3'd0;
      address_next = 8'd0;
      port_b_phase_next = 1'b1;
    end else begin
      march_last = 1'b1;
    end
  end

  // Sequence the run
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_state <= IDLE;
      waiting <= 1'b0;
      datapath_clear <= 1'b0;
      bist_enable <= 1'b0;
      bist_address <= 8'd0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_data <= 1'b0;
      bist_port_a <= 1'b0;
      bist_port_b <= 1'b0;
      element <= 3'd0;
      reading <= 1'b0;
      port_b_phase <= 1'b0;
    end else begin
      case (run_state)
        IDLE: begin
          if (busy) begin
            run_state <= DRAIN;
            waiting <= 1'b1;
          end
        end

        DRAIN: begin
          if (datapath_drained) begin
            run_state <= PREPARE;
            waiting <= 1'b0;
          end
        end

        PREPARE: begin
          run_state <= ENABLE;
          bist_enable <= 1'b1;
        end

        ENABLE: begin
          run_state <= SETTLE;
        end

        SETTLE: begin
          run_state <= RUN;
          element <= 3'd0;
          reading <= 1'b0;
          port_b_phase <= 1'b0;
          bist_address <= 8'd0;
          bist_write <= 1'b1;
          bist_read <= 1'b0;
          bist_data <= 1'b0;
          bist_port_a <= 1'b1;
          bist_port_b <= 1'b0;
        end

        RUN: begin
          if (march_last) begin
            run_state <= STOP;
            bist_write <= 1'b0;
            bist_read <= 1'b0;
            bist_data <= 1'b0;
            bist_port_a <= 1'b0;
            bist_port_b <= 1'b0;
          end else begin
            element <= element_next;
            reading <= reading_next;
            port_b_phase <= port_b_phase_next;
            bist_address <= address_next;
            bist_write <= !reading_next;
            bist_read <= reading_next;
            bist_data <= reading_next ? read_value(element_next) : write_value(element_next);
            bist_port_a <= !port_b_phase_next;
            bist_port_b <= port_b_phase_next;
          end
        end

        STOP: begin
          run_state <= DISABLE;
          bist_enable <= 1'b0;
        end

        DISABLE: begin
          run_state <= QUIET;
        end

        QUIET: begin
          run_state <= CLEAR;
          datapath_clear <= 1'b1;
        end

        CLEAR: begin
          run_state <= IDLE;
          datapath_clear <= 1'b0;
        end

        default: begin
          run_state <= IDLE;
        end
      endcase
    end
  end

  // Delay the address to meet the compare result
  always_ff @(posedge run_clk) begin
    read_address[0] <= bist_address;
    for (int stage = 1; stage < FAIL_LATENCY; stage++) begin
      read_address[stage] <= read_address[stage - 1];
    end
  end

  // Keep the first failure of each macro
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
      fail_address <= '0;
      fail_port <= '0;
    end else if (run_state == IDLE) begin
      fail <= '0;
      fail_address <= '0;
      fail_port <= '0;
    end else begin
      for (int macro = 0; macro < MACROS; macro++) begin
        if (!fail[macro] && bist_fail[macro] != 2'b00) begin
          fail[macro] <= 1'b1;
          fail_address[macro] <= read_address[FAIL_LATENCY - 1];
          fail_port[macro] <= !bist_fail[macro][0];
        end
      end
    end
  end

  function automatic logic element_down(input logic [2:0] index);
    element_down = index == 3'd3 || index == 3'd4;
  endfunction

  function automatic logic read_value(input logic [2:0] index);
    read_value = index == 3'd2 || index == 3'd4;
  endfunction

  function automatic logic write_value(input logic [2:0] index);
    write_value = index == 3'd1 || index == 3'd3;
  endfunction

endmodule
