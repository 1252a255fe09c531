// Reads the oldest waiting bank, one word a cycle for 256 cycles, once its
// gain has arrived. The gain register and the read address load at the same
// edge, and a new read starts only while the readout is idle or at its last
// word, so the reads of the two banks never overlap. The data register keeps
// each sample as six radix-4 Booth digits, which takes the recoding off the
// multiplier's first stage.
module cfr_readout (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 gain_valid,
  input  logic [15:0]          gain,
  input  logic [1:0]           bank_waiting,
  input  logic [1:0]           bank_tag,
  output logic [1:0]           read_start,
  output logic [1:0]           read_done,
  output logic [1:0]           read_request,
  output logic [7:0]           read_address,
  input  logic [95:0]          bank_a_data,
  input  logic [95:0]          bank_b_data,
  output logic                 word_valid,
  output logic                 word_first,
  output logic                 word_tag,
  output logic [143:0]         word_digits,
  output logic [15:0]          word_gain
);

  // Read control
  logic        read_active;
  logic        read_bank;
  logic        read_turn;
  logic        read_tag;
  logic        read_final;
  logic        take_gain;
  logic [15:0] gain_register;

  assign read_final = read_active && read_address == 8'd255;
  assign take_gain  = gain_valid && bank_waiting[read_turn] && (!read_active || read_final);

  assign read_start[0]   = take_gain && !read_turn;
  assign read_start[1]   = take_gain && read_turn;
  assign read_done[0]    = read_final && !read_bank;
  assign read_done[1]    = read_final && read_bank;
  assign read_request[0] = read_active && !read_bank;
  assign read_request[1] = read_active && read_bank;

  // The address wraps from 255 to 0, so it is 0 whenever a read starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active  <= 1'b0;
      read_address <= 8'd0;
      read_bank    <= 1'b0;
      read_turn    <= 1'b0;
    end else begin
      read_active <= take_gain || (read_active && !read_final);
      if (read_active) begin
        read_address <= read_address + 8'd1;
      end
      if (take_gain) begin
        read_bank <= read_turn;
        read_turn <= !read_turn;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_gain) begin
      gain_register <= gain;
      read_tag      <= bank_tag[read_turn];
    end
  end

  // Macro read
  logic fetch_valid;
  logic fetch_first;
  logic fetch_bank;
  logic fetch_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_first <= 1'b0;
    end else begin
      fetch_valid <= read_active;
      fetch_first <= read_active && read_address == 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank <= read_bank;
    fetch_tag  <= read_tag;
  end

  // Booth digits of the read word, three bits each (negative, double,
  // single), digit i of sample s in bits 18s+3i+2 to 18s+3i
  logic [95:0]  read_word;
  logic [143:0] read_digits;

  assign read_word = fetch_bank ? bank_b_data : bank_a_data;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [12:0] padded;
      padded = {read_word[12*s+:12], 1'b0};
      for (int i = 0; i < 6; i++) begin
        logic [2:0] digit;
        digit                    = padded[2*i+:3];
        read_digits[18*s+3*i+:3] = {digit[2], digit == 3'b100 || digit == 3'b011, digit[1] ^ digit[0]};
      end
    end
  end

  // Readout data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
    end else begin
      word_valid <= fetch_valid;
      word_first <= fetch_first;
    end
  end

  // A back-to-back block loads the next gain while the last words of this
  // one are still ahead of the multiplier, so the multiplier takes its own
  // copy with word 0
  always_ff @(posedge clk) begin
    word_tag    <= fetch_first && fetch_tag;
    word_digits <= read_digits;
    if (fetch_first) begin
      word_gain <= gain_register;
    end
  end

  // Gain loop latency, the edges from the last write of a bank to its gain
  // register load. The age counters feed only the assertion, so synthesis
  // removes them.
  logic [1:0][4:0] waiting_age;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!bank_waiting[b]) begin
        waiting_age[b] <= 5'd1;
      end else if (waiting_age[b] != 5'd31) begin
        waiting_age[b] <= waiting_age[b] + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && take_gain) begin
      assert (waiting_age[read_turn] <= 5'd16);
    end
  end

endmodule
