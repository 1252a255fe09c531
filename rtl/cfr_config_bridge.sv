// Configuration bridge
//
// Ring commands cross in the configuration queue and are applied in order, one
// at a time, on the core clock. Lane and hub writes leave as one-cycle strobes,
// and lane writes also update a copy that answers lane register reads. STATUS,
// BUILD and unmapped addresses are answered here, while hub and log reads wait
// for the unit's answer before it goes back to the ring.
module cfr_config_bridge (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        scan_en,

  // ring end
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_kind,
  input  logic [15:0] cmd_addr,
  input  logic [31:0] cmd_data,
  output logic        cmd_ready,
  output logic        answer_valid,
  output logic [31:0] answer_data,
  output logic        answer_lost,
  output logic        core_reset_seen,

  // core end
  output logic        lane_cfg_valid,
  output logic [5:0]  lane_cfg_addr,
  output logic [12:0] lane_cfg_data,
  output logic        hub_cfg_valid,
  output logic [2:0]  hub_cfg_addr,
  output logic [18:0] hub_cfg_data,
  output logic        commit_request,
  input  logic        hub_switched,
  input  logic [3:0]  lane_switched,
  input  logic [3:0]  lane_overrun,
  input  logic        window_full,
  output logic        core_read_valid,
  output logic [15:0] core_read_addr,
  input  logic        hub_read_done,
  input  logic [31:0] hub_read_data,
  input  logic        log_read_done,
  input  logic [31:0] log_read_data
);

  localparam logic [1:0] KIND_WRITE  = 2'd1;
  localparam logic [1:0] KIND_READ   = 2'd2;
  localparam logic [1:0] KIND_COMMIT = 2'd3;

  localparam int KERNEL_TAPS = 32;
  localparam int THRESHOLDS  = 3;

  logic        entry_available;
  logic        entry_take;
  logic [36:0] queue_entry;
  logic        flushing;
  logic        answer_start;
  logic [31:0] answer_value;

  logic        entry_valid;
  logic [1:0]  entry_kind;
  logic [15:0] entry_address;
  logic [18:0] entry_data;

  logic        lane_register;
  logic        hub_register;
  logic        status_register;
  logic        hub_status_register;
  logic        log_register;
  logic        build_register;
  logic        write_entry;
  logic        read_entry;
  logic        commit_entry;
  logic        shadow_write;
  logic        refuse;
  logic        lane_write;
  logic        hub_write;
  logic        status_write;
  logic        commit_accept;
  logic        hub_read;
  logic        log_read;
  logic        local_read;

  logic        waiting_hub;
  logic        waiting_log;
  logic        read_abandoned;
  logic        remote_answer;

  logic        commit_pending;
  logic        overrun;
  logic        refused;
  logic [4:0]  switched_seen;
  logic [4:0]  switched_now;
  logic [3:0]  status;

  logic [11:0] kernel_copy [KERNEL_TAPS];
  logic [12:0] threshold_copy [THRESHOLDS];
  logic [KERNEL_TAPS + THRESHOLDS - 1:0] copy_load;
  logic [11:0] kernel_read;
  logic [12:0] threshold_read;
  logic [31:0] local_value;

  cfr_config_queue u_queue (
    .ring_clk        (ring_clk),
    .ring_reset_n    (ring_reset_n),
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .write_valid     (cmd_valid),
    .write_entry     ({cmd_kind, cmd_addr, cmd_data[18:0]}),
    .write_ready     (cmd_ready),
    .answer_valid    (answer_valid),
    .answer_data     (answer_data),
    .answer_lost     (answer_lost),
    .core_reset_seen (core_reset_seen),
    .entry_available (entry_available),
    .entry_take      (entry_take),
    .entry           (queue_entry),
    .flushing        (flushing),
    .answer_start    (answer_start),
    .answer_value    (answer_value)
  );

  // Take one entry at a time
  assign entry_take = entry_available && !entry_valid && !waiting_hub && !waiting_log;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= entry_take;
    end
  end

  // No register is wider than 19 bits, so the queue carries only those
  always_ff @(posedge clk) begin
    if (entry_take) begin
      entry_kind    <= queue_entry[36:35];
      entry_address <= queue_entry[34:19];
      entry_data    <= queue_entry[18:0];
    end
  end

  // Address decode
  assign lane_register       = entry_address <= 16'h0022;
  assign hub_register        = entry_address >= 16'h0040 && entry_address <= 16'h0046;
  assign status_register     = entry_address == 16'h0080;
  assign hub_status_register = entry_address == 16'h0081 || entry_address == 16'h0082;
  assign log_register        = entry_address == 16'h0083 || (entry_address >= 16'h0100 && entry_address <= 16'h02FF);
  assign build_register      = entry_address == 16'h0084;

  // Command decode
  assign write_entry  = entry_valid && entry_kind == KIND_WRITE;
  assign read_entry   = entry_valid && entry_kind == KIND_READ;
  assign commit_entry = entry_valid && entry_kind == KIND_COMMIT;

  assign shadow_write  = write_entry && (lane_register || hub_register);
  assign refuse        = commit_pending && (shadow_write || commit_entry);
  assign lane_write    = write_entry && lane_register && !commit_pending;
  assign hub_write     = write_entry && hub_register && !commit_pending;
  assign status_write  = write_entry && status_register;
  assign commit_accept = commit_entry && !commit_pending;
  assign hub_read      = read_entry && (hub_register || hub_status_register);
  assign log_read      = read_entry && log_register;
  assign local_read    = read_entry && !hub_read && !log_read;

  // Write strobes and read request
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      lane_cfg_valid  <= 1'b0;
      hub_cfg_valid   <= 1'b0;
      commit_request  <= 1'b0;
      core_read_valid <= 1'b0;
    end else begin
      lane_cfg_valid  <= lane_write;
      hub_cfg_valid   <= hub_write;
      commit_request  <= commit_accept;
      core_read_valid <= hub_read || log_read;
    end
  end

  // The entry registers hold until the next take, which comes no earlier than
  // the cycle after the strobes, so they drive the buses directly
  assign lane_cfg_addr  = entry_address[5:0];
  assign lane_cfg_data  = entry_data[12:0];
  assign hub_cfg_addr   = entry_address[2:0];
  assign hub_cfg_data   = entry_data;
  assign core_read_addr = entry_address;

  // Hub and log reads
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      waiting_hub <= 1'b0;
    end else if (hub_read) begin
      waiting_hub <= 1'b1;
    end else if (hub_read_done) begin
      waiting_hub <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      waiting_log <= 1'b0;
    end else if (log_read) begin
      waiting_log <= 1'b1;
    end else if (log_read_done) begin
      waiting_log <= 1'b0;
    end
  end

  // A flush during a hub or log read abandons its answer. We still wait for
  // the done strobe, so that it cannot be taken for the answer of a later read.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      read_abandoned <= 1'b0;
    end else if (hub_read || log_read) begin
      read_abandoned <= flushing;
    end else if (flushing) begin
      read_abandoned <= 1'b1;
    end
  end

  assign remote_answer = (waiting_hub && hub_read_done) || (waiting_log && log_read_done);
  assign answer_start  = local_read || (remote_answer && !read_abandoned);

  // Answer value
  assign kernel_read = kernel_copy[entry_address[4:0]];

  always_comb begin
    case (entry_address[1:0])
      2'd0:    threshold_read = threshold_copy[0];
      2'd1:    threshold_read = threshold_copy[1];
      default: threshold_read = threshold_copy[2];
    endcase
  end

  always_comb begin
    local_value = 32'd0;
    if (lane_register && entry_address[5]) begin
      local_value[12:0] = threshold_read;
    end else if (lane_register) begin
      local_value[11:0] = kernel_read;
    end else if (status_register) begin
      local_value[3:0] = status;
    end else if (build_register) begin
      local_value[7:0] = 8'(cfr_pkg::ITERATIONS);
    end
  end

  always_comb begin
    if (waiting_hub) begin
      answer_value = hub_read_data;
    end else if (waiting_log) begin
      answer_value = log_read_data;
    end else begin
      answer_value = local_value;
    end
  end

  // Commit tracking
  assign switched_now = switched_seen | {hub_switched, lane_switched};

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      commit_pending <= 1'b0;
      switched_seen  <= 5'd0;
    end else if (commit_accept) begin
      commit_pending <= 1'b1;
    end else if (commit_pending && &switched_now) begin
      commit_pending <= 1'b0;
      switched_seen  <= 5'd0;
    end else if (commit_pending) begin
      switched_seen  <= switched_now;
    end
  end

  // Sticky status, an event in the same cycle as a W1C wins
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      overrun <= 1'b0;
    end else if (|lane_overrun) begin
      overrun <= 1'b1;
    end else if (status_write && entry_data[1]) begin
      overrun <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      refused <= 1'b0;
    end else if (refuse) begin
      refused <= 1'b1;
    end else if (status_write && entry_data[2]) begin
      refused <= 1'b0;
    end
  end

  assign status = {window_full, refused, overrun, commit_pending};

  // Lane register copy
  //
  // Each register has its own clock gate, opened by an accepted write to it
  // and throughout the core reset so that the reset value is loaded.
  for (genvar index = 0; index < KERNEL_TAPS + THRESHOLDS; index++) begin : g_copy_load
    assign copy_load[index] = !core_reset_n || (lane_write && entry_address[5:0] == 6'(index));
  end

  for (genvar tap = 0; tap < KERNEL_TAPS; tap++) begin : g_kernel_copy
    logic        tap_clk;
    logic [11:0] tap_value;

    cfr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (copy_load[tap]),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      if (!core_reset_n) begin
        tap_value <= 12'd0;
      end else begin
        tap_value <= entry_data[11:0];
      end
    end

    assign kernel_copy[tap] = tap_value;
  end

  for (genvar threshold = 0; threshold < THRESHOLDS; threshold++) begin : g_threshold_copy
    logic        threshold_clk;
    logic [12:0] threshold_value;

    cfr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (copy_load[KERNEL_TAPS + threshold]),
      .test_enable (scan_en),
      .gated_clk   (threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
      if (!core_reset_n) begin
        threshold_value <= 13'h1FFF;
      end else begin
        threshold_value <= entry_data[12:0];
      end
    end

    assign threshold_copy[threshold] = threshold_value;
  end

endmodule
