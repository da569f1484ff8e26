// Radix-2 transform engine

module xpic_fft #(
  parameter bit INVERSE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             pair,
  input  logic             cancel,
  output logic             busy,
  output logic             done,

  output logic [3:0]       read_enable,
  output logic [1:0][7:0]  read_address,
  input  logic [3:0][31:0] read_data,

  output logic [3:0]       write_enable,
  output logic [1:0][7:0]  write_address,
  output logic [1:0][31:0] write_data
);

  localparam logic [9:0] LAST_BUTTERFLY = 10'd895;

  // Banks and addresses of one butterfly
  typedef struct packed {
    logic       parity;
    logic [7:0] even_address;
    logic [7:0] odd_address;
  } butterfly_t;

  function automatic butterfly_t locate(input logic [9:0] count);
    logic [2:0] stage;
    logic       polarization;
    logic [5:0] index;
    logic [5:0] low_mask;
    logic [6:0] point_p;
    logic [6:1] point_q;
    logic [7:0] address_p;
    logic [7:0] address_q;
    butterfly_t result;
    stage = count[9:7];
    polarization = count[6];
    index = count[5:0];
    low_mask = 6'b111111 >> stage;
    point_p = {index & ~low_mask, 1'b0} | {1'b0, index & low_mask};
    point_q = point_p[6:1] | (6'd32 >> stage);
    address_p = {1'b0, polarization, point_p[6:1]};
    address_q = {1'b0, polarization, point_q};
    result.parity = ^point_p;
    result.even_address = result.parity ? address_q : address_p;
    result.odd_address = result.parity ? address_p : address_q;
    return result;
  endfunction

  // Frame control
  logic       pair_select;
  logic       running;
  logic       issue_active;
  logic [9:0] issue_count;
  logic [9:0] write_count;
  logic [3:0] pair_banks;
  butterfly_t issue_point;
  butterfly_t write_point;

  // Pipeline tags
  logic [6:0] valid;
  logic [2:1] parity;
  logic [5:0] twiddle_index [1:3];
  logic [6:0] scale;
  logic       parity_issue;
  logic [5:0] twiddle_issue;

  // Butterfly operands and results
  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;
  logic signed [15:0] b_real;
  logic signed [15:0] b_imag;
  logic signed [16:0] sum_real;
  logic signed [16:0] sum_imag;
  logic signed [16:0] difference_real;
  logic signed [16:0] difference_imag;
  logic signed [15:0] twiddle_real;
  logic signed [15:0] twiddle_imag;
  logic signed [15:0] lookup_real;
  logic signed [15:0] lookup_imag;
  logic signed [31:0] product_rr;
  logic signed [31:0] product_ii;
  logic signed [31:0] product_ri;
  logic signed [31:0] product_ir;
  logic signed [31:0] rotated_real;
  logic signed [31:0] rotated_imag;
  logic [31:0]        top_rounded;
  logic [31:0]        top_delayed;
  logic [31:0]        bottom_rounded;

  assign pair_banks = pair_select ? 4'b1100 : 4'b0011;
  assign busy = running | (write_enable != 4'd0);
  assign issue_point = locate(issue_count);
  assign write_point = locate(write_count);

  // Start, issue and finish a frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_select <= 1'b0;
      issue_active <= 1'b0;
      issue_count <= 10'd0;
      write_count <= 10'd0;
      running <= 1'b0;
      done <= 1'b0;
    end else if (cancel) begin
      issue_active <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start && !busy) begin
        pair_select <= pair;
        issue_active <= 1'b1;
        issue_count <= 10'd0;
        write_count <= 10'd0;
        running <= 1'b1;
      end else begin
        if (issue_active) begin
          issue_count <= issue_count + 10'd1;
          if (issue_count == LAST_BUTTERFLY) begin
            issue_active <= 1'b0;
          end
        end
        if (valid[6]) begin
          write_count <= write_count + 10'd1;
          if (write_count == LAST_BUTTERFLY) begin
            running <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
  end

  // Track butterflies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 4'd0;
      write_enable <= 4'd0;
      valid <= 7'd0;
    end else if (cancel) begin
      read_enable <= 4'd0;
      write_enable <= 4'd0;
      valid <= 7'd0;
    end else begin
      read_enable <= issue_active ? pair_banks : 4'd0;
      write_enable <= valid[6] ? pair_banks : 4'd0;
      valid <= {valid[5:0], issue_active};
    end
  end

  // Issue reads on port A
  always_ff @(posedge clk) begin
    read_address[0] <= issue_point.even_address;
    read_address[1] <= issue_point.odd_address;
    parity_issue <= issue_point.parity;
    twiddle_issue <= issue_count[5:0] << issue_count[9:7];
    scale[0] <= INVERSE ? (issue_count[9:7] < 3'd2) : 1'b1;
  end

  // Carry tags to each stage
  always_ff @(posedge clk) begin
    parity[1] <= parity_issue;
    parity[2] <= parity[1];
    twiddle_index[1] <= twiddle_issue;
    twiddle_index[2] <= twiddle_index[1];
    twiddle_index[3] <= twiddle_index[2];
    scale[6:1] <= scale[5:0];
  end

  // Sort read words into A and B
  always_ff @(posedge clk) begin
    {a_real, a_imag} <= read_data[{pair_select, parity[2]}];
    {b_real, b_imag} <= read_data[{pair_select, ~parity[2]}];
  end

  xpic_twiddle #(
    .INVERSE (INVERSE)
  ) u_twiddle (
    .index        (twiddle_index[3]),
    .twiddle_real (lookup_real),
    .twiddle_imag (lookup_imag)
  );

  // Add, subtract, fetch twiddle
  always_ff @(posedge clk) begin
    sum_real <= a_real + b_real;
    sum_imag <= a_imag + b_imag;
    difference_real <= a_real - b_real;
    difference_imag <= a_imag - b_imag;
    twiddle_real <= lookup_real;
    twiddle_imag <= lookup_imag;
  end

  // Rotate the difference
  always_ff @(posedge clk) begin
    product_rr <= difference_real * twiddle_real;
    product_ii <= difference_imag * twiddle_imag;
    product_ri <= difference_real * twiddle_imag;
    product_ir <= difference_imag * twiddle_real;
  end

  // Round the sum
  always_ff @(posedge clk) begin
    top_rounded <= {round_sum(sum_real, scale[4]), round_sum(sum_imag, scale[4])};
    top_delayed <= top_rounded;
  end

  // Form the complex product
  always_ff @(posedge clk) begin
    rotated_real <= product_rr - product_ii;
    rotated_imag <= product_ri + product_ir;
  end

  // Round the product
  assign bottom_rounded = {round_product(rotated_real, scale[6]), round_product(rotated_imag, scale[6])};

  // Steer results to their banks
  always_ff @(posedge clk) begin
    write_address[0] <= write_point.even_address;
    write_address[1] <= write_point.odd_address;
    write_data[0] <= write_point.parity ? bottom_rounded : top_delayed;
    write_data[1] <= write_point.parity ? top_delayed : bottom_rounded;
  end

  // Round a sum by 0 or 1 bit
  function automatic logic [15:0] round_sum(input logic signed [16:0] value, input logic halve);
    logic round_up;
    round_up = value[0] & value[1];
    return halve ? value[16:1] + {15'd0, round_up} : value[15:0];
  endfunction

  // Round a product by 15 or 16 bits
  function automatic logic [15:0] round_product(input logic signed [31:0] value, input logic halve);
    logic round_up_half;
    logic round_up_full;
    round_up_half = value[15] & (|value[14:0] | value[16]);
    round_up_full = value[14] & (|value[13:0] | value[15]);
    return halve ? value[31:16] + {15'd0, round_up_half} : value[30:15] + {15'd0, round_up_full};
  endfunction

endmodule
