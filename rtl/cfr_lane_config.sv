// Shadow kernel and thresholds of the lane, written from the register bus.
// The bus is registered at the lane edge, and every register word has its
// own clock gate in place of a load enable. During reset all gates are open
// and the reset values are put on the common write data once, instead of a
// reset gate in front of each register. Thresholds of iterations that are
// not built are not stored here.
module cfr_lane_config #(
  parameter int ITERATIONS = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        cfg_valid,
  input  logic [5:0]                  cfg_addr,
  input  logic [12:0]                 cfg_data,
  output logic [31:0][11:0]           shadow_kernel,
  output logic [ITERATIONS-1:0][12:0] shadow_threshold
);

  // Bus register
  logic        write_valid;
  logic [5:0]  write_address;
  logic [12:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= cfg_addr;
    write_data    <= cfg_data;
  end

  // Write data, or the reset values while in reset
  logic [11:0] tap_data;
  logic [12:0] threshold_data;

  assign tap_data       = rst_n ? write_data[11:0] : 12'd0;
  assign threshold_data = rst_n ? write_data : 13'h1FFF;

  // Kernel taps at addresses 0 to 31
  for (genvar j = 0; j < 32; j++) begin : tap
    logic        tap_clock;
    logic [11:0] tap_value;

    cfr_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (write_valid && write_address == 6'(j))),
      .test_enable (scan_en),
      .gated_clk   (tap_clock)
    );

    always_ff @(posedge tap_clock) begin
      tap_value <= tap_data;
    end

    assign shadow_kernel[j] = tap_value;
  end

  // Thresholds at addresses 32 and up
  for (genvar i = 0; i < ITERATIONS; i++) begin : threshold
    logic        threshold_clock;
    logic [12:0] threshold_value;

    cfr_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (write_valid && write_address == 6'(32 + i))),
      .test_enable (scan_en),
      .gated_clk   (threshold_clock)
    );

    always_ff @(posedge threshold_clock) begin
      threshold_value <= threshold_data;
    end

    assign shadow_threshold[i] = threshold_value;
  end

endmodule
