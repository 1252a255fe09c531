// Register ring node
//
// The node forwards every ring byte one ring cycle later and decrements the
// hop count in the first byte of each frame. A frame that arrives with a hop
// count of zero is ours, and we replace its FETCH bytes as they pass or act on
// it at the frame end if its length matches the command. WRITE, READ and
// COMMIT go to the configuration bridge, whose READ answers fill the read
// buffer.
module cfr_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic        cmd_valid,
  output logic [1:0]  cmd_kind,
  output logic [15:0] cmd_addr,
  output logic [31:0] cmd_data,
  input  logic        cmd_ready,
  input  logic        answer_valid,
  input  logic [31:0] answer_data,
  input  logic        answer_lost,
  input  logic        core_reset_seen
);

  localparam logic [2:0] WRITE  = 3'd1;
  localparam logic [2:0] READ   = 3'd2;
  localparam logic [2:0] FETCH  = 3'd3;
  localparam logic [2:0] COMMIT = 3'd4;
  localparam logic [2:0] CLEAR  = 3'd5;

  localparam logic [1:0] KIND_READ = 2'd2;

  // Position 9 stands for every byte past the eighth
  localparam logic [3:0] OVERLONG = 4'd9;

  logic        armed;
  logic [3:0]  position;
  logic        addressed;
  logic [2:0]  command;
  logic [15:0] address;
  logic [31:0] data;

  logic        frame_start;
  logic        frame_end;
  logic        fetching;
  logic        well_formed;
  logic        offer;
  logic        clear;
  logic        frame_error;
  logic [7:0]  fetch_byte;
  logic [7:0]  forward_byte;
  logic        out_frame;
  logic [7:0]  out_data;

  logic        data_valid;
  logic        read_busy;
  logic        core_was_reset;
  logic        dropped;
  logic [7:0]  error_count;
  logic [3:0]  reads_in_flight;
  logic        latest_read_dropped;
  logic [31:0] read_buffer;
  logic [7:0]  status_byte;
  logic        read_accepted;
  logic        read_dropped;
  logic        last_answer;

  // Wait for a gap after reset
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      armed <= 1'b0;
    end else if (!ring_in_frame) begin
      armed <= 1'b1;
    end
  end

  // Byte position in the frame
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n || !ring_in_frame) begin
      position <= 4'd0;
    end else if (armed && position != OVERLONG) begin
      position <= position + 4'd1;
    end
  end

  assign frame_start = armed && ring_in_frame && position == 4'd0;
  assign frame_end   = !ring_in_frame && position != 4'd0;

  // Hop count and command byte
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      addressed <= 1'b0;
      command   <= 3'd0;
    end else if (frame_start) begin
      addressed <= ring_in_data == 8'd0;
    end else if (ring_in_frame && position == 4'd1) begin
      command <= (ring_in_data[7:3] == 5'd0) ? ring_in_data[2:0] : 3'd0;
    end
  end

  // Address and data bytes
  always_ff @(posedge ring_clk) begin
    if (ring_in_frame && addressed) begin
      case (position)
        4'd2:    address[15:8] <= ring_in_data;
        4'd3:    address[7:0]  <= ring_in_data;
        4'd4:    data[31:24]   <= ring_in_data;
        4'd5:    data[23:16]   <= ring_in_data;
        4'd6:    data[15:8]    <= ring_in_data;
        4'd7:    data[7:0]     <= ring_in_data;
        default: ;
      endcase
    end
  end

  // FETCH substitution
  assign fetching = ring_in_frame && addressed && command == FETCH && position >= 4'd2 && position <= 4'd7;

  always_comb begin
    case (position)
      4'd2:    fetch_byte = status_byte;
      4'd3:    fetch_byte = error_count;
      4'd4:    fetch_byte = read_buffer[31:24];
      4'd5:    fetch_byte = read_buffer[23:16];
      4'd6:    fetch_byte = read_buffer[15:8];
      default: fetch_byte = read_buffer[7:0];
    endcase
  end

  always_comb begin
    if (position == 4'd0) begin
      forward_byte = ring_in_data - 8'd1;
    end else if (fetching) begin
      forward_byte = fetch_byte;
    end else begin
      forward_byte = ring_in_data;
    end
  end

  // Ring output register
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n || !armed || !ring_in_frame) begin
      out_frame <= 1'b0;
      out_data  <= 8'd0;
    end else begin
      out_frame <= 1'b1;
      out_data  <= forward_byte;
    end
  end

  // The reset also gates the output directly. The register alone would clear
  // one ring cycle after the synchronized reset, which is a cycle too late for
  // the frame to drop within 3 ring cycles of ring_rst_n falling.
  assign ring_out_frame = out_frame && ring_reset_n;
  assign ring_out_data  = out_data & {8{ring_reset_n}};

  // Length check at the frame end
  always_comb begin
    case (command)
      WRITE, FETCH:  well_formed = position == 4'd8;
      READ:          well_formed = position == 4'd4;
      COMMIT, CLEAR: well_formed = position == 4'd2;
      default:       well_formed = 1'b0;
    endcase
  end

  assign offer       = frame_end && addressed && well_formed && (command == WRITE || command == READ || command == COMMIT);
  assign clear       = frame_end && addressed && well_formed && command == CLEAR;
  assign frame_error = frame_end && addressed && !well_formed;

  // Command to the bridge
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= offer;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (offer) begin
      cmd_kind <= (command == COMMIT) ? 2'd3 : command[1:0];
    end
  end

  assign cmd_addr = address;
  assign cmd_data = data;

  // READ tracking
  assign read_accepted = cmd_valid && cmd_ready && cmd_kind == KIND_READ;
  assign read_dropped  = cmd_valid && !cmd_ready && cmd_kind == KIND_READ;
  assign last_answer   = answer_valid && reads_in_flight == 4'd1 && !read_accepted && !latest_read_dropped;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n || answer_lost) begin
      reads_in_flight <= 4'd0;
    end else if (read_accepted && !answer_valid) begin
      reads_in_flight <= reads_in_flight + 4'd1;
    end else if (answer_valid && !read_accepted) begin
      reads_in_flight <= reads_in_flight - 4'd1;
    end
  end

  // An answer to an older READ must not mark the buffer valid once the
  // latest READ has been dropped
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n || read_accepted) begin
      latest_read_dropped <= 1'b0;
    end else if (read_dropped) begin
      latest_read_dropped <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n || read_accepted || read_dropped) begin
      data_valid <= 1'b0;
    end else if (last_answer) begin
      data_valid <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      read_buffer <= 32'd0;
    end else if (answer_valid) begin
      read_buffer <= answer_data;
    end
  end

  assign read_busy = reads_in_flight != 4'd0 && !latest_read_dropped;

  // Sticky flags and frame error count
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      core_was_reset <= 1'b0;
    end else if (core_reset_seen) begin
      core_was_reset <= 1'b1;
    end else if (clear) begin
      core_was_reset <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      dropped <= 1'b0;
    end else if (cmd_valid && !cmd_ready) begin
      dropped <= 1'b1;
    end else if (clear) begin
      dropped <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n || clear) begin
      error_count <= 8'd0;
    end else if (frame_error && error_count != 8'hFF) begin
      error_count <= error_count + 8'd1;
    end
  end

  assign status_byte = {3'b000, error_count != 8'd0, dropped, core_was_reset, read_busy, data_valid};

endmodule
