// Scales the eight samples of a word by the block gain and rounds to 14 bits.
// The first stage selects the gain multiples for the Booth digits of each
// sample and reduces them with the rounding constant to a sum and a carry
// word. The second stage adds the low 14 bits for their carry and the high
// bits in two 7-bit parts, and the third adds the carries into the output.
// No kept sum comes from an adder wider than 8 bits, so the stages stay short
// even where synthesis builds ripple adders.
module cfr_gain_multiplier (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic                 in_tag,
  input  logic [143:0]         in_digits,
  input  logic [15:0]          in_gain,
  output logic                 out_valid,
  output logic                 out_first,
  output logic                 out_tag,
  output logic [111:0]         out_data
);

  // Product arithmetic is modulo 2^28. |x * g| < 2^27, so bits 27 to 14 of
  // the reduced product are the result and no saturation is needed.
  typedef logic [27:0] row_t;

  // Each 18-bit row carries its sign as an inverted top bit instead of a sign
  // extension. That adds 2^17 to every row, which this constant takes off
  // again, together with the rounding term 2^13.
  localparam row_t ROW_OFFSETS = row_t'(12'h555) << 17;
  localparam row_t CONSTANT    = (row_t'(1) << 13) - ROW_OFFSETS;

  function automatic row_t [1:0] compress(row_t first, row_t second, row_t third);
    row_t [1:0] result;
    result[0] = first ^ second ^ third;
    result[1] = ((first & second) | (first & third) | (second & third)) << 1;
    return result;
  endfunction

  // Booth rows, rounding and reduction
  row_t reduced_sum [8];
  row_t reduced_carry [8];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      row_t        row [7];
      row_t [1:0]  level_a;
      row_t [1:0]  level_b;
      row_t [1:0]  level_c;
      row_t [1:0]  level_d;
      row_t [1:0]  level_e;
      row[6] = CONSTANT;
      for (int i = 0; i < 6; i++) begin
        logic        negative;
        logic        two;
        logic        one;
        logic [16:0] multiple;
        {negative, two, one} = in_digits[18*s+3*i+:3];
        multiple = one ? {1'b0, in_gain} : (two ? {in_gain, 1'b0} : 17'd0);
        row[i]   = row_t'({!negative, multiple ^ {17{negative}}}) << (2 * i);
        row[6]   = row[6] | (row_t'(negative) << (2 * i));
      end
      level_a          = compress(row[0], row[1], row[2]);
      level_b          = compress(row[3], row[4], row[5]);
      level_c          = compress(level_a[0], level_a[1], level_b[0]);
      level_d          = compress(level_c[0], level_c[1], level_b[1]);
      level_e          = compress(level_d[0], level_d[1], row[6]);
      reduced_sum[s]   = level_e[0];
      reduced_carry[s] = level_e[1];
    end
  end

  logic [27:0] partial_sum [8];
  logic [27:1] partial_carry [8];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      partial_sum[s]   <= reduced_sum[s];
      partial_carry[s] <= reduced_carry[s][27:1];
    end
  end

  // Low carry and the high bits in two parts
  logic [14:0] low_total [8];
  logic        low_carry [8];
  logic [7:0]  middle_sum [8];
  logic [6:0]  upper_sum [8];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      low_total[s] = {1'b0, partial_sum[s][13:0]} + {1'b0, partial_carry[s][13:1], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      low_carry[s]  <= low_total[s][14];
      middle_sum[s] <= {1'b0, partial_sum[s][20:14]} + {1'b0, partial_carry[s][20:14]};
      upper_sum[s]  <= partial_sum[s][27:21] + partial_carry[s][27:21];
    end
  end

  // Output register
  logic [7:0] middle_total [8];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      middle_total[s] = {1'b0, middle_sum[s][6:0]} + 8'(low_carry[s]);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      out_data[14*s+:7]   <= middle_total[s][6:0];
      out_data[14*s+7+:7] <= upper_sum[s] + 7'(middle_sum[s][7]) + 7'(middle_total[s][7]);
    end
  end

  // Valid, first and tag
  logic [2:0] valid_pipe;
  logic [2:0] first_pipe;
  logic [2:0] tag_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= 3'd0;
      first_pipe <= 3'd0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], in_valid};
      first_pipe <= {first_pipe[1:0], in_first};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe <= {tag_pipe[1:0], in_tag};
  end

  assign out_valid = valid_pipe[2];
  assign out_first = first_pipe[2];
  assign out_tag   = tag_pipe[2];

endmodule
