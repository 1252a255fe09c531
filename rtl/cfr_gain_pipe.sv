// Repeater stages for the lane buses between the partitions and the hub
module cfr_gain_pipe (
  input  logic             clk,
  input  logic             reset_n,

  // Peaks, lanes to hub (stages at E+4 and E+5)
  input  logic [3:0]       lane_peak_valid,
  input  logic [3:0]       lane_peak_tag,
  input  logic [3:0][10:0] lane_peak,
  output logic             hub_peak_valid,
  output logic             hub_peak_tag,
  output logic [3:0][10:0] hub_peak,

  // Gain, hub to lanes (stages at E+13 and E+14)
  input  logic             hub_gain_valid,
  input  logic [15:0]      hub_gain,
  output logic             lane_gain_valid,
  output logic [15:0]      lane_gain,

  // Clip counts, lanes to log
  input  logic [3:0]       lane_clip_valid,
  input  logic [3:0][11:0] lane_clip_count,
  output logic             log_clip_valid,
  output logic [3:0][11:0] log_clip_count,

  // Configuration bus, bridge to lanes
  input  logic             bridge_cfg_valid,
  input  logic [5:0]       bridge_cfg_addr,
  input  logic [12:0]      bridge_cfg_data,
  output logic             lane_cfg_valid,
  output logic [5:0]       lane_cfg_addr,
  output logic [12:0]      lane_cfg_data,

  // Lane events, lanes to bridge
  input  logic [3:0]       lane_switched,
  input  logic [3:0]       lane_overrun,
  output logic [3:0]       bridge_switched,
  output logic [3:0]       bridge_overrun
);

  // Every bus has two stages, the same for every lane, so the four peaks reach the hub
  // in one cycle and the gain reaches the four lanes in one cycle. The run from u_lane0
  // to the hub is cut into three legs, and every lane port sees a top flop next to it.
  logic [1:0]             peak_valid_stage;
  logic [1:0]             peak_tag_stage;
  logic [1:0][3:0][10:0]  peak_stage;
  logic [1:0]             gain_valid_stage;
  logic [1:0][15:0]       gain_stage;
  logic [1:0]             clip_valid_stage;
  logic [1:0][3:0][11:0]  clip_stage;
  logic [1:0]             cfg_valid_stage;
  logic [1:0][5:0]        cfg_addr_stage;
  logic [1:0][12:0]       cfg_data_stage;
  logic [1:0][3:0]        switched_stage;
  logic [1:0][3:0]        overrun_stage;

  // Strobes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      peak_valid_stage <= '0;
      gain_valid_stage <= '0;
      clip_valid_stage <= '0;
      cfg_valid_stage  <= '0;
      switched_stage   <= '0;
      overrun_stage    <= '0;
    end else begin
      peak_valid_stage <= {peak_valid_stage[0], lane_peak_valid[0]};
      gain_valid_stage <= {gain_valid_stage[0], hub_gain_valid};
      clip_valid_stage <= {clip_valid_stage[0], lane_clip_valid[0]};
      cfg_valid_stage  <= {cfg_valid_stage[0], bridge_cfg_valid};
      switched_stage   <= {switched_stage[0], lane_switched};
      overrun_stage    <= {overrun_stage[0], lane_overrun};
    end
  end

  // Bus data
  always_ff @(posedge clk) begin
    peak_tag_stage <= {peak_tag_stage[0], lane_peak_tag[0]};
    peak_stage     <= {peak_stage[0], lane_peak};
    gain_stage     <= {gain_stage[0], hub_gain};
    clip_stage     <= {clip_stage[0], lane_clip_count};
    cfg_addr_stage <= {cfg_addr_stage[0], bridge_cfg_addr};
    cfg_data_stage <= {cfg_data_stage[0], bridge_cfg_data};
  end

  assign hub_peak_valid  = peak_valid_stage[1];
  assign hub_peak_tag    = peak_tag_stage[1];
  assign hub_peak        = peak_stage[1];
  assign lane_gain_valid = gain_valid_stage[1];
  assign lane_gain       = gain_stage[1];
  assign log_clip_valid  = clip_valid_stage[1];
  assign log_clip_count  = clip_stage[1];
  assign lane_cfg_valid  = cfg_valid_stage[1];
  assign lane_cfg_addr   = cfg_addr_stage[1];
  assign lane_cfg_data   = cfg_data_stage[1];
  assign bridge_switched = switched_stage[1];
  assign bridge_overrun  = overrun_stage[1];

endmodule
