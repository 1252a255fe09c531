// Reset synchronizer, three flops and no asynchronous reset
module cfr_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic reset_n_synced;
  logic reset_n_stage;

  cfr_sync u_sync (
    .clk      (clk),
    .data_in  (reset_n_in),
    .data_out (reset_n_synced)
  );

  // Third stage drives the reset tree
  always_ff @(posedge clk) begin
    reset_n_stage <= reset_n_synced;
  end

  assign reset_n_out = reset_n_stage;

endmodule
