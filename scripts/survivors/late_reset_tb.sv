// Release 1.1's bench with the core reset synchronizer's first stage
// resolving late at every fall of rst_n, as the interface's reset timing
// allows for an asynchronous pin: the stage keeps its old value (1) at the
// first clk edge after the fall and takes the pin at the next one. With
// ON_TIME defined it resolves at the first edge, as in the plain bench.
module late_reset_tb;

  cfr_top_tb tb ();

`ifndef ON_TIME
  always @(negedge tb.rst_n) begin
    force tb.dut.u_core_reset_sync.u_sync.meta = 1'b1;
    @(posedge tb.clk);
    @(negedge tb.clk);
    release tb.dut.u_core_reset_sync.u_sync.meta;
  end
`endif

endmodule
