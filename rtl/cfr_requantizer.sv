// Rounds the 14-bit samples to 8-bit DAC codes and drops the overlap words.
// A word counter started by the first word of a block keeps words 4 to 251.
// Codes saturate at -128 and 127, and the clipped samples of the kept words
// are counted into the block clip count, which is complete the edge after the
// last kept word leaves.
module cfr_requantizer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic             in_first,
  input  logic [7:0][13:0] in_data,
  output logic             out_valid,
  output logic [7:0][7:0]  out_data,
  output logic             clip_valid,
  output logic [11:0]      clip_count
);

  // Word index
  logic [7:0] next_index;
  logic [7:0] index;
  logic       keep;
  logic       first_kept;
  logic       last_kept;

  assign index      = in_first ? 8'd0 : next_index;
  assign keep       = in_valid && index >= 8'd4 && index <= 8'd251;
  assign first_kept = in_valid && index == 8'd4;
  assign last_kept  = in_valid && index == 8'd251;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_index <= 8'd0;
    end else if (in_valid) begin
      next_index <= index + 8'd1;
    end
  end

  // Rounding and saturation
  logic [7:0][7:0] code_next;
  logic [7:0]      clip_next;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic signed [14:0] biased;
      logic signed [10:0] rounded;
      biased       = $signed(in_data[s]) + 15'sd8;
      rounded      = biased[14:4];
      clip_next[s] = rounded > 11'sd127 || rounded < -11'sd128;
      if (rounded > 11'sd127) begin
        code_next[s] = 8'h7F;
      end else if (rounded < -11'sd128) begin
        code_next[s] = 8'h80;
      end else begin
        code_next[s] = rounded[7:0];
      end
    end
  end

  logic [7:0][7:0] code;
  logic [7:0]      clip;
  logic            code_keep;
  logic            code_first;
  logic            code_last;

  always_ff @(posedge clk) begin
    code <= code_next;
    clip <= clip_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_keep  <= 1'b0;
      code_first <= 1'b0;
      code_last  <= 1'b0;
    end else begin
      code_keep  <= keep;
      code_first <= first_kept;
      code_last  <= last_kept;
    end
  end

  // Lane output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= code_keep;
      out_data  <= code_keep ? code : '0;
    end
  end

  // Clip count, one edge behind the output so that the popcount and the
  // accumulation are in separate stages
  logic [3:0] clip_total;
  logic [3:0] word_clips;
  logic       count_add;
  logic       count_first;
  logic       count_last;

  always_comb begin
    clip_total = 4'd0;
    for (int s = 0; s < 8; s++) begin
      clip_total = clip_total + 4'(clip[s]);
    end
  end

  always_ff @(posedge clk) begin
    word_clips <= clip_total;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_add   <= 1'b0;
      count_first <= 1'b0;
      count_last  <= 1'b0;
      clip_count  <= 12'd0;
      clip_valid  <= 1'b0;
    end else begin
      count_add   <= code_keep;
      count_first <= code_first;
      count_last  <= code_last;
      if (count_add) begin
        clip_count <= (count_first ? 12'd0 : clip_count) + 12'(word_clips);
      end
      clip_valid <= count_last;
    end
  end

endmodule
