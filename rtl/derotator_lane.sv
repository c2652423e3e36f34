// ============================================================================
// derotator_lane.sv  Phase recursion and complex rotation of one antenna
// ============================================================================

module derotator_lane (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lane_valid,
  input  logic        lane_first,
  input  logic        lane_last,
  input  logic [3:0]  lane_aircraft,
  input  logic [31:0] lane_phase,
  input  logic [31:0] lane_freq,
  input  logic [31:0] lane_rate,
  input  logic [31:0] sample,

  output logic        out_valid,
  output logic        out_last,
  output logic [3:0]  out_aircraft,
  output logic [31:0] out_sample
);

  // ==========================================================================
  // Phase and frequency recursion
  // ==========================================================================

  logic [31:0] phase_acc;
  logic [31:0] freq_acc;
  logic [31:0] rate_acc;
  logic [31:0] phase_now;
  logic [31:0] freq_now;
  logic [31:0] rate_now;

  // A load replaces the accumulators in the cycle of the first sample, so the
  // next window follows the previous one without a bubble.
  assign phase_now = lane_first ? lane_phase : phase_acc;
  assign freq_now  = lane_first ? lane_freq : freq_acc;
  assign rate_now  = lane_first ? lane_rate : rate_acc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_acc <= '0;
      freq_acc  <= '0;
      rate_acc  <= '0;
    end else if (lane_valid) begin
      phase_acc <= phase_now + freq_now;
      freq_acc  <= freq_now + rate_now;
      rate_acc  <= rate_now;
    end
  end

  // ==========================================================================
  // Table stage
  // ==========================================================================

  logic signed [15:0] sine;
  logic signed [15:0] cosine;
  logic signed [15:0] table_sine;
  logic signed [15:0] table_cosine;
  logic        [31:0] table_sample;
  logic               table_valid;
  logic               table_last;
  logic        [3:0]  table_aircraft;

  sincos_table u_sincos_table (
    .index  (phase_now[31:22]),
    .sine   (sine),
    .cosine (cosine)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_sine     <= '0;
      table_cosine   <= '0;
      table_sample   <= '0;
      table_valid    <= 1'b0;
      table_last     <= 1'b0;
      table_aircraft <= '0;
    end else begin
      table_sine     <= sine;
      table_cosine   <= cosine;
      table_sample   <= sample;
      table_valid    <= lane_valid;
      table_last     <= lane_last;
      table_aircraft <= lane_aircraft;
    end
  end

  // ==========================================================================
  // Product stage
  // ==========================================================================

  // Radix-4 Booth rows of first_x first_y + second_x second_y + 2^14 for
  // signed 16-bit operands, where flip negates the second product. Each row's sign bit is inverted
  // and a single constant corrects all of them, so no row is sign-extended.
  function automatic logic [16:0] booth_row(
    input logic [2:0]  digit,
    input logic        flip,
    input logic [15:0] multiplicand
  );
    logic [16:0] magnitude;

    case (digit)
      3'b001, 3'b010, 3'b101, 3'b110: magnitude = {multiplicand[15], multiplicand};
      3'b011, 3'b100:                 magnitude = {multiplicand, 1'b0};
      default:                        magnitude = '0;
    endcase
    return booth_negative(digit, flip) ? ~magnitude : magnitude;
  endfunction

  function automatic logic booth_negative(
    input logic [2:0] digit,
    input logic       flip
  );
    return (digit[2] ^ flip) & (digit != 3'b000) & (digit != 3'b111);
  endfunction

  function automatic logic [32:0] rotate_sum(
    input logic [15:0] first_x,
    input logic [15:0] first_y,
    input logic [15:0] second_x,
    input logic [15:0] second_y,
    input logic        flip
  );
    logic [2:0]  first_digit;
    logic [2:0]  second_digit;
    logic [16:0] first_row;
    logic [16:0] second_row;
    logic [32:0] first_carry;
    logic [32:0] second_carry;
    logic [32:0] bias;
    logic [32:0] sum;

    first_carry  = '0;
    second_carry = '0;
    bias         = 33'd16384;
    sum          = '0;
    for (int k = 0; k < 8; k++) begin
      first_digit  = {first_x[2*k + 1], first_x[2*k], (k == 0) ? 1'b0 : first_x[2*k - 1]};
      second_digit = {second_x[2*k + 1], second_x[2*k], (k == 0) ? 1'b0 : second_x[2*k - 1]};
      first_row    = booth_row(first_digit, 1'b0, first_y);
      second_row   = booth_row(second_digit, flip, second_y);
      sum          = sum + ({16'd0, ~first_row[16], first_row[15:0]} << (2*k));
      sum          = sum + ({16'd0, ~second_row[16], second_row[15:0]} << (2*k));
      first_carry[2*k]  = booth_negative(first_digit, 1'b0);
      second_carry[2*k] = booth_negative(second_digit, flip);
      bias         = bias - (33'd2 << (16 + 2*k));
    end
    return sum + first_carry + second_carry + bias;
  endfunction

  logic [15:0] in_i;
  logic [15:0] in_q;
  logic [32:0] a_sum;
  logic [32:0] b_sum;
  logic signed [17:0] a_rounded;
  logic signed [17:0] b_rounded;
  logic               product_valid;
  logic               product_last;
  logic        [3:0]  product_aircraft;

  // A = I C + Q S and B = Q C - I S, rounded by the 2^14 inside rotate_sum
  assign in_i  = table_sample[15:0];
  assign in_q  = table_sample[31:16];
  assign a_sum = rotate_sum(in_i, table_cosine, in_q, table_sine, 1'b0);
  assign b_sum = rotate_sum(in_q, table_cosine, in_i, table_sine, 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_rounded        <= '0;
      b_rounded        <= '0;
      product_valid    <= 1'b0;
      product_last     <= 1'b0;
      product_aircraft <= '0;
    end else begin
      a_rounded        <= 18'(a_sum >> 15);
      b_rounded        <= 18'(b_sum >> 15);
      product_valid    <= table_valid;
      product_last     <= table_last;
      product_aircraft <= table_aircraft;
    end
  end

  // ==========================================================================
  // Saturation
  // ==========================================================================

  logic signed [15:0] i_out;
  logic signed [15:0] q_out;

  always_comb begin
    if (a_rounded > 18'sd32767)
      i_out = 16'sh7fff;
    else if (a_rounded < -18'sd32768)
      i_out = 16'sh8000;
    else
      i_out = a_rounded[15:0];

    if (b_rounded > 18'sd32767)
      q_out = 16'sh7fff;
    else if (b_rounded < -18'sd32768)
      q_out = 16'sh8000;
    else
      q_out = b_rounded[15:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_sample   <= '0;
      out_valid    <= 1'b0;
      out_last     <= 1'b0;
      out_aircraft <= '0;
    end else begin
      out_sample   <= {q_out, i_out};
      out_valid    <= product_valid;
      out_last     <= product_last;
      out_aircraft <= product_aircraft;
    end
  end

endmodule
