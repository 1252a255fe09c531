// North staging flops for the sample bus, with the commit tag and the start hold-off after reset
module cfr_input_stage (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         commit_request,
  input  logic         in_valid,
  input  logic         in_start,
  input  logic [383:0] in_data,
  output logic         lane_valid,
  output logic         lane_start,
  output logic         lane_tag,
  output logic [383:0] lane_data
);

  // Words and starts are held off for five edges after this stage leaves reset.
  // With the three synchronizer stages and the reset repeater in front, the first start
  // that passes is sampled 9 edges after the first edge with rst_n high, or 10 when the
  // synchronizer takes an extra edge, and the lanes have left reset six edges before it.
  localparam logic [2:0] HOLD_EDGES = 3'd5;

  logic [2:0] hold_count;
  logic       ready;
  logic       commit_pending;
  logic       tag_now;

  assign ready   = hold_count == HOLD_EDGES;
  assign tag_now = commit_pending & in_start & in_valid & ready;

  // Hold-off after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_count <= '0;
    end else if (!ready) begin
      hold_count <= hold_count + 3'd1;
    end
  end

  // Commit tag
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_pending <= 1'b0;
    end else if (commit_request) begin
      commit_pending <= 1'b1;
    end else if (tag_now) begin
      commit_pending <= 1'b0;
    end
  end

  // Control flops
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid <= 1'b0;
      lane_start <= 1'b0;
      lane_tag   <= 1'b0;
    end else begin
      lane_valid <= in_valid & ready;
      lane_start <= in_start & ready;
      lane_tag   <= tag_now;
    end
  end

  // Sample flops
  always_ff @(posedge clk) begin
    lane_data <= in_data;
  end

endmodule
