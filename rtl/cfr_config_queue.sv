// Configuration queue between ring_clk and clk
//
// Commands cross from the ring end to the core end through eight entries with
// Gray-coded pointers, and each READ answer comes back through a four-phase
// request and acknowledge with its data held in answer_data. Either reset
// starts a flush handshake, in which the core end stops reading and clears its
// read pointer before the ring end clears its write pointer. The core end
// reads again only after flush_request has dropped and the zero write pointer
// has arrived.
module cfr_config_queue (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        clk,
  input  logic        core_reset_n,

  // ring end
  input  logic        write_valid,
  input  logic [36:0] write_entry,
  output logic        write_ready,
  output logic        answer_valid,
  output logic [31:0] answer_data,
  output logic        answer_lost,
  output logic        core_reset_seen,

  // core end
  output logic        entry_available,
  input  logic        entry_take,
  output logic [36:0] entry,
  output logic        flushing,
  input  logic        answer_start,
  input  logic [31:0] answer_value
);

  // Bit 1 of the ring state is flush_request itself
  localparam logic [1:0] RUN     = 2'b00;
  localparam logic [1:0] RELEASE = 2'b01;
  localparam logic [1:0] FLUSH   = 2'b10;

  logic [36:0] storage [8];

  logic [1:0]  ring_state;
  logic [1:0]  ring_next;
  logic        flush_request;
  logic        flush_done;
  logic        flush_cause;
  logic        accepting;
  logic        full;
  logic [3:0]  write_pointer;
  logic [3:0]  write_pointer_next;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_seen;
  logic        flush_acknowledge_seen;
  logic        reset_flag_seen;
  logic        reset_flag_previous;
  logic        answer_request_seen;
  logic        answer_acknowledge;

  logic        flush_acknowledge;
  logic        core_reset_flag;
  logic        running;
  logic        empty;
  logic [3:0]  read_pointer;
  logic [3:0]  read_pointer_next;
  logic [3:0]  read_gray;
  logic [3:0]  write_gray_seen;
  logic        flush_request_seen;
  logic        answer_request;
  logic        answer_acknowledge_seen;
  logic [31:0] answer_hold;

  // Into ring_clk
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_read_gray_sync
    cfr_sync u_sync (
      .clk      (ring_clk),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_seen[bit_index])
    );
  end

  cfr_sync u_flush_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (flush_acknowledge),
    .data_out (flush_acknowledge_seen)
  );

  cfr_sync u_reset_flag_sync (
    .clk      (ring_clk),
    .data_in  (core_reset_flag),
    .data_out (reset_flag_seen)
  );

  cfr_sync u_answer_request_sync (
    .clk      (ring_clk),
    .data_in  (answer_request),
    .data_out (answer_request_seen)
  );

  // Into clk
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_write_gray_sync
    cfr_sync u_sync (
      .clk      (clk),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_seen[bit_index])
    );
  end

  cfr_sync u_flush_request_sync (
    .clk      (clk),
    .data_in  (flush_request),
    .data_out (flush_request_seen)
  );

  cfr_sync u_answer_acknowledge_sync (
    .clk      (clk),
    .data_in  (answer_acknowledge),
    .data_out (answer_acknowledge_seen)
  );

  // Flush handshake, ring end
  //
  // Both ends keep a strict four-phase order, so that a level seen late
  // through a synchronizer always belongs to the current phase. The ring end
  // raises flush_request only from RUN, and the ring reset therefore moves
  // the state machine instead of forcing it. A reset in RELEASE lets that
  // phase finish first, which is safe because the queue is already empty.
  assign flush_cause   = !ring_reset_n || reset_flag_seen;
  assign flush_request = ring_state[1];
  assign flush_done    = flush_request && flush_acknowledge_seen && !flush_cause;

  // FLUSH is the default branch, so that an unknown state at power-up turns
  // into FLUSH while the ring reset is applied
  always_comb begin
    case (ring_state)
      RUN: begin
        ring_next = RUN;
        if (flush_cause) begin
          ring_next = FLUSH;
        end
      end
      RELEASE: begin
        ring_next = RELEASE;
        if (!flush_acknowledge_seen) begin
          ring_next = RUN;
        end
      end
      default: begin
        ring_next = FLUSH;
        if (flush_done) begin
          ring_next = RELEASE;
        end
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    ring_state <= ring_next;
  end

  // Queue write, also in the RELEASE cycle that sees flush_acknowledge low,
  // which saves a ring cycle of the recovery after a reset
  assign accepting   = !flush_request && !flush_cause && !flush_acknowledge_seen;
  assign full        = write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]};
  assign write_ready = accepting && !full;

  assign write_pointer_next = write_pointer + 4'd1;

  // The write pointer has no reset. It is cleared whenever flush_acknowledge
  // is seen, because the core end has then stopped reading with a zero read
  // pointer, or has only just resumed after a clear with nothing written since.
  always_ff @(posedge ring_clk) begin
    if (flush_acknowledge_seen) begin
      write_pointer <= 4'd0;
      write_gray    <= 4'd0;
    end else if (write_valid && write_ready) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (write_valid && write_ready) begin
      storage[write_pointer[2:0]] <= write_entry;
    end
  end

  // Answer handshake, ring end
  always_ff @(posedge ring_clk) begin
    if (flush_acknowledge_seen || !answer_request_seen) begin
      answer_acknowledge <= 1'b0;
    end else if (accepting) begin
      answer_acknowledge <= 1'b1;
    end
  end

  // The node takes the answer in the same edge that raises the acknowledge
  assign answer_valid = accepting && answer_request_seen && !answer_acknowledge;

  always_ff @(posedge ring_clk) begin
    answer_lost <= flush_done;
  end

  assign answer_data = answer_hold;

  // Core reset report, made when the flag drops. By then the core reset has
  // ended, so a CLEAR during a long core reset cannot hide it.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      reset_flag_previous <= 1'b0;
      core_reset_seen     <= 1'b0;
    end else begin
      reset_flag_previous <= reset_flag_seen;
      core_reset_seen     <= reset_flag_previous && !reset_flag_seen;
    end
  end

  // Flush handshake, core end
  //
  // flush_acknowledge answers flush_request alone and has no reset. A core
  // reset that raised it would break the four-phase order, and the reset flag
  // already keeps the core end from reading.
  always_ff @(posedge clk) begin
    if (flush_request_seen) begin
      flush_acknowledge <= 1'b1;
    end else if (write_gray_seen == 4'd0) begin
      flush_acknowledge <= 1'b0;
    end
  end

  // Set by the core reset and held until the ring end has answered it with
  // flush_request, so that a short core reset still reaches the ring clock
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_reset_flag <= 1'b1;
    end else if (flush_request_seen) begin
      core_reset_flag <= 1'b0;
    end
  end

  assign running  = !flush_acknowledge && !flush_request_seen && !core_reset_flag;
  assign flushing = !running;

  // Queue read
  assign empty             = read_gray == write_gray_seen;
  assign entry_available   = running && !empty && !answer_request && !answer_acknowledge_seen;
  assign entry             = storage[read_pointer[2:0]];
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge clk) begin
    if (!core_reset_n || !running) begin
      read_pointer <= 4'd0;
      read_gray    <= 4'd0;
    end else if (entry_take) begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Answer handshake, core end
  always_ff @(posedge clk) begin
    if (!core_reset_n || !running) begin
      answer_request <= 1'b0;
    end else if (answer_start) begin
      answer_request <= 1'b1;
    end else if (answer_acknowledge_seen) begin
      answer_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_start && running) begin
      answer_hold <= answer_value;
    end
  end

endmodule
