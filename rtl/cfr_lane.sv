// Lane partition. Each block is written into one of two single-port banks
// while the peak estimator watches it, and once the block's gain has arrived
// it is read back through the gain multiplier, the cancellation iterations
// and the requantizer. A bank is a 256x64 and a 256x32 macro at the same
// word address. The writer and the readout share its port, and the bank
// states keep them from using one bank in the same cycle.
module cfr_lane #(
  parameter  int ITERATIONS  = cfr_pkg::ITERATIONS,
  localparam int SCAN_CHAINS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic                   in_start,
  input  logic                   in_tag,
  input  logic [95:0]            in_data,
  input  logic                   cfg_valid,
  input  logic [5:0]             cfg_addr,
  input  logic [12:0]            cfg_data,
  output logic                   peak_valid,
  output logic [10:0]            peak,
  output logic                   peak_tag,
  input  logic                   gain_valid,
  input  logic [15:0]            gain,
  output logic                   out_valid,
  output logic [63:0]            out_data,
  output logic                   clip_valid,
  output logic [11:0]            clip_count,
  output logic                   overrun,
  output logic                   cfg_switched,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Block writer
  logic [1:0]  read_start;
  logic [1:0]  read_done;
  logic [1:0]  bank_waiting;
  logic [1:0]  bank_tag;
  logic [1:0]  write_request;
  logic [7:0]  write_address;
  logic [95:0] write_data;
  logic        word_valid;
  logic        word_first;
  logic        word_last;
  logic        word_tag;

  cfr_block_writer u_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_start      (in_start),
    .in_tag        (in_tag),
    .in_data       (in_data),
    .read_start    (read_start),
    .read_done     (read_done),
    .bank_waiting  (bank_waiting),
    .bank_tag      (bank_tag),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .word_valid    (word_valid),
    .word_first    (word_first),
    .word_last     (word_last),
    .word_tag      (word_tag),
    .overrun       (overrun)
  );

  cfr_peak_estimator u_peak (
    .clk        (clk),
    .rst_n      (rst_n),
    .word_valid (word_valid),
    .word_first (word_first),
    .word_last  (word_last),
    .word_tag   (word_tag),
    .word_data  (write_data),
    .peak_valid (peak_valid),
    .peak       (peak),
    .peak_tag   (peak_tag)
  );

  // Bank ports
  logic [1:0]  read_request;
  logic [7:0]  read_address;
  logic [1:0]  bank_enable;
  logic [7:0]  bank_address [2];
  logic [95:0] bank_data [2];

  for (genvar b = 0; b < 2; b++) begin : bank_port
    assign bank_enable[b]  = write_request[b] || read_request[b];
    assign bank_address[b] = write_request[b] ? write_address : read_address;
  end

  // Never a read and a write of one bank in the same cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((write_request & read_request) == 2'b00);
    end
  end

  cfr_sram_256x64 u_bank_a_low (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (write_request[0]),
    .address    (bank_address[0]),
    .write_data (write_data[63:0]),
    .read_data  (bank_data[0][63:0])
  );

  cfr_sram_256x32 u_bank_a_high (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (write_request[0]),
    .address    (bank_address[0]),
    .write_data (write_data[95:64]),
    .read_data  (bank_data[0][95:64])
  );

  cfr_sram_256x64 u_bank_b_low (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (write_request[1]),
    .address    (bank_address[1]),
    .write_data (write_data[63:0]),
    .read_data  (bank_data[1][63:0])
  );

  cfr_sram_256x32 u_bank_b_high (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (write_request[1]),
    .address    (bank_address[1]),
    .write_data (write_data[95:64]),
    .read_data  (bank_data[1][95:64])
  );

  // Readout and gain
  logic                 read_valid;
  logic                 read_first;
  logic                 read_tag;
  logic [143:0]         read_digits;
  logic [15:0]          read_gain;

  cfr_readout u_readout (
    .clk          (clk),
    .rst_n        (rst_n),
    .gain_valid   (gain_valid),
    .gain         (gain),
    .bank_waiting (bank_waiting),
    .bank_tag     (bank_tag),
    .read_start   (read_start),
    .read_done    (read_done),
    .read_request (read_request),
    .read_address (read_address),
    .bank_a_data  (bank_data[0]),
    .bank_b_data  (bank_data[1]),
    .word_valid   (read_valid),
    .word_first   (read_first),
    .word_tag     (read_tag),
    .word_digits  (read_digits),
    .word_gain    (read_gain)
  );

  // Samples between the stages, entry 0 from the multiplier and entry i from
  // iteration i
  logic [ITERATIONS:0]        stage_valid;
  logic [ITERATIONS:0]        stage_first;
  logic [ITERATIONS:0]        stage_tag;
  logic [ITERATIONS:0][111:0] stage_data;

  cfr_gain_multiplier u_multiplier (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (read_valid),
    .in_first  (read_first),
    .in_tag    (read_tag),
    .in_digits (read_digits),
    .in_gain   (read_gain),
    .out_valid (stage_valid[0]),
    .out_first (stage_first[0]),
    .out_tag   (stage_tag[0]),
    .out_data  (stage_data[0])
  );

  // Lane registers
  logic [383:0]                shadow_kernel;
  logic [ITERATIONS-1:0][12:0] shadow_threshold;

  cfr_lane_config #(
    .ITERATIONS (ITERATIONS)
  ) u_config (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .shadow_kernel    (shadow_kernel),
    .shadow_threshold (shadow_threshold)
  );

  // Cancellation iterations
  logic [ITERATIONS-1:0] switched;

  for (genvar i = 0; i < ITERATIONS; i++) begin : iteration
    cfr_cancel_iteration #(
      .LAST (i == ITERATIONS - 1)
    ) u_iteration (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .in_valid         (stage_valid[i]),
      .in_first         (stage_first[i]),
      .in_tag           (stage_tag[i]),
      .in_data          (stage_data[i]),
      .shadow_kernel    (shadow_kernel),
      .shadow_threshold (shadow_threshold[i]),
      .out_valid        (stage_valid[i+1]),
      .out_first        (stage_first[i+1]),
      .out_tag          (stage_tag[i+1]),
      .out_data         (stage_data[i+1]),
      .switched         (switched[i])
    );
  end

  assign cfg_switched = switched[ITERATIONS-1];

  // Requantizer and lane output register
  cfr_requantizer u_requantizer (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (stage_valid[ITERATIONS]),
    .in_first   (stage_first[ITERATIONS]),
    .in_data    (stage_data[ITERATIONS]),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .clip_valid (clip_valid),
    .clip_count (clip_count)
  );

endmodule
