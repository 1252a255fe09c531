// Joint gain unit (the hub) at the east end of the strip.
// Each block's four lane peaks are written as one word of the window memory, and we keep
// the sum of every lane's last 256 peaks with one add and one subtract, because the word
// that a block replaces has been read ahead after the previous write. The worst lane's sum
// times the previous gain is compared with the target, and the gain steps down by the
// attack shift or up by the release shift and is then clamped. The constants come from
// active copies, which take the shadow values when a block with the commit tag comes in.
module cfr_joint_gain (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // Peaks from the gain pipe, after E+5
  input  logic             peak_valid,
  input  logic             peak_tag,
  input  logic [3:0][10:0] peak,

  // Gain register, loaded at E+12
  output logic             gain_valid,
  output logic [15:0]      gain,

  output logic             switched,
  output logic             window_full,

  // Shadow writes
  input  logic             cfg_valid,
  input  logic [2:0]       cfg_addr,
  input  logic [18:0]      cfg_data,

  // Register reads
  input  logic             read_valid,
  input  logic [15:0]      read_addr,
  output logic             read_done,
  output logic [31:0]      read_data
);

  // Constant set, indexed by the low bits of the register address
  localparam int TARGET_PEAK   = 0;
  localparam int ATTACK_SHIFT  = 1;
  localparam int RELEASE_SHIFT = 2;
  localparam int GAIN_MIN      = 3;
  localparam int GAIN_MAX      = 4;
  localparam int GAIN_INIT     = 5;
  localparam int FLOOR         = 6;

  function automatic logic [18:0] reset_value(input int index);
    case (index)
      TARGET_PEAK:   reset_value = 19'd1536;
      ATTACK_SHIFT:  reset_value = 19'd5;
      RELEASE_SHIFT: reset_value = 19'd8;
      GAIN_MIN:      reset_value = 19'h01000;
      GAIN_MAX:      reset_value = 19'h08000;
      GAIN_INIT:     reset_value = 19'h04000;
      default:       reset_value = 19'd256;
    endcase
  endfunction

  function automatic logic [18:0] field_mask(input int index);
    case (index)
      TARGET_PEAK:   field_mask = 19'h01FFF;
      ATTACK_SHIFT:  field_mask = 19'h0001F;
      RELEASE_SHIFT: field_mask = 19'h0001F;
      FLOOR:         field_mask = 19'h7FFFF;
      default:       field_mask = 19'h0FFFF;
    endcase
  endfunction

  // 3:2 compressor on whole rows
  function automatic logic [1:0][35:0] compress(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [6:0][18:0]       shadow;
  logic [6:0][18:0]       active;
  logic                   active_clock;
  logic                   take;

  logic [11:6]            stage_valid;
  logic                   input_tag;
  logic [3:0][10:0]       input_peak;
  logic [63:0]            window_word;
  logic [63:0]            window_read;
  logic [15:0]            block_count;
  logic [3:0][18:0]       sum;
  logic [3:0][10:0]       old_peak;
  logic                   from_loop;
  logic                   adapting;

  logic [3:0]             wins;
  logic [18:0]            worst_next;
  logic [18:0]            worst;
  logic [15:0]            loop_gain;
  logic [15:0]            previous_gain;
  logic [17:0]            triple_gain;
  logic [19:0]            worst_digits;
  logic [10:0][35:0]      rows;
  logic [1:0][35:0]       level_one_a;
  logic [1:0][35:0]       level_one_b;
  logic [1:0][35:0]       level_one_c;
  logic [1:0][35:0]       level_two_a;
  logic [1:0][35:0]       level_two_b;
  logic [1:0][35:0]       level_three_a;
  logic [1:0][35:0]       level_three_b;
  logic [1:0][35:0]       level_four;
  logic [1:0][35:0]       level_five;
  logic [1:0][35:0]       error_rows;
  logic                   below_floor;
  logic signed [16:0]     low_gap;
  logic signed [16:0]     high_gap;
  logic                   inverted;
  logic [35:0]            error_sum;
  logic signed [21:0]     error;
  logic signed [21:0]     attack_step;
  logic signed [21:0]     release_step;
  logic signed [21:0]     step;
  logic [15:0]            raised;
  logic                   below_min;
  logic                   above_max;
  logic [15:0]            clamped;

  logic                   hub_address;

  // Shadow registers, one clock gate each
  for (genvar index = 0; index < 7; index++) begin : shadow_bank
    logic        gated_clock;
    logic [18:0] value;

    cfr_clock_gate u_gate (
      .clk         (clk),
      .enable      ((cfg_valid && cfg_addr == index) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      if (!reset_n) begin
        value <= reset_value(index);
      end else begin
        value <= cfg_data & field_mask(index);
      end
    end

  end

  assign shadow = {shadow_bank[6].value, shadow_bank[5].value, shadow_bank[4].value, shadow_bank[3].value,
                   shadow_bank[2].value, shadow_bank[1].value, shadow_bank[0].value};

  // Active copy, taken for the tagged block before its update
  assign take = stage_valid[6] & input_tag;

  cfr_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (take || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (active_clock)
  );

  always_ff @(posedge active_clock) begin
    if (!reset_n) begin
      for (int index = 0; index < 7; index++) begin
        active[index] <= reset_value(index);
      end
    end else begin
      active <= shadow;
    end
  end

  // Stage valids, E+6 to E+12
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
      gain_valid  <= 1'b0;
      switched    <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[10:6], peak_valid};
      gain_valid  <= stage_valid[11];
      switched    <= take;
    end
  end

  // Hub input register (E+6)
  always_ff @(posedge clk) begin
    input_tag  <= peak_tag;
    input_peak <= peak;
  end

  // Window memory, written at E+7 and read ahead at E+8
  for (genvar lane = 0; lane < 4; lane++) begin : window_lane
    assign window_word[16*lane +: 16] = {5'd0, input_peak[lane]};
  end

  cfr_sram_256x64 u_window (
    .clk        (clk),
    .enable     (stage_valid[6] | stage_valid[7]),
    .write      (stage_valid[6]),
    .address    (block_count[7:0]),
    .write_data (window_word),
    .read_data  (window_read)
  );

  // The read data is only valid for one cycle, so it is kept until the next block.
  always_ff @(posedge clk) begin
    if (stage_valid[8]) begin
      for (int lane = 0; lane < 4; lane++) begin
        old_peak[lane] <= window_read[16*lane +: 11];
      end
    end
  end

  // Block count and running sums.
  // A block's peaks are added at E+7. The word that the next block will replace is
  // subtracted at E+10, once the read-ahead has brought it in, so the sums wait for the
  // next block already short of their oldest peaks.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_count <= '0;
      window_full <= 1'b0;
      sum         <= '0;
    end else if (stage_valid[6]) begin
      block_count <= block_count + 16'd1;
      if (block_count[7:0] == 8'hFF) begin
        window_full <= 1'b1;
      end
      for (int lane = 0; lane < 4; lane++) begin
        sum[lane] <= sum[lane] + 19'(input_peak[lane]);
      end
    end else if (stage_valid[9] && window_full) begin
      for (int lane = 0; lane < 4; lane++) begin
        sum[lane] <= sum[lane] - 19'(old_peak[lane]);
      end
    end
  end

  // Block 256 on takes the previous gain from the loop, block 255 on adapts.
  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      from_loop <= window_full;
      adapting  <= window_full | (block_count[7:0] == 8'hFF);
    end
  end

  // Worst lane (E+8). All six compares run side by side, and a tie goes to the lower lane.
  assign wins[0] = (sum[0] >= sum[1]) && (sum[0] >= sum[2]) && (sum[0] >= sum[3]);
  assign wins[1] = (sum[1] >  sum[0]) && (sum[1] >= sum[2]) && (sum[1] >= sum[3]);
  assign wins[2] = (sum[2] >  sum[0]) && (sum[2] >  sum[1]) && (sum[2] >= sum[3]);
  assign wins[3] = (sum[3] >  sum[0]) && (sum[3] >  sum[1]) && (sum[3] >  sum[2]);

  always_comb begin
    worst_next = '0;
    for (int lane = 0; lane < 4; lane++) begin
      worst_next = worst_next | ({19{wins[lane]}} & sum[lane]);
    end
  end

  always_ff @(posedge clk) begin
    worst <= worst_next;
  end

  // Gain and triple gain for the radix-4 rows (E+8)
  assign loop_gain = from_loop ? gain : active[GAIN_INIT][15:0];

  always_ff @(posedge clk) begin
    if (stage_valid[7]) begin
      previous_gain <= loop_gain;
      triple_gain   <= {2'd0, loop_gain} + {1'd0, loop_gain, 1'd0};
    end
  end

  // Error in carry-save form (E+9).
  // The error (TARGET_PEAK << 8) - ((gain * worst) >> 14) equals the top bits of
  // (TARGET_PEAK << 22) + 16383 - gain * worst, so the estimate is never formed. Each pair
  // of bits of the worst sum picks 0, g, 2g or 3g, and the row enters inverted, since
  // -row = ~row + 1. The ten ones and 16383 fit below the target's bits in one constant
  // row, and the eleven rows are compressed to two in five levels of 3:2 adders. The
  // carry-propagate add is left for the next stage, because all of it does not fit in one.
  assign worst_digits = {1'b0, worst};

  always_comb begin
    for (int digit = 0; digit < 10; digit++) begin
      case (worst_digits[2*digit +: 2])
        2'd0:    rows[digit] = ~36'd0;
        2'd1:    rows[digit] = ~(36'(previous_gain) << (2 * digit));
        2'd2:    rows[digit] = ~(36'({previous_gain, 1'b0}) << (2 * digit));
        default: rows[digit] = ~(36'(triple_gain) << (2 * digit));
      endcase
    end
    rows[10] = {1'b0, active[TARGET_PEAK][12:0], 22'd16393};
  end

  assign level_one_a = compress(rows[0], rows[1], rows[2]);
  assign level_one_b = compress(rows[3], rows[4], rows[5]);
  assign level_one_c = compress(rows[6], rows[7], rows[8]);
  assign level_two_a = compress(level_one_a[0], level_one_a[1], level_one_b[0]);
  assign level_two_b = compress(level_one_b[1], level_one_c[0], level_one_c[1]);
  assign level_three_a = compress(level_two_a[0], level_two_a[1], level_two_b[0]);
  assign level_three_b = compress(level_two_b[1], rows[9], rows[10]);
  assign level_four  = compress(level_three_a[0], level_three_a[1], level_three_b[0]);
  assign level_five  = compress(level_four[0], level_four[1], level_three_b[1]);

  always_ff @(posedge clk) begin
    error_rows  <= level_five;
    below_floor <= worst < active[FLOOR];
  end

  // Clamp bounds as distances from the previous gain (E+9)
  always_ff @(posedge clk) begin
    low_gap  <= $signed({1'b0, active[GAIN_MIN][15:0]}) - $signed({1'b0, previous_gain});
    high_gap <= $signed({1'b0, active[GAIN_MAX][15:0]}) - $signed({1'b0, previous_gain});
    inverted <= active[GAIN_MIN][15:0] > active[GAIN_MAX][15:0];
  end

  // Error (E+10)
  assign error_sum = error_rows[0] + error_rows[1];

  always_ff @(posedge clk) begin
    error <= error_sum[35:14];
  end

  // Step (E+11)
  assign attack_step  = error >>> active[ATTACK_SHIFT][4:0];
  assign release_step = error >>> active[RELEASE_SHIFT][4:0];

  always_ff @(posedge clk) begin
    if (error[21]) begin
      step <= attack_step;
    end else if (below_floor) begin
      step <= '0;
    end else begin
      step <= release_step;
    end
  end

  // Clamp and gain register (E+12).
  // The step is compared with the distances from the previous gain to GAIN_MIN and
  // GAIN_MAX, so the compares run beside the add. GAIN_MIN wins when the two cross.
  // Both bounds are 16-bit, so the result always lies in 0 to 65535 and the last
  // clamp of the update needs no logic.
  assign raised    = previous_gain + step[15:0];
  assign below_min = step < 22'(low_gap);
  assign above_max = step > 22'(high_gap);

  always_comb begin
    if (below_min || inverted) begin
      clamped = active[GAIN_MIN][15:0];
    end else if (above_max) begin
      clamped = active[GAIN_MAX][15:0];
    end else begin
      clamped = raised;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gain <= 16'(reset_value(GAIN_INIT));
    end else if (stage_valid[11]) begin
      gain <= adapting ? clamped : active[GAIN_INIT][15:0];
    end
  end

  // Reads of the shadow set (0x0040 to 0x0046), GAIN (0x0081) and BLOCK_COUNT (0x0082)
  assign hub_address = (read_addr[15:3] == 13'h0008 && read_addr[2:0] != 3'd7)
                    || read_addr == 16'h0081
                    || read_addr == 16'h0082;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_valid & hub_address;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && hub_address) begin
      if (!read_addr[7]) begin
        read_data <= {13'd0, shadow[read_addr[2:0]]};
      end else if (read_addr[1]) begin
        read_data <= {16'd0, block_count};
      end else begin
        read_data <= {16'd0, gain};
      end
    end
  end

endmodule
