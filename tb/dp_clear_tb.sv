// Datapath reset hold-off bench

// Output of the datapath reset synchronizer. A gate-level build gives the name
// that its netlist has for this net with -DDP_RESET_NET=...
`ifndef DP_RESET_NET
`define DP_RESET_NET bench.dut.u_core.rst_dp_n
`endif

module dp_clear_tb;

  banburyn_tb bench ();

  // Offer the hold-off
  initial begin
    bench.hold_off_ready = 1'b1;
    $display("dp_clear_tb: the datapath reset is held off on request");
  end

  // Report the synchronizer output
  always @(`DP_RESET_NET)
    bench.datapath_reset_n = `DP_RESET_NET;

  always @(negedge `DP_RESET_NET)
    bench.datapath_fall_time = $realtime;

  // Hold the output high on request
  always @(bench.hold_off_request) begin
    if (bench.hold_off_request) begin
      force `DP_RESET_NET = 1'b1;
      bench.hold_off_held = 1'b1;
    end else begin
      release `DP_RESET_NET;
      bench.hold_off_held = 1'b0;
    end
  end

endmodule
