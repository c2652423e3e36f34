// ============================================================================
// derotator_lane.sv  Phase recursion and complex rotation of one lane
// ============================================================================

module derotator_lane #(
  parameter int ANTENNAS = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   lane_valid,
  input  logic                   lane_first,
  input  logic                   lane_last,
  input  logic [3:0]             lane_aircraft,
  input  logic [31:0]            lane_phase,
  input  logic [31:0]            lane_freq,
  input  logic [31:0]            lane_rate,
  input  logic [32*ANTENNAS-1:0] sample,

  output logic                   out_valid,
  output logic                   out_last,
  output logic [3:0]             out_aircraft,
  output logic [32*ANTENNAS-1:0] out_sample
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
  // Antenna order
  // ==========================================================================

  // A lane that serves both antennas rotates antenna 0 with the word and
  // antenna 1 from a register in the next cycle. The word's controls move with
  // antenna 1, so the output register holds both halves when they leave.
  logic        antenna1_valid;
  logic [31:0] antenna_sample;
  logic        word_valid;
  logic        word_last;
  logic [3:0]  word_aircraft;

  if (ANTENNAS == 1) begin : g_one_antenna
    assign antenna1_valid = 1'b0;
    assign antenna_sample = sample;
    assign word_valid     = lane_valid;
    assign word_last      = lane_last;
    assign word_aircraft  = lane_aircraft;
  end else begin : g_two_antennas
    logic        antenna1_last;
    logic [3:0]  antenna1_aircraft;
    logic [31:0] antenna1_sample;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        antenna1_valid    <= 1'b0;
        antenna1_last     <= 1'b0;
        antenna1_aircraft <= '0;
      end else begin
        antenna1_valid    <= lane_valid;
        antenna1_last     <= lane_last;
        antenna1_aircraft <= lane_aircraft;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        antenna1_sample <= '0;
      else if (lane_valid)
        antenna1_sample <= sample[63:32];
    end

    assign antenna_sample = antenna1_valid ? antenna1_sample : sample[31:0];
    assign word_valid     = antenna1_valid;
    assign word_last      = antenna1_last;
    assign word_aircraft  = antenna1_aircraft;

    // The scheduler leaves the antenna 1 cycle free of words
    words_apart : assert property (
      @(posedge clk) disable iff (!rst_n)
      !(lane_valid && antenna1_valid)
    );
  end

  // ==========================================================================
  // Table stage
  // ==========================================================================

  logic signed [15:0] sine;
  logic signed [15:0] cosine;
  logic        [2:0]  digit     [16];
  logic        [15:0] single;
  logic        [15:0] double;
  logic        [15:0] negative;
  logic signed [15:0] table_sine;
  logic signed [15:0] table_cosine;
  logic        [15:0] table_single;
  logic        [15:0] table_double;
  logic        [15:0] table_negative;
  logic               table_valid;
  logic               table_last;
  logic        [3:0]  table_aircraft;

  sincos_table u_sincos_table (
    .index  (phase_now[31:22]),
    .sine   (sine),
    .cosine (cosine)
  );

  // Radix-4 Booth digits of I (0 to 7) and Q (8 to 15)
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      digit[k]     = {antenna_sample[2*k + 1], antenna_sample[2*k], (k == 0) ? 1'b0 : antenna_sample[2*k - 1]};
      digit[k + 8] = {antenna_sample[2*k + 17], antenna_sample[2*k + 16], (k == 0) ? 1'b0 : antenna_sample[2*k + 15]};
    end
    for (int k = 0; k < 16; k++) begin
      single[k]   = digit[k][1] ^ digit[k][0];
      double[k]   = (digit[k] == 3'b011) | (digit[k] == 3'b100);
      negative[k] = digit[k][2] & (digit[k] != 3'b111);
    end
  end

  // Held for antenna 1, since the recursion has already stepped to the next word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_sine   <= '0;
      table_cosine <= '0;
    end else if (!antenna1_valid) begin
      table_sine   <= sine;
      table_cosine <= cosine;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_single   <= '0;
      table_double   <= '0;
      table_negative <= '0;
      table_valid    <= 1'b0;
      table_last     <= 1'b0;
      table_aircraft <= '0;
    end else begin
      table_single   <= single;
      table_double   <= double;
      table_negative <= negative;
      table_valid    <= word_valid;
      table_last     <= word_last;
      table_aircraft <= word_aircraft;
    end
  end

  // ==========================================================================
  // Product stage
  // ==========================================================================

  // Radix-4 Booth rows of first_x first_y + second_x second_y + 2^14 for
  // signed 16-bit operands, with the digits of first_x and second_x decoded
  // in the table stage. Each row's sign bit is inverted and a single constant
  // corrects all of them, so no row is sign-extended. Flip negates the second
  // product. The carry-propagate add is left to the next stages.
  function automatic logic [16:0] booth_row(
    input logic        one,
    input logic        two,
    input logic        invert,
    input logic [15:0] multiplicand
  );
    logic [16:0] magnitude;

    magnitude = ({17{one}}    & {multiplicand[15], multiplicand}) |
                ({17{two}}    & {multiplicand, 1'b0});
    return invert ? ~magnitude : magnitude;
  endfunction

  function automatic logic [65:0] rotate_tree(
    input logic [7:0]  first_single,
    input logic [7:0]  first_double,
    input logic [7:0]  first_negative,
    input logic [15:0] first_y,
    input logic [7:0]  second_single,
    input logic [7:0]  second_double,
    input logic [7:0]  second_negative,
    input logic [15:0] second_y
  );
    logic [16:0] first_row;
    logic [16:0] second_row;
    logic [32:0] first_carry;
    logic [32:0] second_carry;
    logic [32:0] bias;
    logic [32:0] operand [19];
    logic [32:0] level   [19];
    int          count;
    int          next;

    first_carry  = '0;
    second_carry = '0;
    bias         = 33'd16384;
    for (int k = 0; k < 8; k++) begin
      first_row         = booth_row(first_single[k], first_double[k], first_negative[k], first_y);
      second_row        = booth_row(second_single[k], second_double[k], second_negative[k], second_y);
      operand[2*k]      = {16'd0, ~first_row[16], first_row[15:0]} << (2*k);
      operand[2*k + 1]  = {16'd0, ~second_row[16], second_row[15:0]} << (2*k);
      first_carry[2*k]  = first_negative[k];
      second_carry[2*k] = second_negative[k];
      bias              = bias - (33'd2 << (16 + 2*k));
    end
    operand[16] = first_carry;
    operand[17] = second_carry;
    operand[18] = bias;

  // 3:2 compressor levels
    count = 19;
    while (count > 2) begin
      next = 0;
      for (int j = 0; j + 2 < count; j += 3) begin
        level[next]     = operand[j] ^ operand[j + 1] ^ operand[j + 2];
        level[next + 1] = ((operand[j] & operand[j + 1]) |
                           (operand[j] & operand[j + 2]) |
                           (operand[j + 1] & operand[j + 2])) << 1;
        next += 2;
      end
      for (int j = count - count % 3; j < count; j++) begin
        level[next] = operand[j];
        next += 1;
      end
      for (int j = 0; j < next; j++)
        operand[j] = level[j];
      count = next;
    end
    return {operand[1], operand[0]};
  endfunction

  logic [7:0]  i_single;
  logic [7:0]  i_double;
  logic [7:0]  i_negative;
  logic [7:0]  i_flipped;
  logic [7:0]  q_single;
  logic [7:0]  q_double;
  logic [7:0]  q_negative;
  logic [65:0] a_tree;
  logic [65:0] b_tree;
  logic [15:0] a_low;
  logic [15:0] b_low;
  logic [17:0] a_save;
  logic [17:0] a_carry;
  logic        a_round;
  logic [17:0] b_save;
  logic [17:0] b_carry;
  logic        b_round;
  logic        product_valid;
  logic        product_last;
  logic [3:0]  product_aircraft;

  // A = I C + Q S and B = Q C - I S, rounded by the 2^14 inside rotate_tree
  assign i_single   = table_single[7:0];
  assign i_double   = table_double[7:0];
  assign i_negative = table_negative[7:0];
  assign q_single   = table_single[15:8];
  assign q_double   = table_double[15:8];
  assign q_negative = table_negative[15:8];

  // A zero digit stays positive when the I S product is negated
  assign i_flipped = (i_single | i_double) & ~i_negative;

  assign a_tree = rotate_tree(i_single, i_double, i_negative, table_cosine,
                              q_single, q_double, q_negative, table_sine);
  assign b_tree = rotate_tree(q_single, q_double, q_negative, table_cosine,
                              i_single, i_double, i_flipped, table_sine);

  // Only the carry out of the 15 bits below the rounding point is kept. It is
  // resolved here, which leaves an 18-bit add ahead of the saturation.
  assign a_low = {1'b0, a_tree[14:0]} + {1'b0, a_tree[47:33]};
  assign b_low = {1'b0, b_tree[14:0]} + {1'b0, b_tree[47:33]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_save           <= '0;
      a_carry          <= '0;
      a_round          <= 1'b0;
      b_save           <= '0;
      b_carry          <= '0;
      b_round          <= 1'b0;
      product_valid    <= 1'b0;
      product_last     <= 1'b0;
      product_aircraft <= '0;
    end else begin
      a_save           <= a_tree[32:15];
      a_carry          <= a_tree[65:48];
      a_round          <= a_low[15];
      b_save           <= b_tree[32:15];
      b_carry          <= b_tree[65:48];
      b_round          <= b_low[15];
      product_valid    <= table_valid;
      product_last     <= table_last;
      product_aircraft <= table_aircraft;
    end
  end

  // ==========================================================================
  // Final add and saturation
  // ==========================================================================

  logic signed [17:0] a_rounded;
  logic signed [17:0] b_rounded;
  logic signed [15:0] i_out;
  logic signed [15:0] q_out;
  logic        [32*ANTENNAS-1:0] out_next;

  assign a_rounded = a_save + a_carry + 18'(a_round);
  assign b_rounded = b_save + b_carry + 18'(b_round);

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

  // With two antennas, antenna 0 enters the upper half and moves down when
  // antenna 1 follows
  if (ANTENNAS == 1) begin : g_one_output
    assign out_next = {q_out, i_out};
  end else begin : g_two_outputs
    assign out_next = {q_out, i_out, out_sample[63:32]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_sample   <= '0;
      out_valid    <= 1'b0;
      out_last     <= 1'b0;
      out_aircraft <= '0;
    end else begin
      out_sample   <= out_next;
      out_valid    <= product_valid;
      out_last     <= product_last;
      out_aircraft <= product_aircraft;
    end
  end

endmodule
