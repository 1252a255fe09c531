// Finds the largest sample of every aligned window of four words, the first
// one on a tie, and its excess over the threshold. Magnitudes are registered
// as a word enters, the next stage picks the word's largest sample from all
// pairwise comparisons, and the last stage forms its excess and merges it
// into a running maximum, so the result of a window is registered two cycles
// after its last word has entered. The threshold switches to the shadow copy
// as word 0 of a tagged block enters.
module cfr_peak_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_tag,
  input  logic [7:0][13:0]   in_data,
  input  logic [12:0]        shadow_threshold,
  input  logic               head_valid,
  input  logic [7:0][13:0]   head_data,
  output logic               kernel_load,
  output logic               window_end,     // result registered at the next edge
  output logic               peak_found,
  output logic               peak_first,
  output logic               peak_last,
  output logic [4:0]         peak_position,
  output logic signed [13:0] peak_excess
);

  typedef struct packed {
    logic [13:0] magnitude;
    logic        negative;
    logic [4:0]  position;
  } candidate_t;

  // Word count and threshold
  logic [7:0]  index;
  logic        block_tagged;
  logic [12:0] threshold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index        <= 8'd0;
      block_tagged <= 1'b0;
      threshold    <= 13'h1FFF;
    end else if (in_valid) begin
      index <= in_first ? 8'd0 : index + 8'd1;
      if (in_first) begin
        block_tagged <= in_tag;
      end
      if (in_first && in_tag) begin
        threshold <= shadow_threshold;
      end
    end
  end

  // Magnitudes of the entering word
  logic [7:0][13:0] magnitude;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      magnitude[s] <= in_data[s][13] ? 14'(-in_data[s]) : in_data[s];
    end
  end

  // Word maximum from all pairwise comparisons, a later sample winning only
  // when it is strictly larger
  logic [7:0][7:0] later_larger;
  logic [7:0]      winner;
  candidate_t      word_next;

  always_comb begin
    later_larger = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        later_larger[i][j] = magnitude[j] > magnitude[i];
      end
    end
    for (int s = 0; s < 8; s++) begin
      winner[s] = 1'b1;
      for (int i = 0; i < s; i++) begin
        winner[s] = winner[s] && later_larger[i][s];
      end
      for (int j = s + 1; j < 8; j++) begin
        winner[s] = winner[s] && !later_larger[s][j];
      end
    end
    word_next = '0;
    for (int s = 0; s < 8; s++) begin
      if (winner[s]) begin
        word_next = word_next | {magnitude[s], head_data[s][13], index[1:0], 3'(s)};
      end
    end
  end

  // The threshold moves along with the word, so the last word of a block
  // still sees the old one while word 0 of a tagged block enters
  candidate_t  word_best;
  logic [12:0] word_threshold;
  logic [1:0]  word_slot;
  logic        word_first_window;
  logic        word_last_window;
  logic        word_tagged;
  logic        word_valid;

  always_ff @(posedge clk) begin
    word_best         <= word_next;
    word_threshold    <= threshold;
    word_slot         <= index[1:0];
    word_first_window <= index[7:2] == 6'd0;
    word_last_window  <= index[7:2] == 6'd63;
    word_tagged       <= block_tagged;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= head_valid;
    end
  end

  // Excess of the word maximum, sign(x) * (|x| - t)
  logic [13:0] word_excess;
  logic        word_above;

  assign word_excess = (word_best.magnitude ^ {14{word_best.negative}}) + ({1'b0, word_threshold} ^ {14{!word_best.negative}}) + 14'd1;
  assign word_above  = word_best.magnitude > {1'b0, word_threshold};

  // Running maximum over the window
  logic               take_word;
  logic [13:0]        running_magnitude;
  logic [4:0]         running_position;
  logic signed [13:0] running_excess;
  logic               running_above;
  logic [13:0]        window_magnitude;
  logic [4:0]         window_position;
  logic signed [13:0] window_excess;
  logic               window_above;

  assign take_word        = word_slot == 2'd0 || word_best.magnitude > running_magnitude;
  assign window_magnitude = take_word ? word_best.magnitude : running_magnitude;
  assign window_position  = take_word ? word_best.position : running_position;
  assign window_excess    = take_word ? word_excess : running_excess;
  assign window_above     = word_above || (word_slot != 2'd0 && running_above);
  assign window_end       = word_valid && word_slot == 2'd3;
  assign kernel_load      = window_end && word_first_window && word_tagged;

  always_ff @(posedge clk) begin
    running_magnitude <= window_magnitude;
    running_position  <= window_position;
    running_excess    <= window_excess;
    running_above     <= window_above;
  end

  // Window result, held while its pulse is generated
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_found <= 1'b0;
      peak_first <= 1'b0;
      peak_last  <= 1'b0;
    end else if (window_end) begin
      peak_found <= window_above;
      peak_first <= word_first_window;
      peak_last  <= word_last_window;
    end
  end

  always_ff @(posedge clk) begin
    if (window_end) begin
      peak_position <= window_position;
      peak_excess   <= window_excess;
    end
  end

endmodule
