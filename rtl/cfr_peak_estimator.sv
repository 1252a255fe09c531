// Tracks the largest sample magnitude of a block as its words are written.
// Samples are compared by a 12-bit key, the ones' complement magnitude with
// the sign below it, which orders them like their magnitudes without a
// negation. Each stage has one comparison level (pairs, halves, block
// maximum), and the output stage turns the key back into min(|x|, 2047)
// three edges after the last bank write.
module cfr_peak_estimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic        word_first,
  input  logic        word_last,
  input  logic        word_tag,
  input  logic [95:0] word_data,
  output logic        peak_valid,
  output logic [10:0] peak,
  output logic        peak_tag
);

  // A negative x has |x| = ~x + 1, so key / 2 + key % 2 is |x|
  function automatic logic [11:0] sample_key(logic [11:0] sample);
    return {sample[10:0] ^ {11{sample[11]}}, sample[11]};
  endfunction

  function automatic logic [11:0] larger(logic [11:0] first, logic [11:0] second);
    return (second > first) ? second : first;
  endfunction

  // Pair maxima
  logic [3:0][11:0] pair_max;
  logic             pair_valid;
  logic             pair_first;
  logic             pair_last;
  logic             pair_tag;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      pair_max[p] <= larger(sample_key(word_data[24*p+:12]), sample_key(word_data[24*p+12+:12]));
    end
    pair_tag <= word_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_last  <= 1'b0;
    end else begin
      pair_valid <= word_valid;
      pair_first <= word_first;
      pair_last  <= word_last;
    end
  end

  // Half maxima
  logic [1:0][11:0] half_max;
  logic             half_valid;
  logic             half_first;
  logic             half_last;
  logic             half_tag;

  always_ff @(posedge clk) begin
    half_max[0] <= larger(pair_max[0], pair_max[1]);
    half_max[1] <= larger(pair_max[2], pair_max[3]);
    half_tag    <= pair_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      half_first <= 1'b0;
      half_last  <= 1'b0;
    end else begin
      half_valid <= pair_valid;
      half_first <= pair_first;
      half_last  <= pair_last;
    end
  end

  // Block maximum. The three keys are compared in parallel so that only one
  // comparator is on the path.
  logic [11:0] block_key;
  logic [11:0] word_key;
  logic [11:0] block_key_next;
  logic        block_done;
  logic        block_tag;
  logic        low_half_wins;
  logic        block_beats_low;
  logic        block_beats_high;

  assign low_half_wins    = half_max[0] >= half_max[1];
  assign block_beats_low  = block_key >= half_max[0];
  assign block_beats_high = block_key >= half_max[1];
  assign word_key         = low_half_wins ? half_max[0] : half_max[1];
  assign block_key_next   = (!half_first && block_beats_low && block_beats_high) ? block_key : word_key;

  always_ff @(posedge clk) begin
    if (half_valid) begin
      block_key <= block_key_next;
    end
    block_tag <= half_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_done <= 1'b0;
    end else begin
      block_done <= half_last;
    end
  end

  // Peak output register
  logic [11:0] magnitude;

  assign magnitude = {1'b0, block_key[11:1]} + 12'(block_key[0]);

  always_ff @(posedge clk) begin
    peak <= magnitude[11] ? 11'd2047 : magnitude[10:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
      peak_tag   <= 1'b0;
    end else begin
      peak_valid <= block_done;
      peak_tag   <= block_done && block_tag;
    end
  end

endmodule
