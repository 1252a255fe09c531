// Miter of the released lane (gold) and a mutant (gate), with the invariants of
// the gold lane's word pipeline that the induction needs
module lane_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_start,
  input  logic         in_tag,
  input  logic [95:0]  in_data,
  input  logic         cfg_valid,
  input  logic [5:0]   cfg_addr,
  input  logic [12:0]  cfg_data,
  input  logic         gain_valid,
  input  logic [15:0]  gain,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  input  logic [63:0]  bank_a_low_read,
  input  logic [31:0]  bank_a_high_read,
  input  logic [63:0]  bank_b_low_read,
  input  logic [31:0]  bank_b_high_read,
  input  logic [63:0]  bank_b_low_other,
  input  logic [7:0]   watched_first,
  input  logic [127:0] product_read,
  input  logic [127:0] product_other,
  input  logic [13:0]  excess_read,
  input  logic [111:0] scaled_read,
  input  logic [111:0] scaled_other,
  output logic         ports_differ,
  output logic         macros_differ,
  output logic         pipeline_broken,
  output logic         mutant_broken
);

  // Word pipeline stages: 0 is the read address, 1 fetch, 2 readout data,
  // 3 to 5 the multiplier, 6 to 16 the delay line, 17 the iteration output
  // register, 18 the requantizer's code register and 19 its count register
  localparam int LAST_STAGE = 19;

  typedef struct packed {
    logic         peak_valid;
    logic [10:0]  peak;
    logic         peak_tag;
    logic         out_valid;
    logic [63:0]  out_data;
    logic         clip_valid;
    logic [11:0]  clip_count;
    logic         overrun;
    logic         cfg_switched;
    logic [15:0]  scan_out;
  } ports_t;

  typedef struct packed {
    logic         ce;
    logic         we;
    logic [7:0]   address;
    logic [63:0]  write_data;
  } macro_t;

  typedef struct packed {
    logic         read_active;
    logic [7:0]   read_address;
    logic         fetch_valid;
    logic         fetch_first;
    logic         word_valid;
    logic         word_first;
    logic [2:0]   multiplier_valid;
    logic [2:0]   multiplier_first;
    logic [10:0]  delay_valid;
    logic [10:0]  delay_first;
    logic [1:0]   stage_valid;
    logic [1:0]   stage_first;
    logic [7:0]   detector_index;
    logic [7:0]   next_index;
    logic         code_keep;
    logic         code_first;
    logic         code_last;
    logic         count_add;
    logic         count_first;
    logic         count_last;
    logic [3:0]   bank_states;
    logic [7:0]   word_count;
    logic         write_turn;
    logic         writing;
    logic         read_bank;
  } inside_t;

  typedef struct packed {
    logic [143:0]       read_digits;
    logic [111:0]       magnitude;
    logic [19:0]        word_best;
    logic               lower_live;
    logic               upper_live;
    logic               dropping;
    logic [13:0]        running_magnitude;
    logic [4:0]         running_position;
    logic [13:0]        running_excess;
    logic               running_above;
    logic               peak_found;
    logic [4:0]         peak_position;
    logic [13:0]        peak_excess;
    logic [95:0]        tap;
    logic [127:0]       partial_sum;
    logic [127:0]       partial_carry;
    logic [7:0]         low_carry;
    logic [7:0][15:0]   product;
    logic [4:0][7:0]    land;
    logic               busy;
    logic [1:0]         step;
    logic               peak_first;
    logic               kernel_load;
    logic [2:0]         peak_offset;
    logic               window_end;
    logic [13:0]        window_excess;
    logic [10:0][111:0] delay_word;
    logic [1:0][111:0]  stage_data;
    logic [63:0]        code;
    logic [7:0]         clip;
    logic [3:0]         word_clips;
  } data_t;

  // Address and presence of the word at each stage of the gold pipeline
  logic [LAST_STAGE:1]      ghost_valid;
  logic [LAST_STAGE:1][7:0] ghost_address;

  ports_t  gold_ports, gate_ports;
  data_t   gold_data, gate_data;
  macro_t  gold_macros [4], gate_macros [4];
  inside_t gold, gate;

  `define LANE_PORTS(PORTS, MACROS, B_LOW_READ) \
      .clk (clk), .rst_n (rst_n), .in_valid (in_valid), .in_start (in_start), .in_tag (in_tag), \
      .in_data (in_data), .cfg_valid (cfg_valid), .cfg_addr (cfg_addr), .cfg_data (cfg_data), \
      .gain_valid (gain_valid), .gain (gain), .scan_en (scan_en), .scan_in (scan_in), \
      .peak_valid (PORTS.peak_valid), .peak (PORTS.peak), .peak_tag (PORTS.peak_tag), \
      .out_valid (PORTS.out_valid), .out_data (PORTS.out_data), .clip_valid (PORTS.clip_valid), \
      .clip_count (PORTS.clip_count), .overrun (PORTS.overrun), .cfg_switched (PORTS.cfg_switched), \
      .scan_out (PORTS.scan_out), \
      .\u_bank_a_low.u_macro.rd_out (bank_a_low_read), \
      .\u_bank_a_high.u_macro.rd_out (bank_a_high_read), \
      .\u_bank_b_low.u_macro.rd_out (B_LOW_READ), \
      .\u_bank_b_high.u_macro.rd_out (bank_b_high_read), \
      .\u_bank_a_low.u_macro.ce_in (MACROS[0].ce), .\u_bank_a_low.u_macro.we_in (MACROS[0].we), \
      .\u_bank_a_low.u_macro.addr_in (MACROS[0].address), .\u_bank_a_low.u_macro.wd_in (MACROS[0].write_data), \
      .\u_bank_a_high.u_macro.ce_in (MACROS[1].ce), .\u_bank_a_high.u_macro.we_in (MACROS[1].we), \
      .\u_bank_a_high.u_macro.addr_in (MACROS[1].address), .\u_bank_a_high.u_macro.wd_in (MACROS[1].write_data[31:0]), \
      .\u_bank_b_low.u_macro.ce_in (MACROS[2].ce), .\u_bank_b_low.u_macro.we_in (MACROS[2].we), \
      .\u_bank_b_low.u_macro.addr_in (MACROS[2].address), .\u_bank_b_low.u_macro.wd_in (MACROS[2].write_data), \
      .\u_bank_b_high.u_macro.ce_in (MACROS[3].ce), .\u_bank_b_high.u_macro.we_in (MACROS[3].we), \
      .\u_bank_b_high.u_macro.addr_in (MACROS[3].address), .\u_bank_b_high.u_macro.wd_in (MACROS[3].write_data[31:0])

  `define DATA(DATA) \
      .\read_digits (DATA.read_digits), \
      .\iteration[0].u_iteration.u_detector.running_magnitude (DATA.running_magnitude), \
      .\iteration[0].u_iteration.u_detector.running_position (DATA.running_position), \
      .\iteration[0].u_iteration.u_detector.running_excess (DATA.running_excess), \
      .\iteration[0].u_iteration.u_detector.running_above (DATA.running_above), \
      .\iteration[0].u_iteration.peak_found (DATA.peak_found), \
      .\iteration[0].u_iteration.peak_position (DATA.peak_position), \
      .\iteration[0].u_iteration.kernel_load (DATA.kernel_load), \
      .\iteration[0].u_iteration.u_pulse.peak_offset (DATA.peak_offset), \
      .\iteration[0].u_iteration.window_end (DATA.window_end), \
      .\iteration[0].u_iteration.u_detector.window_excess (DATA.window_excess), \
      .\iteration[0].u_iteration.u_pulse.partial_sum[0] (DATA.partial_sum), \
      .\iteration[0].u_iteration.u_pulse.partial_carry[0] (DATA.partial_carry), \
      .\iteration[0].u_iteration.u_pulse.low_carry (DATA.low_carry), \
      .\iteration[0].u_iteration.u_pulse.land (DATA.land), \
      .\iteration[0].u_iteration.u_pulse.busy (DATA.busy), \
      .\iteration[0].u_iteration.u_pulse.step (DATA.step), \
      .\iteration[0].u_iteration.u_pulse.peak_first (DATA.peak_first), \
      .\iteration[0].u_iteration.u_delay.word (DATA.delay_word), .\stage_data (DATA.stage_data), \
      .\u_requantizer.code (DATA.code), .\u_requantizer.clip (DATA.clip), \
      .\u_requantizer.word_clips (DATA.word_clips)

  `define GOLD_INSIDE(INSIDE) \
      .\u_readout.read_active (INSIDE.read_active), .\read_address (INSIDE.read_address), \
      .\u_readout.fetch_valid (INSIDE.fetch_valid), .\u_readout.fetch_first (INSIDE.fetch_first), \
      .\read_valid (INSIDE.word_valid), .\read_first (INSIDE.word_first), \
      .\u_multiplier.valid_pipe (INSIDE.multiplier_valid), .\u_multiplier.first_pipe (INSIDE.multiplier_first), \
      .\iteration[0].u_iteration.u_delay.valid (INSIDE.delay_valid), \
      .\iteration[0].u_iteration.u_delay.first (INSIDE.delay_first), \
      .\stage_valid (INSIDE.stage_valid), .\stage_first (INSIDE.stage_first), \
      .\iteration[0].u_iteration.u_detector.index (INSIDE.detector_index), \
      .\u_requantizer.next_index (INSIDE.next_index), \
      .\u_requantizer.code_keep (INSIDE.code_keep), .\u_requantizer.code_first (INSIDE.code_first), \
      .\u_requantizer.code_last (INSIDE.code_last), .\u_requantizer.count_add (INSIDE.count_add), \
      .\u_requantizer.count_first (INSIDE.count_first), .\u_requantizer.count_last (INSIDE.count_last), \
      .\u_writer.bank_state[0] (INSIDE.bank_states), .\u_writer.word_count (INSIDE.word_count), \
      .\u_writer.write_turn (INSIDE.write_turn), .\u_writer.writing (INSIDE.writing), \
      .\u_readout.read_bank (INSIDE.read_bank)

  // With BANK_B_LOW_MODEL the mutant's bank b low macro returns the gold
  // data only after a read of the gold side, and any data after a write or an
  // idle cycle. The watched address below shows that the gold side never
  // reads an address that it has read since its last write, which is where
  // the two memories can differ.
  logic [63:0] gate_b_low_read;
  logic        gold_read_before;

  always_ff @(posedge clk) begin
    gold_read_before <= gold_macros[2].ce && !gold_macros[2].we;
  end

`ifdef BANK_B_LOW_MODEL
  assign gate_b_low_read = gold_read_before ? bank_b_low_read : bank_b_low_other;
`else
  assign gate_b_low_read = bank_b_low_read;
`endif

  // Registers that a run cuts out of both sides and drives from here
`ifdef TAP_ON_LOAD
  // The mutant's tap differs from the gold one only in bit 0 of lane 0, in
  // the cycle after a kernel load, which starts step 0 of a block's first
  // window unless a reset stopped the pulse. The pulse generator's lanes are
  // separate pipelines, so two edges later only the product that the rotation
  // puts on sample peak_offset can differ. The mutant side takes a product
  // of its own there.
  logic       tap_loaded;
  logic [1:0] tap_loaded_before;
  logic [2:0] offset_before;

  assign tap_loaded = !gold_data.busy || (gold_data.step == 2'd0 && gold_data.peak_first);

  always_ff @(posedge clk) begin
    tap_loaded_before <= {tap_loaded_before[0], tap_loaded};
    offset_before     <= gold_data.peak_offset;
  end

  always_comb begin
    gold_data.product = product_read;
    gate_data.product = product_read;
    if (tap_loaded_before[1]) begin
      gate_data.product[offset_before] = product_other[16*offset_before+:16];
    end
  end
`endif
  `define PRODUCT(DATA) , .\iteration[0].u_iteration.u_pulse.product (DATA.product)

`ifdef BANK_B_LOW_MODEL
  // The gain multiplier is a three-stage pipeline with no feedback, so its
  // output for a valid word follows from that word's digits, which the two
  // sides must agree on; it is cut, and each side takes its own output for
  // words that are not valid. The window result is loaded only at a window
  // end, where the two sides must agree on it; it is cut and shared, so that
  // the pulse generators' multipliers see the same excess.
  assign gold_data.peak_excess = excess_read;
  assign gate_data.peak_excess = excess_read;
  `define CUTS(DATA, SCALED) , .\u_multiplier.out_data (SCALED), \
      .\iteration[0].u_iteration.u_detector.peak_excess (excess_read), \
      .\u_writer.dropping (DATA.dropping), \
      .\iteration[0].u_iteration.u_detector.magnitude (DATA.magnitude), \
      .\iteration[0].u_iteration.u_detector.word_best (DATA.word_best), \
      .\iteration[0].u_iteration.u_pulse.lower_live (DATA.lower_live), \
      .\iteration[0].u_iteration.u_pulse.upper_live (DATA.upper_live)
`else
  `define CUTS(DATA, SCALED) , .\iteration[0].u_iteration.peak_excess (DATA.peak_excess)
`endif

  cfr_lane_gold u_gold (`LANE_PORTS(gold_ports, gold_macros, bank_b_low_read), `GOLD_INSIDE(gold),
                        `DATA(gold_data) `PRODUCT(gold_data) `CUTS(gold_data, scaled_read));
  cfr_lane_gate u_gate (`LANE_PORTS(gate_ports, gate_macros, gate_b_low_read),
                        .\u_requantizer.next_index (gate.next_index), `DATA(gate_data) `PRODUCT(gate_data)
                        `CUTS(gate_data, ghost_valid[5] ? scaled_read : scaled_other));

  // The 256x32 macros fill the low half of the write data
  assign gold_macros[1].write_data[63:32] = '0;
  assign gold_macros[3].write_data[63:32] = '0;
  assign gate_macros[1].write_data[63:32] = '0;
  assign gate_macros[3].write_data[63:32] = '0;

  // Ports. The top stores a lane's clip count only while its clip_valid is
  // high, so CLIP_COUNT_WITH_VALID compares it only then.
  ports_t gold_seen, gate_seen;

  always_comb begin
    gold_seen = gold_ports;
    gate_seen = gate_ports;
`ifdef CLIP_COUNT_WITH_VALID
    if (!gold_ports.clip_valid) begin
      gold_seen.clip_count = '0;
    end
    if (!gate_ports.clip_valid) begin
      gate_seen.clip_count = '0;
    end
`endif
  end

  assign ports_differ = gold_seen != gate_seen;

  // Macro pins, each bus only while it matters to the macro
  always_comb begin
    macros_differ = 1'b0;
    for (int m = 0; m < 4; m++) begin
      if (gold_macros[m].ce != gate_macros[m].ce) begin
        macros_differ = 1'b1;
      end else if (gold_macros[m].ce) begin
        if (gold_macros[m].address != gate_macros[m].address) begin
          macros_differ = 1'b1;
        end
`ifdef BANK_B_LOW_MODEL
        if (m != 2 && gold_macros[m].we != gate_macros[m].we) begin
`else
        if (gold_macros[m].we != gate_macros[m].we) begin
`endif
          macros_differ = 1'b1;
        end
        if (gold_macros[m].we && gold_macros[m].write_data != gate_macros[m].write_data) begin
          macros_differ = 1'b1;
        end
      end
    end
  end

  // The ghost stages follow the readout's read address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ghost_valid <= '0;
    end else begin
      ghost_valid <= {ghost_valid[LAST_STAGE-1:1], gold.read_active};
    end
    ghost_address <= {ghost_address[LAST_STAGE-1:1], gold.read_address};
  end

  // Words that have passed the requantizer's input, modulo 256, and the
  // address of the next word to enter the detector
  logic [7:0] behind [LAST_STAGE+1];
  logic [7:0] detector_next;

  always_comb begin
    behind[17] = gold.next_index;
    for (int k = 16; k >= 1; k--) begin
      behind[k] = behind[k+1] + 8'(ghost_valid[k+1]);
    end
    behind[0] = behind[1] + 8'(ghost_valid[1]);
    detector_next = behind[5];
  end

  function automatic logic kept(logic [7:0] address);
    return address >= 8'd4 && address <= 8'd251;
  endfunction

  always_comb begin
    logic [LAST_STAGE:1] valid_seen;
    logic [LAST_STAGE:1] first_seen;
    logic                broken;
    valid_seen = {gold.count_add, gold.code_keep, gold.stage_valid[1], gold.delay_valid, gold.multiplier_valid,
                  gold.word_valid, gold.fetch_valid};
    first_seen = {gold.count_first, gold.code_first, gold.stage_first[1], gold.delay_first, gold.multiplier_first,
                  gold.word_first, gold.fetch_first};
    broken = 1'b0;

    // Flags of the words in flight
    for (int k = 1; k <= 17; k++) begin
      broken |= valid_seen[k] != ghost_valid[k];
      broken |= first_seen[k] != (ghost_valid[k] && ghost_address[k] == 8'd0);
    end
    for (int k = 18; k <= 19; k++) begin
      broken |= valid_seen[k] != (ghost_valid[k] && kept(ghost_address[k]));
      broken |= first_seen[k] != (ghost_valid[k] && ghost_address[k] == 8'd4);
    end
    broken |= gold.code_last != (ghost_valid[18] && ghost_address[18] == 8'd251);
    broken |= gold.count_last != (ghost_valid[19] && ghost_address[19] == 8'd251);

    // Words are read in address order, so every word in flight has the
    // address that counts the words ahead of it
    broken |= gold.read_address != behind[0];
    for (int k = 1; k <= 17; k++) begin
      broken |= ghost_valid[k] && ghost_address[k] != behind[k];
    end

    // A block's words follow each other with no gap
    broken |= ghost_valid[1] && ghost_address[1] != 8'd255
              && !(gold.read_active && gold.read_address == ghost_address[1] + 8'd1);
    for (int k = 2; k <= LAST_STAGE; k++) begin
      broken |= ghost_valid[k] && ghost_address[k] != 8'd255
                && !(ghost_valid[k-1] && ghost_address[k-1] == ghost_address[k] + 8'd1);
    end
    broken |= !gold.read_active && gold.read_address != 8'd0;

    // and each word of a block but the first has the one before it right
    // ahead, or just past the requantizer
    broken |= gold.read_active && gold.read_address != 8'd0
              && !(ghost_valid[1] && ghost_address[1] == gold.read_address - 8'd1);
    for (int k = 2; k <= LAST_STAGE; k++) begin
      broken |= ghost_valid[k-1] && ghost_address[k-1] != 8'd0
                && !(ghost_valid[k] && ghost_address[k] == ghost_address[k-1] - 8'd1);
    end
    broken |= ghost_valid[18] && ghost_address[18] != gold.next_index - 8'd1;

    // The detector's word index is the address of the word before the next
    // one to enter it, unless that one starts a block
    broken |= detector_next != 8'd0 && gold.detector_index != detector_next - 8'd1;

    pipeline_broken = broken;
  end

  // Watched address of bank b low, taken in the first cycle and then held,
  // and whether it has been read since its last write
  logic       watched_taken;
  logic [7:0] watched_held;
  logic [7:0] watched;
  logic       stale;

  assign watched = watched_taken ? watched_held : watched_first;

  always_ff @(posedge clk) begin
    watched_taken <= 1'b1;
    watched_held  <= watched;
    if (gold_macros[2].ce && gold_macros[2].address == watched) begin
      stale <= !gold_macros[2].we;
    end
  end

  // Kernel load one cycle back
  logic kernel_load_before;

  always_ff @(posedge clk) begin
    kernel_load_before <= gold_data.kernel_load;
  end

  // Bank states of the gold writer (0 free, 1 writing, 2 waiting, 3 reading)
  logic [1:0] bank_a_state;
  logic [1:0] bank_b_state;

  assign bank_a_state = gold.bank_states[1:0];
  assign bank_b_state = gold.bank_states[3:2];

  // Invariants between the two sides that a mutant needs
  always_comb begin
    mutant_broken = 1'b0;
`ifdef BANK_B_LOW_MODEL
    mutant_broken |= gold_macros[2].ce && !gold_macros[2].we && gold_macros[2].address == watched && stale;
    mutant_broken |= bank_b_state == 2'd2 && stale;
    mutant_broken |= bank_b_state == 2'd1
                     && !(gold.write_turn && gold.writing && (!stale || watched >= gold.word_count));
    mutant_broken |= bank_b_state == 2'd3
                     && !(gold.read_active && gold.read_bank && (!stale || watched < gold.read_address));
    mutant_broken |= gold.read_active && gold.read_bank && bank_b_state != 2'd3;
    mutant_broken |= gold.read_active && !gold.read_bank && bank_a_state != 2'd3;
    mutant_broken |= !gold.writing && !gold_data.dropping && gold.word_count != 8'd0;
    mutant_broken |= gold.writing && gold_data.dropping;
    mutant_broken |= gold.writing && gold.write_turn && bank_b_state != 2'd1;
    mutant_broken |= gold.writing && !gold.write_turn && bank_a_state != 2'd1;

    // Data that is read from a bank after anything but a read goes down the
    // pipeline as words that are not valid. The two sides agree on every
    // valid word, on the detector's running maximum inside a window and on
    // the last window's result.
    mutant_broken |= ghost_valid[2] && gold_data.read_digits != gate_data.read_digits;
    mutant_broken |= gold_data.window_end && gold_data.window_excess != gate_data.window_excess;
    for (int p = 0; p < 11; p++) begin
      mutant_broken |= ghost_valid[6+p] && gold_data.delay_word[p] != gate_data.delay_word[p];
    end
    mutant_broken |= ghost_valid[17] && gold_data.stage_data[1] != gate_data.stage_data[1];
    mutant_broken |= ghost_valid[18] && (gold_data.code != gate_data.code || gold_data.clip != gate_data.clip);
    mutant_broken |= ghost_valid[19] && gold_data.word_clips != gate_data.word_clips;
    mutant_broken |= ghost_valid[8] && ghost_address[8][1:0] != 2'd3
                     && {gold_data.running_magnitude, gold_data.running_position, gold_data.running_excess,
                         gold_data.running_above}
                     != {gate_data.running_magnitude, gate_data.running_position, gate_data.running_excess,
                         gate_data.running_above};
    mutant_broken |= {gold_data.peak_found, gold_data.peak_position} != {gate_data.peak_found, gate_data.peak_position};
    mutant_broken |= ghost_valid[6] && gold_data.magnitude != gate_data.magnitude;
    mutant_broken |= ghost_valid[7] && gold_data.word_best != gate_data.word_best;
    mutant_broken |= {gold_data.lower_live, gold_data.upper_live, gold_data.land, gold_data.peak_offset, gold_data.product}
                     != {gate_data.lower_live, gate_data.upper_live, gate_data.land, gate_data.peak_offset, gate_data.product};
`endif
`ifdef SAME_DATA_BUT_FIRST_WORDS
    // The two sides' words differ only in words 0 and 1 of a block, which the
    // requantizer drops, or in words that are not valid
    for (int p = 0; p < 11; p++) begin
      mutant_broken |= gold_data.delay_word[p] != gate_data.delay_word[p]
                       && ghost_valid[6+p] && ghost_address[6+p] > 8'd1;
    end
    mutant_broken |= gold_data.stage_data[1] != gate_data.stage_data[1] && ghost_valid[17] && ghost_address[17] > 8'd1;
    mutant_broken |= (gold_data.code != gate_data.code || gold_data.clip != gate_data.clip)
                     && ghost_valid[18] && ghost_address[18] > 8'd1;
    mutant_broken |= gold_data.word_clips != gate_data.word_clips && ghost_valid[19] && ghost_address[19] > 8'd1;
`endif
`ifdef LAST_WINDOW
    // Where the two sides land differently, the word under the landing is
    // word 0 or 1 of the next block, or not valid
    for (int w = 0; w < 5; w++) begin
      mutant_broken |= gold_data.land[w] != gate_data.land[w] && ghost_valid[11+w] && ghost_address[11+w] > 8'd1;
    end
`endif
`ifdef TAP_ON_LOAD
    // A kernel load is followed by step 0 of a first window, or by an idle
    // pulse generator after a reset, and the mutant's own product lands on
    // word 0 or 1 of the block
    mutant_broken |= kernel_load_before && !tap_loaded;

    // The tap changes no window result and no landing mask
    mutant_broken |= {gold_data.peak_found, gold_data.peak_position, gold_data.land}
                     != {gate_data.peak_found, gate_data.peak_position, gate_data.land};
    for (int s = 0; s < 8; s++) begin
      for (int w = 0; w < 5; w++) begin
        mutant_broken |= gold_data.product[s] != gate_data.product[s] && gold_data.land[w][s]
                         && ghost_valid[11+w] && ghost_address[11+w] > 8'd1;
      end
    end
`endif
`ifdef SAME_NEXT_INDEX
    mutant_broken |= gold.next_index != gate.next_index;
`endif
`ifdef SAME_CLIP_COUNT_IN_BLOCK
    // Inside a block's run of kept words the two counts agree
    mutant_broken |= ghost_valid[19] && ghost_address[19] >= 8'd5 && ghost_address[19] <= 8'd251
                     && gold_ports.clip_count != gate_ports.clip_count;
`endif
  end

endmodule
