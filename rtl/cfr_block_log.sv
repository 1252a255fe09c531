// The block log keeps one memory entry for every accepted block, with the gain that
// scaled it and the four lanes' clip counts. The gains are queued as the hub sends them,
// because the clip counts of a block come back about 290 cycles after its gain, by which
// time the next block's gain can already be out. Ring reads share the single memory port
// with the writes, and a read waits one cycle when a write takes the port.
module cfr_block_log (
  input  logic             clk,
  input  logic             reset_n,

  // Gain register of the hub
  input  logic             gain_valid,
  input  logic [15:0]      gain,

  // Clip counts from the gain pipe
  input  logic             clip_valid,
  input  logic [3:0][11:0] clip_count,

  // Reads of LOG_POINTER (0x0083) and the entries (0x0100 to 0x02FF)
  input  logic             read_valid,
  input  logic [15:0]      read_addr,
  output logic             read_done,
  output logic [31:0]      read_data
);

  logic [1:0][15:0] queued_gain;
  logic             queue_write_index;
  logic             queue_read_index;
  logic [7:0]       pointer;
  logic [63:0]      entry;

  logic             pointer_address;
  logic             entry_address;
  logic             request_valid;
  logic             request_pointer;
  logic             request_high;
  logic [7:0]       request_entry;
  logic             issue;
  logic             reading;
  logic             reading_pointer;
  logic             reading_high;
  logic [63:0]      log_read;

  // Gain queue of two. A block's clip counts return about 300 edges after its last word,
  // and the bank rule keeps the block after next at least 527 edges behind, so its gain
  // can never be queued before the older block's entry is written.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_write_index <= 1'b0;
      queue_read_index  <= 1'b0;
    end else begin
      if (gain_valid) begin
        queue_write_index <= ~queue_write_index;
      end
      if (clip_valid) begin
        queue_read_index <= ~queue_read_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gain_valid) begin
      queued_gain[queue_write_index] <= gain;
    end
  end

  // Log pointer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer <= '0;
    end else if (clip_valid) begin
      pointer <= pointer + 8'd1;
    end
  end

  assign entry = {clip_count[3], clip_count[2], clip_count[1], clip_count[0], queued_gain[queue_read_index]};

  // Read request, held while a write has the port
  assign pointer_address = read_addr == 16'h0083;
  assign entry_address   = read_addr[15:10] == 6'd0 && (read_addr[9] ^ read_addr[8]);
  assign issue           = request_valid & ~clip_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end else if (read_valid && (pointer_address || entry_address)) begin
      request_valid <= 1'b1;
    end else if (issue) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      request_pointer <= pointer_address;
      request_high    <= read_addr[0];
      request_entry   <= {read_addr[9], read_addr[7:1]};
    end
  end

  // Log memory
  cfr_sram_256x64 u_log (
    .clk        (clk),
    .enable     (clip_valid | (issue & ~request_pointer)),
    .write      (clip_valid),
    .address    (clip_valid ? pointer : request_entry),
    .write_data (entry),
    .read_data  (log_read)
  );

  // Answer, one edge after the memory read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reading   <= 1'b0;
      read_done <= 1'b0;
    end else begin
      reading   <= issue;
      read_done <= reading;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      reading_pointer <= request_pointer;
      reading_high    <= request_high;
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      if (reading_pointer) begin
        read_data <= {24'd0, pointer};
      end else if (reading_high) begin
        read_data <= log_read[63:32];
      end else begin
        read_data <= log_read[31:0];
      end
    end
  end

  // One read at a time
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(read_valid && (pointer_address || entry_address) && (request_valid || reading)));
    end
  end

endmodule
