// Self-checking top-level testbench of cfr_top, run from a case file of the reference model
module cfr_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CASE_WORDS = 1 << 18;
  localparam logic [31:0] MAGIC = 32'hCF5A0001;
  localparam int HEADER_WORDS = 32;
  localparam int RING_PERIOD_PS = 10000;
  localparam int ERROR_LIMIT = 30;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_frame = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         in_valid = 1'b0;
  logic         in_start = 1'b0;
  logic [383:0] in_data = '0;
  logic         out_valid;
  logic [255:0] out_data;
  logic         scan_en = 1'b0;
  logic [71:0]  scan_in = '0;
  logic [71:0]  scan_out;

  cfr_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .in_valid       (in_valid),
    .in_start       (in_start),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Case file
  logic [31:0] case_data [0:CASE_WORDS-1];
  string       case_name = "";
  string       case_path = "";
  real         period_ns = 0.0;
  int          period_ps = 0;
  int          ring_phase_ps = 0;
  longint      end_ps = 0;
  int          figure_first = -1;
  int          figure_last = -1;
  int          stream_offset [6];
  int          stream_length [6];
  bit          configured = 1'b0;
  int          errors = 0;

  localparam int SOURCE = 0;
  localparam int OUTPUT = 1;
  localparam int RING_IN = 2;
  localparam int RING_OUT = 3;
  localparam int FETCHES = 4;
  localparam int RESETS = 5;

  function automatic logic [31:0] stream_word(int stream, int index);
    return case_data[stream_offset[stream] + index];
  endfunction

  task automatic report(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
    if (errors == ERROR_LIMIT) begin
      $display("stopping after %0d errors", ERROR_LIMIT);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic bit load_case();
    for (int index = 0; index < HEADER_WORDS; index++) begin
      case_data[index] = '0;
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("ERROR no +case=NAME given");
      return 1'b0;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("ERROR no +period_ns given");
      return 1'b0;
    end
    case_path = {"tests/cases/", case_name, ".hex"};
    $readmemh(case_path, case_data);
    if (case_data[0] != MAGIC) begin
      $display("ERROR %s is missing or is not a case file", case_path);
      return 1'b0;
    end
    period_ps = case_data[1];
    ring_phase_ps = case_data[2];
    end_ps = longint'(case_data[3]) * 1000;
    if (case_data[4] != 0) begin
      figure_first = int'(case_data[4][31:16]);
      figure_last = int'(case_data[4][15:0]);
    end
    for (int stream = 0; stream < 6; stream++) begin
      stream_offset[stream] = case_data[6 + 2 * stream];
      stream_length[stream] = case_data[7 + 2 * stream];
    end
    if ($rtoi(period_ns * 1000.0 + 0.5) != period_ps) begin
      $display("ERROR case %s is made for a clk period of %0d ps, not %0.4f ns", case_name, period_ps, period_ns);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin : read_case
    if (load_case()) begin
      $display("case %s: clk %0d ps, ring clk %0d ps, %0d ns", case_name, period_ps, RING_PERIOD_PS, end_ps / 1000);
      configured = 1'b1;
    end
    else begin
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Clocks: clk rises at n x period, ring_clk at the case's phase plus n x 10 ns
  initial begin : core_clock
    wait (configured);
    #(period_ps / 1000.0);
    forever begin
      clk = 1'b1;
      #((period_ps / 2) / 1000.0);
      clk = 1'b0;
      #((period_ps - period_ps / 2) / 1000.0);
    end
  end

  initial begin : ring_clock
    wait (configured);
    #(ring_phase_ps / 1000.0);
    forever begin
      ring_clk = 1'b1;
      #((RING_PERIOD_PS / 2) / 1000.0);
      ring_clk = 1'b0;
      #((RING_PERIOD_PS / 2) / 1000.0);
    end
  end

  int edge_count = 0;
  int ring_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  always @(posedge ring_clk) begin
    ring_count <= ring_count + 1;
  end

  // Resets at the times of the case, each pin on its own
  task automatic drive_resets(int domain_bit);
    longint now_ps;
    longint fall_ps;
    longint rise_ps;
    now_ps = 0;
    for (int index = 0; index < stream_length[RESETS]; index += 3) begin
      if ((stream_word(RESETS, index) & domain_bit) == 0) begin
        continue;
      end
      fall_ps = longint'(stream_word(RESETS, index + 1));
      rise_ps = longint'(stream_word(RESETS, index + 2));
      #((fall_ps - now_ps) / 1000.0);
      if (domain_bit == 1) begin
        rst_n = 1'b0;
      end
      else begin
        ring_rst_n = 1'b0;
      end
      #((rise_ps - fall_ps) / 1000.0);
      if (domain_bit == 1) begin
        rst_n = 1'b1;
      end
      else begin
        ring_rst_n = 1'b1;
      end
      now_ps = rise_ps;
    end
  endtask

  initial begin : core_reset_pin
    wait (configured);
    drive_resets(1);
  end

  // The design's assertions hold from the first time both resets have acted.
  // From a random start they would fire on state that no reset has cleared yet.
  initial begin : assertion_control
    $assertoff;
    wait (configured);
    wait (rst_n && ring_rst_n);
    #200;
    $asserton;
  end

  initial begin : ring_reset_pin
    wait (configured);
    drive_resets(2);
  end

  // Generator shared with the model
  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [11:0] sample(logic [31:0] rand_word, int index, int lane,
                                         logic [31:0] first, logic [31:0] second);
    int noise_shift;
    int kind;
    int rate;
    int magnitude;
    int noise;
    int spike;
    int target;
    int pair_value;
    bit hit;
    noise_shift = int'(first[3:0]);
    kind = int'(first[5:4]);
    rate = int'(first[15:8]);
    magnitude = int'(first[27:16]);
    if (magnitude > 2048) begin
      magnitude = 2048;
    end
    magnitude = magnitude >> second[16 + 2 * lane +: 2];
    if (kind == 3) begin
      return 12'd0;
    end
    noise = 0;
    if (noise_shift < 12) begin
      noise = int'($signed(rand_word[31:20])) >>> noise_shift;
    end
    if (rand_word[8]) begin
      spike = -magnitude;
    end
    else begin
      spike = (magnitude > 2047) ? 2047 : magnitude;
    end
    if (kind == 1) begin
      return (int'(rand_word[7:0]) < rate) ? spike[11:0] : noise[11:0];
    end
    if (kind == 2) begin
      target = ((index >> 5) * int'(second[4:0]) + int'(second[9:5]) + lane * int'(second[14:10])) & 31;
      hit = int'(rand_word[7:0]) <= rate;
      if (first[6]) begin
        if ((index & 31) == target && hit) begin
          pair_value = -magnitude;
          return pair_value[11:0];
        end
        if ((index & 31) == (target ^ 4) && hit) begin
          pair_value = magnitude - 1;
          return pair_value[11:0];
        end
        return noise[11:0];
      end
      if ((index & 31) == target && hit) begin
        return spike[11:0];
      end
    end
    return noise[11:0];
  endfunction

  // Sample source
  int          source_pointer = 0;
  bit          source_active = 1'b0;
  int          source_kind = 0;
  int          source_words = 0;
  int          source_word = 0;
  int          source_pause = 0;
  int          source_pauses = 0;
  int          source_starts = 0;
  int          source_list = 0;
  logic [31:0] source_state = 32'd1;
  logic [31:0] source_first = '0;
  logic [31:0] source_second = '0;
  logic [31:0] junk_state = 32'h2545F491;

  function automatic int pause_before(int word);
    for (int index = 0; index < source_pauses; index++) begin
      if (int'(case_data[source_list + index][31:16]) == word) begin
        return int'(case_data[source_list + index][15:0]);
      end
    end
    return 0;
  endfunction

  function automatic bit extra_start(int word);
    for (int index = 0; index < source_starts; index++) begin
      if (int'(case_data[source_list + source_pauses + index]) == word) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic drive_word(int word);
    for (int lane = 0; lane < 4; lane++) begin
      for (int position = 0; position < 8; position++) begin
        source_state = xorshift(source_state);
        in_data[96 * lane + 12 * position +: 12] = sample(source_state, (word * 8 + position) & 2047, lane,
                                                          source_first, source_second);
      end
    end
  endtask

  task automatic drive_junk();
    for (int part = 0; part < 12; part++) begin
      junk_state = xorshift(junk_state);
      in_data[32 * part +: 32] = junk_state;
    end
    in_valid = 1'b0;
    in_start = 1'b0;
  endtask

  task automatic load_source();
    int base;
    logic [31:0] head;
    base = stream_offset[SOURCE] + source_pointer;
    head = case_data[base];
    source_kind = int'(head[31:28]);
    source_state = case_data[base + 2];
    if (source_state == 0) begin
      source_state = 32'd1;
    end
    if (source_kind == 1) begin
      source_words = int'(head[24:16]);
      source_pauses = int'(head[15:8]);
      source_starts = int'(head[7:0]);
      source_first = case_data[base + 3];
      source_second = case_data[base + 4];
      source_list = base + 5;
      source_pointer += 5 + source_pauses + source_starts;
    end
    else begin
      source_words = 1;
      source_pauses = 0;
      source_starts = 0;
      source_first = '0;
      source_second = '0;
      source_list = base + 3;
      source_pointer += 3;
    end
    source_word = 0;
    source_pause = pause_before(0);
    source_active = 1'b1;
  endtask

  task automatic drive_source(int edge_number);
    logic [31:0] head;
    if (!source_active && source_pointer < stream_length[SOURCE]) begin
      if (int'(stream_word(SOURCE, source_pointer + 1)) == edge_number) begin
        load_source();
      end
    end
    if (!source_active) begin
      drive_junk();
      return;
    end
    if (source_pause > 0) begin
      source_pause--;
      drive_junk();
      return;
    end
    if (source_kind == 2) begin
      head = case_data[source_list - 3];
      drive_word(0);
      in_valid = head[1];
      in_start = head[0];
      source_active = 1'b0;
      return;
    end
    drive_word(source_word);
    in_valid = 1'b1;
    in_start = (source_word == 0) || extra_start(source_word);
    source_word++;
    if (source_word == source_words) begin
      source_active = 1'b0;
    end
    else begin
      source_pause = pause_before(source_word);
    end
  endtask

  // Output check: every cycle against the next expected block or an ignored window
  int          output_pointer = 0;
  int          output_kind = 0;
  int          output_first = 0;
  int          output_last = -1;
  bit          output_full = 1'b0;
  int          output_label = 0;
  int          output_data = 0;
  int          output_count = 0;
  int          output_record = -1;
  logic [31:0] lane_hash [4];
  bit          output_loaded = 1'b0;
  longint      checked_words = 0;
  int          figure_start_edge = 0;
  longint      figure_words = 0;
  bit          figure_counting = 1'b0;

  task automatic load_output();
    logic [31:0] head;
    output_loaded = 1'b0;
    if (output_pointer >= stream_length[OUTPUT]) begin
      return;
    end
    head = stream_word(OUTPUT, output_pointer);
    output_kind = int'(head[31:28]);
    output_first = int'(stream_word(OUTPUT, output_pointer + 1));
    if (output_kind == 2) begin
      output_last = int'(stream_word(OUTPUT, output_pointer + 2));
      output_pointer += 3;
    end
    else begin
      output_full = head[24];
      output_count = int'(head[11:0]);
      output_last = output_first + output_count - 1;
      output_label = int'(stream_word(OUTPUT, output_pointer + 2));
      output_data = stream_offset[OUTPUT] + output_pointer + 3;
      output_pointer += 3 + (output_full ? 8 * output_count : 4);
      output_record++;
      for (int lane = 0; lane < 4; lane++) begin
        lane_hash[lane] = 32'h811C9DC5;
      end
    end
    output_loaded = 1'b1;
  endtask

  task automatic check_word(int edge_number);
    int word;
    logic [255:0] expected;
    word = edge_number - output_first;
    if (!out_valid) begin
      report($sformatf("edge %0d: out_valid low, expected word %0d of block %0d", edge_number,
                       word + 4, output_label));
      return;
    end
    checked_words++;
    if (output_full) begin
      for (int part = 0; part < 8; part++) begin
        expected[32 * part +: 32] = case_data[output_data + 8 * word + part];
      end
      if (out_data != expected) begin
        for (int lane = 0; lane < 4; lane++) begin
          for (int position = 0; position < 8; position++) begin
            if (out_data[64 * lane + 8 * position +: 8] != expected[64 * lane + 8 * position +: 8]) begin
              report($sformatf("edge %0d: block %0d word %0d lane %0d sample %0d: code %0d, expected %0d",
                               edge_number, output_label, word + 4, lane, position,
                               $signed(out_data[64 * lane + 8 * position +: 8]),
                               $signed(expected[64 * lane + 8 * position +: 8])));
              return;
            end
          end
        end
      end
    end
    else begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_hash[lane] = (lane_hash[lane] ^ out_data[64 * lane +: 32]) * 32'h01000193;
        lane_hash[lane] = (lane_hash[lane] ^ out_data[64 * lane + 32 +: 32]) * 32'h01000193;
      end
      if (edge_number == output_last) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (lane_hash[lane] != case_data[output_data + lane]) begin
            report($sformatf("block %0d lane %0d: checksum %08x of its %0d words, expected %08x",
                             output_label, lane, lane_hash[lane], output_count, case_data[output_data + lane]));
          end
        end
      end
    end
  endtask

  task automatic check_output(int edge_number);
    if (output_loaded && edge_number > output_last) begin
      load_output();
    end
    if (output_loaded && output_kind == 2 && edge_number >= output_first && edge_number <= output_last) begin
      return;
    end
    if (output_loaded && output_kind == 1 && edge_number >= output_first && edge_number <= output_last) begin
      if (edge_number == output_first && output_record == figure_first) begin
        figure_start_edge = edge_number;
        figure_words = 0;
        figure_counting = 1'b1;
      end
      if (edge_number == output_first && output_record == figure_last && figure_counting) begin
        figure_counting = 1'b0;
        $display("FIGURE gsps_per_lane %0.3f",
                 real'(figure_words * 8 * 16) / (real'(edge_number - figure_start_edge) * period_ns));
      end
      check_word(edge_number);
    end
    else if (out_valid || out_data != '0) begin
      report($sformatf("edge %0d: out_valid %0d out_data %064x while no word is due", edge_number,
                       out_valid, out_data));
    end
    if (figure_counting && out_valid) begin
      figure_words++;
    end
  endtask

  initial begin : first_core_inputs
    wait (configured);
    drive_junk();
    load_output();
  end

  always @(negedge clk) begin
    if (configured) begin
      check_output(edge_count);
      drive_source(edge_count + 1);
    end
  end

  // Ring: bytes in at the case's edges, every byte out checked
  int          ring_in_pointer = 0;
  int          ring_out_pointer = 0;
  int          ring_ignore_until = 0;
  int          fetch_pointer = 0;
  int          fetch_base = 0;
  int          fetch_fields = 0;
  int          fetch_count = 0;
  logic [7:0]  fetch_bytes [6];
  logic [31:0] ring_junk = 32'h6D2B79F5;
  longint      checked_bytes = 0;

  task automatic drive_ring(int edge_number);
    logic [31:0] entry;
    ring_junk = xorshift(ring_junk);
    ring_in_frame = 1'b0;
    ring_in_data = ring_junk[7:0];
    if (ring_in_pointer < stream_length[RING_IN]) begin
      entry = stream_word(RING_IN, ring_in_pointer);
      if (int'(entry[31:8]) == edge_number) begin
        ring_in_frame = 1'b1;
        ring_in_data = entry[7:0];
        ring_in_pointer++;
      end
    end
  endtask

  task automatic compare_fetch(int edge_number);
    logic [31:0] data;
    logic [31:0] present;
    logic [31:0] word0;
    bit matched;
    data = {fetch_bytes[2], fetch_bytes[3], fetch_bytes[4], fetch_bytes[5]};
    present = '0;
    for (int field = 2; field < fetch_fields; field++) begin
      present[8 * (5 - field) +: 8] = 8'hFF;
    end
    matched = 1'b0;
    for (int choice = 0; choice < int'(case_data[fetch_base][7:0]); choice++) begin
      word0 = case_data[fetch_base + 1 + 3 * choice];
      if (((fetch_bytes[0] ^ word0[7:0]) & word0[15:8]) != 0) begin
        continue;
      end
      if (fetch_fields > 1 && fetch_bytes[1] != word0[23:16]) begin
        continue;
      end
      if (((data ^ case_data[fetch_base + 2 + 3 * choice]) & case_data[fetch_base + 3 + 3 * choice] & present) != 0) begin
        continue;
      end
      matched = 1'b1;
    end
    fetch_count++;
    if (!matched) begin
      report($sformatf("ring edge %0d: FETCH after READ of 0x%04x gave S %02x C %0d D %08x (%0d fields), expected:",
                       edge_number, case_data[fetch_base][31:16], fetch_bytes[0], fetch_bytes[1], data, fetch_fields));
      for (int choice = 0; choice < int'(case_data[fetch_base][7:0]); choice++) begin
        word0 = case_data[fetch_base + 1 + 3 * choice];
        $display("    S %02x mask %02x C %0d D %08x mask %08x", word0[7:0], word0[15:8], word0[23:16],
                 case_data[fetch_base + 2 + 3 * choice], case_data[fetch_base + 3 + 3 * choice]);
      end
    end
  endtask

  task automatic check_ring(int edge_number);
    logic [31:0] entry;
    int kind;
    if (ring_out_pointer < stream_length[RING_OUT]) begin
      entry = stream_word(RING_OUT, ring_out_pointer);
      if (int'(entry[31:12]) < edge_number) begin
        report($sformatf("ring edge %0d: expected byte list out of order", edge_number));
        ring_out_pointer++;
        return;
      end
      if (int'(entry[31:12]) == edge_number) begin
        kind = int'(entry[11:8]);
        ring_out_pointer++;
        if (kind == 15) begin
          ring_ignore_until = edge_number + int'(entry[7:0]) - 1;
          return;
        end
        checked_bytes++;
        if (!ring_out_frame) begin
          report($sformatf("ring edge %0d: ring_out_frame low, expected a byte", edge_number));
          return;
        end
        if (kind == 0) begin
          if (ring_out_data != entry[7:0]) begin
            report($sformatf("ring edge %0d: ring_out_data %02x, expected %02x", edge_number, ring_out_data,
                             entry[7:0]));
          end
          return;
        end
        if (kind == 1) begin
          fetch_base = stream_offset[FETCHES] + fetch_pointer;
          fetch_fields = int'(case_data[fetch_base][15:8]);
          fetch_pointer += 1 + 3 * int'(case_data[fetch_base][7:0]);
        end
        fetch_bytes[kind - 1] = ring_out_data;
        if (kind == fetch_fields) begin
          compare_fetch(edge_number);
        end
        return;
      end
    end
    if (edge_number <= ring_ignore_until) begin
      return;
    end
    if (ring_out_frame || ring_out_data != 8'h00) begin
      report($sformatf("ring edge %0d: ring_out_frame %0d data %02x while no byte is due", edge_number,
                       ring_out_frame, ring_out_data));
    end
  endtask

  always @(negedge ring_clk) begin
    if (configured) begin
      check_ring(ring_count);
      drive_ring(ring_count + 1);
    end
  end

  // End of the run and watchdog
  initial begin : finish_run
    wait (configured);
    #(end_ps / 1000.0);
    if (source_pointer != stream_length[SOURCE] || source_active) begin
      report("sample source did not reach the end of its records");
    end
    if (output_pointer != stream_length[OUTPUT] || (output_loaded && output_kind == 1 && edge_count <= output_last)) begin
      report($sformatf("output check stopped at block %0d", output_label));
    end
    if (ring_in_pointer != stream_length[RING_IN] || ring_out_pointer != stream_length[RING_OUT]) begin
      report("ring byte lists not used up");
    end
    if (fetch_pointer != stream_length[FETCHES]) begin
      report("FETCH list not used up");
    end
    $display("checked %0d output words, %0d ring bytes, %0d FETCH answers in %0d clk edges",
             checked_words, checked_bytes, fetch_count, edge_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin : watchdog
    wait (configured);
    #((end_ps + 20000000) / 1000.0);
    $display("ERROR watchdog: run did not end at %0d ns", end_ps / 1000);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
