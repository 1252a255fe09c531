// Two released lanes as the top drives them: the same control, register bus
// and gain, each with its own samples and banks. Their clip_valid must agree.
module lane_symmetry (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_start,
  input  logic         in_tag,
  input  logic [95:0]  in_data,
  input  logic [95:0]  other_data,
  input  logic         cfg_valid,
  input  logic [5:0]   cfg_addr,
  input  logic [12:0]  cfg_data,
  input  logic         gain_valid,
  input  logic [15:0]  gain,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  input  logic [191:0] bank_read,
  input  logic [191:0] other_bank_read,
  output logic         clip_valid_differ
);

  logic gold_clip_valid;
  logic gate_clip_valid;

  `define SYMMETRY_SIDE(MODULE, NAME, DATA, READ, CLIP_VALID) \
    MODULE NAME ( \
      .clk (clk), .rst_n (rst_n), .in_valid (in_valid), .in_start (in_start), .in_tag (in_tag), \
      .in_data (DATA), .cfg_valid (cfg_valid), .cfg_addr (cfg_addr), .cfg_data (cfg_data), \
      .gain_valid (gain_valid), .gain (gain), .scan_en (scan_en), .scan_in (scan_in), \
      .peak_valid (), .peak (), .peak_tag (), .out_valid (), .out_data (), \
      .clip_valid (CLIP_VALID), .clip_count (), .overrun (), .cfg_switched (), .scan_out (), \
      .\u_bank_a_low.u_macro.rd_out (READ[63:0]), .\u_bank_a_high.u_macro.rd_out (READ[95:64]), \
      .\u_bank_b_low.u_macro.rd_out (READ[159:96]), .\u_bank_b_high.u_macro.rd_out (READ[191:160]) \
    );

  `SYMMETRY_SIDE(cfr_lane_gold, u_gold, in_data, bank_read, gold_clip_valid)
  `SYMMETRY_SIDE(cfr_lane_gate, u_gate, other_data, other_bank_read, gate_clip_valid)

  assign clip_valid_differ = gold_clip_valid != gate_clip_valid;

endmodule
