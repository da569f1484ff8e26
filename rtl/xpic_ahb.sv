// AHB-Lite bus slave

module xpic_ahb (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_rst_n_raw,
  input  logic        test_mode,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,
  output logic        bus_request,
  output logic [15:0] bus_address,
  output logic        bus_write,
  output logic [31:0] bus_write_data,
  input  logic        bus_acknowledge,
  input  logic [31:0] bus_read_data,
  input  logic        bus_error,
  input  logic        irq_level
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } response_state_t;

  response_state_t response_state;
  logic core_reset_n;
  logic core_alive;
  logic acknowledge_seen;
  logic address_phase;
  logic transfer_bad;
  logic launch;
  logic unused_attributes;

  // Ignore burst and protection attributes
  assign unused_attributes = ^{ahb_hburst, ahb_hprot, ahb_htrans[0]};

  // Watch the core reset
  xpic_reset_sync u_core_reset_sync (
    .clk      (fabric_clk),
    .rst_n_in (core_rst_n_raw),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  xpic_sync #(
    .RESET_VALUE(1'b1)
  ) u_core_alive_sync (
    .clk  (fabric_clk),
    .rst_n(fabric_rst_n),
    .d    (core_reset_n),
    .q    (core_alive)
  );

  // Synchronize the acknowledge
  xpic_sync #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk  (fabric_clk),
    .rst_n(fabric_rst_n),
    .d    (bus_acknowledge),
    .q    (acknowledge_seen)
  );

  // Synchronize the interrupt
  xpic_sync u_irq_sync (
    .clk  (fabric_clk),
    .rst_n(fabric_rst_n),
    .d    (irq_level),
    .q    (ahb_irq)
  );

  // Decode the address phase
  assign address_phase = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign transfer_bad = ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'b00;

  // The request follows a four-phase handshake. It is raised only when the
  // acknowledge has been seen low, and the acknowledge synchronizer resets to high,
  // so after a fabric reset no request is raised until the core has dropped the
  // acknowledge of any access that it was still serving.
  assign launch = response_state == WAIT && !bus_request && !acknowledge_seen && core_alive;

  // Hold the access until it is acknowledged
  always_ff @(posedge fabric_clk) begin
    if (address_phase) begin
      bus_address <= ahb_haddr;
      bus_write <= ahb_hwrite;
    end
    if (launch) begin
      bus_write_data <= ahb_hwdata;
    end
  end

  // Drive the response and the request
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      response_state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      bus_request <= 1'b0;
    end else begin
      case (response_state)
        IDLE,
        ERROR_SECOND: begin
          response_state <= IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          if (address_phase) begin
            ahb_hreadyout <= 1'b0;
            if (transfer_bad || !core_alive) begin
              response_state <= ERROR_FIRST;
              ahb_hresp <= 1'b1;
            end else begin
              response_state <= WAIT;
            end
          end
        end

        WAIT: begin
          if (!core_alive) begin
            response_state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
            bus_request <= 1'b0;
          end else if (bus_request && acknowledge_seen) begin
            bus_request <= 1'b0;
            if (bus_error) begin
              response_state <= ERROR_FIRST;
              ahb_hresp <= 1'b1;
            end else begin
              response_state <= IDLE;
              ahb_hreadyout <= 1'b1;
              if (!bus_write) begin
                ahb_hrdata <= bus_read_data;
              end
            end
          end else if (launch) begin
            bus_request <= 1'b1;
          end
        end

        ERROR_FIRST: begin
          response_state <= ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          response_state <= IDLE;
        end
      endcase
    end
  end

endmodule
