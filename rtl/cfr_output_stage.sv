// South staging flops for the DAC codes, which read zero while not valid
module cfr_output_stage (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [3:0]       lane_valid,
  input  logic [3:0][63:0] lane_data,
  output logic             out_valid,
  output logic [255:0]     out_data
);

  logic [3:0] pass;

  // Each lane's own valid gates its codes, so the gate stays under that lane's pins.
  // The reset term clears the codes at the same edge as out_valid.
  assign pass = lane_valid & {4{reset_n}};

  // Valid flop
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= lane_valid[0];
    end
  end

  // Code flops
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      out_data[64*lane +: 64] <= pass[lane] ? lane_data[lane] : 64'd0;
    end
  end

endmodule
