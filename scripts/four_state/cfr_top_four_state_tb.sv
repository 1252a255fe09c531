`timescale 1ns / 1ps
// Every output of cfr_top known and low through and after a reset from power-up, with unknown data in
module cfr_top_four_state_tb;

  // Both resets are held 60 ns, 20 ns over the minimum, and released apart
  // and off the clock edges. Checks start at the latest edge by which the
  // interface has the outputs low after a reset falls.
  localparam realtime RING_RELEASE_NS = 60.3;
  localparam realtime CORE_RELEASE_NS = 61.7;
  localparam realtime END_NS          = 2000.0;
  localparam int      CORE_FIRST_EDGE = 8;
  localparam int      RING_FIRST_EDGE = 3;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [7:0]   ring_in_data = 'x;
  logic         ring_in_frame = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_start = 'x;
  logic [383:0] in_data = 'x;
  logic         scan_en = 1'b0;
  logic [71:0]  scan_in = 'x;
  wire  [7:0]   ring_out_data;
  wire          ring_out_frame;
  wire          out_valid;
  wire  [255:0] out_data;
  wire  [71:0]  scan_out;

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

  // Clocks: 0.909 ns as 454 ps low and 455 ps high, and 10 ns
  initial begin
    forever begin
      #0.454 clk = 1'b1;
      #0.455 clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #5 ring_clk = ~ring_clk;
    end
  end

  // Resets
  initial begin
    #(RING_RELEASE_NS) ring_rst_n = 1'b1;
  end

  initial begin
    #(CORE_RELEASE_NS) rst_n = 1'b1;
  end

  int core_edge = 0;
  int ring_edge = 0;
  int core_release_edge = 0;
  int ring_release_edge = 0;

  always @(posedge rst_n) begin
    core_release_edge = core_edge;
  end

  always @(posedge ring_rst_n) begin
    ring_release_edge = ring_edge;
  end

  // Per output: edges checked, unknown and nonzero counts, first miss
  string names [5] = '{"out_valid", "out_data", "scan_out", "ring_out_frame", "ring_out_data"};
  int    checked [5];
  int    unknown [5];
  int    nonzero [5];
  int    first_edge [5];
  string first_value [5];

  function automatic void note(int index, int edge_number, bit is_unknown, bit is_nonzero, string text);
    checked[index]++;
    unknown[index] += is_unknown;
    nonzero[index] += is_nonzero && !is_unknown;
    if ((is_unknown || is_nonzero) && unknown[index] + nonzero[index] == 1) begin
      first_edge[index]  = edge_number;
      first_value[index] = text;
    end
  endfunction

  // Values after each edge, read 100 ps later. No block and no frame is sent,
  // so every output must stay 0, which also covers the rule that the data
  // ports read 0 while their valid or frame is low.
  always @(posedge clk) begin
    core_edge++;
    #0.1;
    if (core_edge >= CORE_FIRST_EDGE) begin
      note(0, core_edge, $isunknown(out_valid), out_valid !== 1'b0, $sformatf("%b", out_valid));
      note(1, core_edge, $isunknown(out_data), out_data !== '0, $sformatf("%h", out_data));
      note(2, core_edge, $isunknown(scan_out), scan_out !== '0, $sformatf("%h", scan_out));
    end
  end

  always @(posedge ring_clk) begin
    ring_edge++;
    #0.1;
    if (ring_edge >= RING_FIRST_EDGE) begin
      note(3, ring_edge, $isunknown(ring_out_frame), ring_out_frame !== 1'b0, $sformatf("%b", ring_out_frame));
      note(4, ring_edge, $isunknown(ring_out_data), ring_out_data !== '0, $sformatf("%h", ring_out_data));
    end
  end

  // Verdict
  initial begin
    int passed;
    int failed;
    string clock;
    string release_edge;

    #(END_NS);
    $display("clk edges %0d, core reset released after edge %0d", core_edge, core_release_edge);
    $display("ring_clk edges %0d, ring reset released after edge %0d", ring_edge, ring_release_edge);
    passed = 0;
    failed = 0;
    for (int index = 0; index < 5; index++) begin
      clock        = index < 3 ? "clk" : "ring_clk";
      release_edge = $sformatf("%0d", index < 3 ? core_release_edge : ring_release_edge);
      if (checked[index] == 0) begin
        failed++;
        $display("FAIL %s: never checked", names[index]);
      end else if (unknown[index] + nonzero[index] == 0) begin
        passed++;
        $display("PASS %s: 0 after every %s edge from %0d, %0d edges, release after edge %s", names[index],
                 clock, index < 3 ? CORE_FIRST_EDGE : RING_FIRST_EDGE, checked[index], release_edge);
      end else begin
        failed++;
        $display("FAIL %s: unknown after %0d of %0d %s edges and nonzero after %0d, first after edge %0d (%s), release after edge %s",
                 names[index], unknown[index], checked[index], clock, nonzero[index],
                 first_edge[index], first_value[index], release_edge);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
