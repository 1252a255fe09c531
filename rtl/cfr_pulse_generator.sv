// Scales the kernel by a window's excess, eight taps a cycle for four cycles.
// The first multiplier stage forms radix-4 Booth partial products of the
// excess and reduces them to carry-save form. The second adds and rounds them
// and rotates the eight products by the peak's offset in its word, so lane s
// always lands on sample s of a delay-line word, and the landing mask gives
// that word for every lane.
module cfr_pulse_generator (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 window_end,
  input  logic                 peak_found,
  input  logic                 peak_first,
  input  logic                 peak_last,
  input  logic [4:0]           peak_position,
  input  logic signed [13:0]   peak_excess,
  input  logic                 kernel_load,
  input  logic [3:0][7:0][11:0] shadow_kernel,
  output logic [7:0][15:0]     product,
  output logic [4:0][7:0]      land,        // delay-line words 5 to 9
  output logic                 switched
);

  // Pulse state
  logic       busy;
  logic [1:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 2'd0;
    end else if (window_end) begin
      busy <= 1'b1;
      step <= 2'd0;
    end else begin
      busy <= busy && step != 2'd3;
      step <= step + 2'd1;
    end
  end

  // Active kernel
  logic [3:0][7:0][11:0] kernel;
  logic                  kernel_clock;

  cfr_clock_gate u_kernel_gate (
    .clk         (clk),
    .enable      (kernel_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (kernel_clock)
  );

  always_ff @(posedge kernel_clock) begin
    if (!rst_n) begin
      kernel <= '0;
    end else begin
      kernel <= shadow_kernel;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switched <= 1'b0;
    end else begin
      switched <= kernel_load;
    end
  end

  // Taps of the coming cycle, from the new kernel when it is being loaded
  logic [1:0]       step_next;
  logic [7:0][11:0] tap;

  assign step_next = window_end ? 2'd0 : step + 2'd1;

  always_ff @(posedge clk) begin
    tap <= kernel_load ? shadow_kernel[0] : kernel[step_next];
  end

  // Radix-4 Booth digits of the excess
  logic [14:0] excess_bits;
  logic [6:0]  digit_negative;
  logic [6:0]  digit_one;
  logic [6:0]  digit_two;

  assign excess_bits = {peak_excess, 1'b0};

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      logic [2:0] triple;
      triple            = excess_bits[2*i +: 3];
      digit_negative[i] = triple[2];
      digit_one[i]      = triple[1] ^ triple[0];
      digit_two[i]      = triple == 3'b100 || triple == 3'b011;
    end
  end

  // Partial products reduced to carry-save form
  typedef logic [25:0] vector_t;

  function automatic vector_t [1:0] compress(vector_t a, vector_t b, vector_t c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Sign extension of every row is replaced by an inverted sign bit and the
  // constant below, which also holds the rounding term 2^9
  localparam vector_t ROW_CONSTANT = 26'h2AAC200;

  vector_t          row [8][8];
  vector_t [1:0]    first_a [8];
  vector_t [1:0]    first_b [8];
  vector_t [1:0]    second_a [8];
  vector_t [1:0]    second_b [8];
  vector_t [1:0]    third [8];
  vector_t [1:0]    fourth [8];
  logic [10:0]      low_sum [8];
  logic [15:0]      partial_sum [8];
  logic [15:0]      partial_carry [8];
  logic [7:0]       low_carry;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [13:0] single;
      logic [13:0] selected;
      logic [13:0] value;
      single       = 14'($signed(tap[lane]));
      row[lane][7] = ROW_CONSTANT;
      for (int i = 0; i < 7; i++) begin
        selected     = digit_one[i] ? single : (digit_two[i] ? single << 1 : 14'd0);
        value        = digit_negative[i] ? ~selected : selected;
        row[lane][i] = vector_t'({~value[13], value}) << (2 * i);
        row[lane][7][2*i] = digit_negative[i];
      end
      first_a[lane]  = compress(row[lane][0], row[lane][1], row[lane][2]);
      first_b[lane]  = compress(row[lane][3], row[lane][4], row[lane][5]);
      second_a[lane] = compress(first_a[lane][0], first_a[lane][1], first_b[lane][0]);
      second_b[lane] = compress(first_b[lane][1], row[lane][6], row[lane][7]);
      third[lane]    = compress(second_a[lane][0], second_a[lane][1], second_b[lane][0]);
      fourth[lane]   = compress(third[lane][0], third[lane][1], second_b[lane][1]);
      low_sum[lane]  = {1'b0, fourth[lane][0][9:0]} + {1'b0, fourth[lane][1][9:0]};
    end
  end

  // The rounding drops the low ten bits, so only their carry is kept
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      partial_sum[lane]   <= fourth[lane][0][25:10];
      partial_carry[lane] <= fourth[lane][1][25:10];
      low_carry[lane]     <= low_sum[lane][10];
    end
  end

  // Words reached this cycle, two before the window to five after it
  logic [2:0] reach;
  logic       lower_outside;
  logic       upper_outside;
  logic       lower_live;
  logic       upper_live;
  logic [1:0] peak_word;
  logic [2:0] peak_offset;

  assign reach         = {1'b0, peak_position[4:3]} + {1'b0, step};
  assign lower_outside = (peak_first && reach < 3'd2) || (peak_last && reach > 3'd5);
  assign upper_outside = (peak_first && reach == 3'd0) || (peak_last && reach > 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower_live <= 1'b0;
      upper_live <= 1'b0;
    end else begin
      lower_live <= busy && peak_found && !lower_outside;
      upper_live <= busy && peak_found && !upper_outside;
    end
  end

  always_ff @(posedge clk) begin
    peak_word   <= peak_position[4:3];
    peak_offset <= peak_position[2:0];
  end

  // Rounded products, rotated onto the sample lanes
  logic [7:0][15:0] rounded;
  logic [7:0][15:0] rotated;
  logic [4:0][7:0]  land_next;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      rounded[lane] = partial_sum[lane] + partial_carry[lane] + 16'(low_carry[lane]);
    end
    // The index wraps in unsigned 3-bit arithmetic. A size cast of a signed
    // difference stays signed and would read out of range.
    for (int s = 0; s < 8; s++) begin
      rotated[s] = rounded[3'(s) - peak_offset];
    end
  end

  // Lanes at or above the offset take the lower of the two words
  always_comb begin
    for (int w = 0; w < 5; w++) begin
      for (int s = 0; s < 8; s++) begin
        if (s >= int'(peak_offset)) begin
          land_next[w][s] = lower_live && w == 4 - int'(peak_word);
        end else begin
          land_next[w][s] = upper_live && w == 3 - int'(peak_word);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    product <= rotated;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land <= '0;
    end else begin
      land <= land_next;
    end
  end

endmodule
