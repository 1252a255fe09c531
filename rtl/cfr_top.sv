// Top of the transmit CFR block: staging, the four lane partitions, gain loop, log and register ring
module cfr_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,
  input  logic         in_valid,
  input  logic         in_start,
  input  logic [383:0] in_data,
  output logic         out_valid,
  output logic [255:0] out_data,
  input  logic         scan_en,
  input  logic [71:0]  scan_in,
  output logic [71:0]  scan_out
);

  // Resets
  logic             core_reset_n;
  logic [3:0]       lane_reset_n;
  logic             input_reset_n;
  logic             output_reset_n;
  logic             pipe_reset_n;
  logic             hub_reset_n;
  logic             ring_reset_n;

  // Input staging to lanes
  logic             stage_valid;
  logic             stage_start;
  logic             stage_tag;
  logic [383:0]     stage_data;

  // Lane outputs
  logic [3:0]       lane_peak_valid;
  logic [3:0]       lane_peak_tag;
  logic [3:0][10:0] lane_peak;
  logic [3:0]       lane_out_valid;
  logic [3:0][63:0] lane_out_data;
  logic [3:0]       lane_clip_valid;
  logic [3:0][11:0] lane_clip_count;
  logic [3:0]       lane_overrun;
  logic [3:0]       lane_switched;

  // Lane inputs from the gain pipe
  logic             lane_gain_valid;
  logic [15:0]      lane_gain;
  logic             lane_cfg_valid;
  logic [5:0]       lane_cfg_addr;
  logic [12:0]      lane_cfg_data;

  // Hub side of the gain pipe
  logic             hub_peak_valid;
  logic             hub_peak_tag;
  logic [3:0][10:0] hub_peak;
  logic             hub_gain_valid;
  logic [15:0]      hub_gain;
  logic             log_clip_valid;
  logic [3:0][11:0] log_clip_count;

  // Ring node to bridge
  logic             cmd_valid;
  logic [1:0]       cmd_kind;
  logic [15:0]      cmd_addr;
  logic [31:0]      cmd_data;
  logic             cmd_ready;
  logic             answer_valid;
  logic [31:0]      answer_data;
  logic             answer_lost;
  logic             core_reset_seen;

  // Bridge, core end
  logic             bridge_cfg_valid;
  logic [5:0]       bridge_cfg_addr;
  logic [12:0]      bridge_cfg_data;
  logic             hub_cfg_valid;
  logic [2:0]       hub_cfg_addr;
  logic [18:0]      hub_cfg_data;
  logic             commit_request;
  logic             hub_switched;
  logic [3:0]       bridge_switched;
  logic [3:0]       bridge_overrun;
  logic             window_full;
  logic             core_read_valid;
  logic [15:0]      core_read_addr;
  logic             hub_read_done;
  logic [31:0]      hub_read_data;
  logic             log_read_done;
  logic [31:0]      log_read_data;

  // Reset synchronizers
  cfr_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (core_reset_n)
  );

  cfr_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_n_in  (ring_rst_n),
    .reset_n_out (ring_reset_n)
  );

  // Reset repeaters
  // One repeater flop for each region of the strip carries the core reset from
  // the synchronizer, so that no single flop has to reach the whole strip in a
  // cycle. All take the same synchronizer output, so every unit still leaves
  // reset at the same edge, and out_valid drops five or six edges after rst_n
  // falls, inside the limit of eight. The keep attributes stop synthesis from
  // merging the equal flops back into one.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
    (* keep *)
    always_ff @(posedge clk) begin
      lane_reset_n[lane] <= core_reset_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    input_reset_n <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    output_reset_n <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    pipe_reset_n <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    hub_reset_n <= core_reset_n;
  end

  // North staging
  cfr_input_stage u_input_stage (
    .clk            (clk),
    .reset_n        (input_reset_n),
    .commit_request (commit_request),
    .in_valid       (in_valid),
    .in_start       (in_start),
    .in_data        (in_data),
    .lane_valid     (stage_valid),
    .lane_start     (stage_start),
    .lane_tag       (stage_tag),
    .lane_data      (stage_data)
  );

  // Lane partitions, west to east
  cfr_lane u_lane0 (
    .clk          (clk),
    .rst_n        (lane_reset_n[0]),
    .in_valid     (stage_valid),
    .in_start     (stage_start),
    .in_tag       (stage_tag),
    .in_data      (stage_data[95:0]),
    .cfg_valid    (lane_cfg_valid),
    .cfg_addr     (lane_cfg_addr),
    .cfg_data     (lane_cfg_data),
    .peak_valid   (lane_peak_valid[0]),
    .peak         (lane_peak[0]),
    .peak_tag     (lane_peak_tag[0]),
    .gain_valid   (lane_gain_valid),
    .gain         (lane_gain),
    .out_valid    (lane_out_valid[0]),
    .out_data     (lane_out_data[0]),
    .clip_valid   (lane_clip_valid[0]),
    .clip_count   (lane_clip_count[0]),
    .overrun      (lane_overrun[0]),
    .cfg_switched (lane_switched[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:0]),
    .scan_out     (scan_out[15:0])
  );

  cfr_lane u_lane1 (
    .clk          (clk),
    .rst_n        (lane_reset_n[1]),
    .in_valid     (stage_valid),
    .in_start     (stage_start),
    .in_tag       (stage_tag),
    .in_data      (stage_data[191:96]),
    .cfg_valid    (lane_cfg_valid),
    .cfg_addr     (lane_cfg_addr),
    .cfg_data     (lane_cfg_data),
    .peak_valid   (lane_peak_valid[1]),
    .peak         (lane_peak[1]),
    .peak_tag     (lane_peak_tag[1]),
    .gain_valid   (lane_gain_valid),
    .gain         (lane_gain),
    .out_valid    (lane_out_valid[1]),
    .out_data     (lane_out_data[1]),
    .clip_valid   (lane_clip_valid[1]),
    .clip_count   (lane_clip_count[1]),
    .overrun      (lane_overrun[1]),
    .cfg_switched (lane_switched[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:16]),
    .scan_out     (scan_out[31:16])
  );

  cfr_lane u_lane2 (
    .clk          (clk),
    .rst_n        (lane_reset_n[2]),
    .in_valid     (stage_valid),
    .in_start     (stage_start),
    .in_tag       (stage_tag),
    .in_data      (stage_data[287:192]),
    .cfg_valid    (lane_cfg_valid),
    .cfg_addr     (lane_cfg_addr),
    .cfg_data     (lane_cfg_data),
    .peak_valid   (lane_peak_valid[2]),
    .peak         (lane_peak[2]),
    .peak_tag     (lane_peak_tag[2]),
    .gain_valid   (lane_gain_valid),
    .gain         (lane_gain),
    .out_valid    (lane_out_valid[2]),
    .out_data     (lane_out_data[2]),
    .clip_valid   (lane_clip_valid[2]),
    .clip_count   (lane_clip_count[2]),
    .overrun      (lane_overrun[2]),
    .cfg_switched (lane_switched[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[47:32]),
    .scan_out     (scan_out[47:32])
  );

  cfr_lane u_lane3 (
    .clk          (clk),
    .rst_n        (lane_reset_n[3]),
    .in_valid     (stage_valid),
    .in_start     (stage_start),
    .in_tag       (stage_tag),
    .in_data      (stage_data[383:288]),
    .cfg_valid    (lane_cfg_valid),
    .cfg_addr     (lane_cfg_addr),
    .cfg_data     (lane_cfg_data),
    .peak_valid   (lane_peak_valid[3]),
    .peak         (lane_peak[3]),
    .peak_tag     (lane_peak_tag[3]),
    .gain_valid   (lane_gain_valid),
    .gain         (lane_gain),
    .out_valid    (lane_out_valid[3]),
    .out_data     (lane_out_data[3]),
    .clip_valid   (lane_clip_valid[3]),
    .clip_count   (lane_clip_count[3]),
    .overrun      (lane_overrun[3]),
    .cfg_switched (lane_switched[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[63:48]),
    .scan_out     (scan_out[63:48])
  );

  // Top chains are stitched at scan insertion.
  assign scan_out[71:64] = 8'd0;

  // South staging
  cfr_output_stage u_output_stage (
    .clk        (clk),
    .reset_n    (output_reset_n),
    .lane_valid (lane_out_valid),
    .lane_data  (lane_out_data),
    .out_valid  (out_valid),
    .out_data   (out_data)
  );

  // Lane buses along the strip
  cfr_gain_pipe u_gain_pipe (
    .clk              (clk),
    .reset_n          (pipe_reset_n),
    .lane_peak_valid  (lane_peak_valid),
    .lane_peak_tag    (lane_peak_tag),
    .lane_peak        (lane_peak),
    .hub_peak_valid   (hub_peak_valid),
    .hub_peak_tag     (hub_peak_tag),
    .hub_peak         (hub_peak),
    .hub_gain_valid   (hub_gain_valid),
    .hub_gain         (hub_gain),
    .lane_gain_valid  (lane_gain_valid),
    .lane_gain        (lane_gain),
    .lane_clip_valid  (lane_clip_valid),
    .lane_clip_count  (lane_clip_count),
    .log_clip_valid   (log_clip_valid),
    .log_clip_count   (log_clip_count),
    .bridge_cfg_valid (bridge_cfg_valid),
    .bridge_cfg_addr  (bridge_cfg_addr),
    .bridge_cfg_data  (bridge_cfg_data),
    .lane_cfg_valid   (lane_cfg_valid),
    .lane_cfg_addr    (lane_cfg_addr),
    .lane_cfg_data    (lane_cfg_data),
    .lane_switched    (lane_switched),
    .lane_overrun     (lane_overrun),
    .bridge_switched  (bridge_switched),
    .bridge_overrun   (bridge_overrun)
  );

  // Hub
  cfr_joint_gain u_joint_gain (
    .clk         (clk),
    .reset_n     (hub_reset_n),
    .scan_en     (scan_en),
    .peak_valid  (hub_peak_valid),
    .peak_tag    (hub_peak_tag),
    .peak        (hub_peak),
    .gain_valid  (hub_gain_valid),
    .gain        (hub_gain),
    .switched    (hub_switched),
    .window_full (window_full),
    .cfg_valid   (hub_cfg_valid),
    .cfg_addr    (hub_cfg_addr),
    .cfg_data    (hub_cfg_data),
    .read_valid  (core_read_valid),
    .read_addr   (core_read_addr),
    .read_done   (hub_read_done),
    .read_data   (hub_read_data)
  );

  cfr_block_log u_block_log (
    .clk        (clk),
    .reset_n    (hub_reset_n),
    .gain_valid (hub_gain_valid),
    .gain       (hub_gain),
    .clip_valid (log_clip_valid),
    .clip_count (log_clip_count),
    .read_valid (core_read_valid),
    .read_addr  (core_read_addr),
    .read_done  (log_read_done),
    .read_data  (log_read_data)
  );

  // Register ring
  cfr_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_reset_n    (ring_reset_n),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .cmd_valid       (cmd_valid),
    .cmd_kind        (cmd_kind),
    .cmd_addr        (cmd_addr),
    .cmd_data        (cmd_data),
    .cmd_ready       (cmd_ready),
    .answer_valid    (answer_valid),
    .answer_data     (answer_data),
    .answer_lost     (answer_lost),
    .core_reset_seen (core_reset_seen)
  );

  cfr_config_bridge u_config_bridge (
    .clk             (clk),
    .core_reset_n    (hub_reset_n),
    .ring_clk        (ring_clk),
    .ring_reset_n    (ring_reset_n),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_valid),
    .cmd_kind        (cmd_kind),
    .cmd_addr        (cmd_addr),
    .cmd_data        (cmd_data),
    .cmd_ready       (cmd_ready),
    .answer_valid    (answer_valid),
    .answer_data     (answer_data),
    .answer_lost     (answer_lost),
    .core_reset_seen (core_reset_seen),
    .lane_cfg_valid  (bridge_cfg_valid),
    .lane_cfg_addr   (bridge_cfg_addr),
    .lane_cfg_data   (bridge_cfg_data),
    .hub_cfg_valid   (hub_cfg_valid),
    .hub_cfg_addr    (hub_cfg_addr),
    .hub_cfg_data    (hub_cfg_data),
    .commit_request  (commit_request),
    .hub_switched    (hub_switched),
    .lane_switched   (bridge_switched),
    .lane_overrun    (bridge_overrun),
    .window_full     (window_full),
    .core_read_valid (core_read_valid),
    .core_read_addr  (core_read_addr),
    .hub_read_done   (hub_read_done),
    .hub_read_data   (hub_read_data),
    .log_read_done   (log_read_done),
    .log_read_data   (log_read_data)
  );

  // Lanes agree on every block. A scan shift leaves the lanes' flops at
  // random until the next core reset, so the checks rest until then. The flag
  // feeds only the checks, so synthesis removes it.
  logic lanes_shifted;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      lanes_shifted <= 1'b0;
    end else if (scan_en) begin
      lanes_shifted <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_reset_n && !scan_en && !lanes_shifted) begin
      assert (lane_peak_valid == 4'b0000 || lane_peak_valid == 4'b1111);
      assert (lane_clip_valid == 4'b0000 || lane_clip_valid == 4'b1111);
      assert (!lane_peak_valid[0] || lane_peak_tag == 4'b0000 || lane_peak_tag == 4'b1111);
    end
    if (output_reset_n && !scan_en && !lanes_shifted) begin
      assert (lane_out_valid == 4'b0000 || lane_out_valid == 4'b1111);
    end
  end

endmodule
