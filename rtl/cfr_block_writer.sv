// Registers the lane input words and writes each accepted block into one of
// the two banks, which take blocks in turn. A block is accepted only if its
// bank is free at the edge of its first write. Otherwise the whole block is
// dropped, overrun pulses and the turn stays. A dropped block still counts its
// 256 words, so an in_start among them begins nothing, as one inside an
// accepted block. The writer also keeps the state
// of both banks, and a commit tag on a start that is not accepted waits for
// the next accepted block.
module cfr_block_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_start,
  input  logic        in_tag,
  input  logic [95:0] in_data,
  input  logic [1:0]  read_start,
  input  logic [1:0]  read_done,
  output logic [1:0]  bank_waiting,
  output logic [1:0]  bank_tag,
  output logic [1:0]  write_request,
  output logic [7:0]  write_address,
  output logic [95:0] write_data,
  output logic        word_valid,
  output logic        word_first,
  output logic        word_last,
  output logic        word_tag,
  output logic        overrun
);

  typedef enum logic [1:0] {
    BANK_FREE,
    BANK_WRITING,
    BANK_WAITING,
    BANK_READING
  } bank_state_t;

  // Lane input register
  logic        input_valid;
  logic        input_start;
  logic        input_tag;
  logic [95:0] input_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_start <= 1'b0;
    end else begin
      input_valid <= in_valid;
      input_start <= in_start;
    end
  end

  always_ff @(posedge clk) begin
    input_tag  <= in_tag;
    input_data <= in_data;
  end

  // Block acceptance
  logic        writing;
  logic        dropping;
  logic [7:0]  word_count;
  logic        write_turn;
  logic        tag_pending;
  bank_state_t bank_state [2];
  logic [1:0]  bank_free;
  logic        block_begin;
  logic        accept;
  logic        discard;
  logic        write_word;
  logic        drop_word;
  logic        last_word;

  assign bank_free[0] = bank_state[0] == BANK_FREE;
  assign bank_free[1] = bank_state[1] == BANK_FREE;

  assign block_begin = input_valid && input_start && !writing && !dropping;
  assign accept      = block_begin && bank_free[write_turn];
  assign discard     = block_begin && !bank_free[write_turn];
  assign write_word  = input_valid && (writing || accept);
  assign last_word   = write_word && word_count == 8'd255;
  assign drop_word   = input_valid && (dropping || discard);

  // Bank write port
  assign write_request[0] = write_word && !write_turn;
  assign write_request[1] = write_word && write_turn;
  assign write_address    = word_count;
  assign write_data       = input_data;

  // Words for the peak estimator
  assign word_valid = write_word;
  assign word_first = accept;
  assign word_last  = last_word;
  assign word_tag   = bank_tag[write_turn];

  // Word count, turn and pending tag. A dropped block's words are counted
  // without a bank write, a peak word or a turn change.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing     <= 1'b0;
      dropping    <= 1'b0;
      word_count  <= 8'd0;
      write_turn  <= 1'b0;
      tag_pending <= 1'b0;
      overrun     <= 1'b0;
    end else begin
      if (write_word) begin
        writing    <= !last_word;
        word_count <= word_count + 8'd1;
      end
      if (drop_word) begin
        dropping   <= word_count != 8'd255;
        word_count <= word_count + 8'd1;
      end
      if (last_word) begin
        write_turn <= !write_turn;
      end
      tag_pending <= !accept && (tag_pending || (input_start && input_tag));
      overrun     <= discard;
    end
  end

  // Bank states and block tags
  for (genvar b = 0; b < 2; b++) begin : bank
    logic selected;

    assign selected        = write_turn == 1'(b);
    assign bank_waiting[b] = bank_state[b] == BANK_WAITING;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_state[b] <= BANK_FREE;
      end else if (accept && selected) begin
        bank_state[b] <= BANK_WRITING;
      end else if (last_word && selected) begin
        bank_state[b] <= BANK_WAITING;
      end else if (read_start[b]) begin
        bank_state[b] <= BANK_READING;
      end else if (read_done[b]) begin
        bank_state[b] <= BANK_FREE;
      end
    end

    always_ff @(posedge clk) begin
      if (accept && selected) begin
        bank_tag[b] <= input_tag || tag_pending;
      end
    end
  end

endmodule
