// Eleven-word delay line of an iteration, with the landing of pulse products
// on words 5 to 9. Every sample lane has one subtractor, fed from whichever of
// those words the landing mask selects, and the saturated result replaces
// that sample as the word moves on.
module cfr_delay_line #(
  parameter bit LAST = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic             in_first,
  input  logic             in_tag,
  input  logic [7:0][13:0] in_data,
  input  logic [7:0][15:0] product,
  input  logic [4:0][7:0]  land,
  output logic             head_valid,
  output logic [7:0][13:0] head_data,
  output logic             tail_valid,
  output logic             tail_first,
  output logic             tail_tag,
  output logic [7:0][13:0] tail_data
);

  logic [10:0][7:0][13:0] word;
  logic [10:0]            valid;
  logic [10:0]            first;
  logic [10:0]            tag;

  // Landing
  logic [7:0][13:0]   target;
  logic signed [16:0] difference [8];
  logic [7:0][13:0]   landed;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      target[s] = '0;
      for (int w = 0; w < 5; w++) begin
        if (land[w][s]) begin
          target[s] = target[s] | word[w+5][s];
        end
      end
      difference[s] = 17'($signed(target[s])) - 17'($signed(product[s]));
      if (difference[s] > 17'sd8191) begin
        landed[s] = 14'h1FFF;
      end else if (difference[s] < -17'sd8192) begin
        landed[s] = 14'h2000;
      end else begin
        landed[s] = difference[s][13:0];
      end
    end
  end

  // Data
  always_ff @(posedge clk) begin
    word[0] <= in_data;
    for (int i = 1; i < 11; i++) begin
      word[i] <= word[i-1];
    end
    for (int w = 0; w < 5; w++) begin
      for (int s = 0; s < 8; s++) begin
        if (land[w][s]) begin
          word[w+6][s] <= landed[s];
        end
      end
    end
  end

  // The requantizer after the last iteration rounds bits 2:0 of every sample
  // away, so the last word keeps none there
  localparam logic [111:0] KEPT_BITS = LAST ? {8{14'h3FF8}} : '1;

  // Word flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      first <= '0;
      tag   <= '0;
    end else begin
      valid <= {valid[9:0], in_valid};
      first <= {first[9:0], in_first};
      tag   <= LAST ? '0 : {tag[9:0], in_tag};
    end
  end

  assign head_valid = valid[0];
  assign head_data  = word[0];
  assign tail_valid = valid[10];
  assign tail_first = first[10];
  assign tail_tag   = tag[10];
  assign tail_data  = word[10] & KEPT_BITS;

endmodule
