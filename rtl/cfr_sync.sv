// Two-flop synchronizer for one bit into the clk domain
module cfr_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic meta;
  logic stable;

  always_ff @(posedge clk) begin
    meta   <= data_in;
    stable <= meta;
  end

  assign data_out = stable;

endmodule
