// One cancellation iteration. The detector finds the peak of every window of
// four words on the iteration's input, the pulse generator scales the kernel
// by the peak's excess, and the products land on the words while they pass
// through the delay line, window after window. Products that would fall
// outside the block are dropped by word index, so blocks may follow each
// other with no idle cycle. Every word leaves exactly 12 cycles after it came.
module cfr_cancel_iteration #(
  parameter bit LAST = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_tag,
  input  logic [111:0] in_data,
  input  logic [383:0] shadow_kernel,
  input  logic [12:0]  shadow_threshold,
  output logic         out_valid,
  output logic         out_first,
  output logic         out_tag,
  output logic [111:0] out_data,
  output logic         switched
);

  logic               head_valid;
  logic [111:0]       head_data;
  logic               tail_valid;
  logic               tail_first;
  logic               tail_tag;
  logic [111:0]       tail_data;
  logic               kernel_load;
  logic               window_end;
  logic               peak_found;
  logic               peak_first;
  logic               peak_last;
  logic [4:0]         peak_position;
  logic signed [13:0] peak_excess;
  logic [127:0]       product;
  logic [39:0]        land;

  cfr_peak_detector u_detector (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (in_valid),
    .in_first         (in_first),
    .in_tag           (in_tag),
    .in_data          (in_data),
    .shadow_threshold (shadow_threshold),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .kernel_load      (kernel_load),
    .window_end       (window_end),
    .peak_found       (peak_found),
    .peak_first       (peak_first),
    .peak_last        (peak_last),
    .peak_position    (peak_position),
    .peak_excess      (peak_excess)
  );

  cfr_pulse_generator u_pulse (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .window_end    (window_end),
    .peak_found    (peak_found),
    .peak_first    (peak_first),
    .peak_last     (peak_last),
    .peak_position (peak_position),
    .peak_excess   (peak_excess),
    .kernel_load   (kernel_load),
    .shadow_kernel (shadow_kernel),
    .product       (product),
    .land          (land),
    .switched      (switched)
  );

  cfr_delay_line #(
    .LAST (LAST)
  ) u_delay (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_tag     (in_tag),
    .in_data    (in_data),
    .product    (product),
    .land       (land),
    .head_valid (head_valid),
    .head_data  (head_data),
    .tail_valid (tail_valid),
    .tail_first (tail_first),
    .tail_tag   (tail_tag),
    .tail_data  (tail_data)
  );

  // Output register. The requantizer after the last iteration reads no tag
  // and rounds bits 2:0 of every sample away, so the last iteration keeps
  // neither and synthesis removes their flops.
  localparam logic [111:0] KEPT_BITS = LAST ? {8{14'h3FF8}} : '1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_tag   <= 1'b0;
    end else begin
      out_valid <= tail_valid;
      out_first <= tail_first;
      out_tag   <= tail_tag && !LAST;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= tail_data & KEPT_BITS;
  end

endmodule
