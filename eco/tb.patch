--- a/tb/banburyn_tb.sv
+++ b/tb/banburyn_tb.sv
@@ -1669,6 +1669,226 @@
     print_dip("long");
   endtask
 
+  // Video output clear
+  // Output changes may trail their rising vid_clk edge by up to LAUNCH_NS,
+  // because the final netlist has delay cells in front of the video pads.
+  localparam real LAUNCH_NS = 3.0;
+  localparam real RELEASE_NS = 5.0;
+
+  bit      watch_edges = 1'b0;
+  bit      watch_clear = 1'b0;
+  realtime vid_rise_time = 0.0;
+  int      edge_faults = 0;
+  int      clear_faults = 0;
+  string   edge_fault = "";
+  string   clear_fault = "";
+  longint  origin_cycle = 0;
+  realtime origin_time = 0.0;
+
+  always @(posedge vid_clk)
+    vid_rise_time = $realtime;
+
+  // Datapath reset hold-off
+  // The dp_clear run needs the datapath reset synchronizer's output, which this
+  // bench does not reach. dp_clear_tb wraps the bench: it sets hold_off_ready,
+  // copies the output to datapath_reset_n and its last fall to
+  // datapath_fall_time, and holds it high while hold_off_request is set.
+  bit      hold_off_ready = 1'b0;
+  bit      hold_off_request = 1'b0;
+  bit      hold_off_held = 1'b0;
+  logic    datapath_reset_n = 1'bx;
+  realtime datapath_fall_time = 0.0;
+
+  // Time output changes
+  // Wait one picosecond before the check, so that a rising vid_clk edge in the
+  // same time step is counted.
+  always @(vid_lv or vid_data) begin : edge_watch
+    realtime changed;
+    logic [19:0] value;
+    if (watch_edges) begin
+      changed = $realtime;
+      value = {vid_lv, vid_data};
+      #(0.001);
+      if (changed - vid_rise_time > LAUNCH_NS) begin
+        if (edge_faults == 0)
+          edge_fault = $sformatf("lv %b data %h at %0.3f ns, %0.3f ns after the last rising vid_clk edge",
+                                 value[19:16], value[15:0], changed, changed - vid_rise_time);
+        edge_faults++;
+      end
+    end
+  end
+
+  // Flag outputs not cleared
+  always @(vid_lv or vid_data or watch_clear) begin
+    if (watch_clear && (vid_lv !== 4'h0 || vid_data !== 16'h0)) begin
+      if (clear_faults == 0)
+        clear_fault = $sformatf("lv %b data %h at %0.3f ns", vid_lv, vid_data, $realtime);
+      clear_faults++;
+    end
+  end
+
+  // Core edge times
+  function automatic realtime edge_time(longint number);
+    return origin_time + real'(number - origin_cycle) * period;
+  endfunction
+
+  // Write dp_reset or dp_hold
+  // The 40th spi_sclk edge comes 2 ns after the given core_clk edge, clear of the
+  // synchronizer's sampling edge, so the write edge follows a fixed count later.
+  task automatic write_clear(string what, longint sclk_cycle);
+    wait_frame_start(edge_time(sclk_cycle) + 2.0);
+    if (what == "dp_reset")
+      command(DP_RESET);
+    else
+      set_control(DP_HOLD);
+  endtask
+
+  // Measure the write latency
+  task automatic measure_latency(string what, output int latency);
+    longint sclk_cycle;
+    sclk_cycle = cycle + 600;
+    datapath_fall_time = 0.0;
+    write_clear(what, sclk_cycle);
+    if (datapath_fall_time < edge_time(sclk_cycle)) begin
+      error($sformatf("dp_clear: %s did not assert the datapath reset", what));
+      latency = 4;
+    end else begin
+      latency = int'($floor((datapath_fall_time - edge_time(sclk_cycle)) / period + 1.0e-3));
+    end
+    note($sformatf("dp_clear: %s takes effect %0d core cycles after the 40th spi_sclk edge", what, latency));
+    if (what == "dp_hold")
+      set_control(0);
+    wait_us(1.0);
+  endtask
+
+  // Hold off the datapath reset
+  // Keep the synchronizer output high from half a cycle before the write edge to
+  // the release. In zero-delay RTL the engines would clear at the write edge, and
+  // the outputs would load 0 at the next edge even without their clear term.
+  task automatic hold_off(string name, realtime write_time, realtime release_time);
+    #(write_time - 0.5 * period - $realtime);
+    if (datapath_reset_n !== 1'b1)
+      error($sformatf("dp_clear: %s: the datapath was in reset before the write edge", name));
+    hold_off_request = 1'b1;
+    #(0.001);
+    if (!hold_off_held)
+      error($sformatf("dp_clear: %s: the datapath reset was not held off", name));
+    #(release_time - $realtime);
+    hold_off_request = 1'b0;
+    #(0.01);
+    if (hold_off_held)
+      error($sformatf("dp_clear: %s: the datapath reset was not let go", name));
+    if (datapath_reset_n !== 1'b0)
+      error($sformatf("dp_clear: %s: the datapath reset had not asserted when the hold-off ended", name));
+  endtask
+
+  // Write in the middle of a line
+  task automatic clear_in_line(string what, bit on_rising, int latency, int rising_parity);
+    longint  b [2];
+    longint  write_cycle;
+    realtime write_time;
+    realtime first_rise;
+    int      cut_before;
+    string   name;
+
+    if (on_rising)
+      name = {what, " written on a rising vid_div edge"};
+    else
+      name = {what, " written on a falling vid_div edge"};
+    note({"dp_clear: ", name, ", printing"});
+    edge_faults = 0;
+    clear_faults = 0;
+    start_source(0, int'(get("image_lines")), 0);
+    set_control(LINK_ENABLE);
+    command(PRINT_START);
+
+    // Count a facet, then print
+    b[0] = cycle + 200;
+    b[1] = b[0] + BD_PERIOD;
+    schedule_bd(b[0]);
+    schedule_bd(b[1], "video.p0");
+
+    // Place the write edge
+    write_cycle = b[1] + 2500;
+    if (int'(write_cycle % 2) != (on_rising ? rising_parity : 1 - rising_parity))
+      write_cycle++;
+    write_time = edge_time(write_cycle);
+    first_rise = write_time + (on_rising ? 2.0 : 1.0) * period;
+    wait_until_cycle(write_cycle - latency - 600);
+    if (vid_lv !== 4'hF)
+      error($sformatf("dp_clear: %s: vid_lv is %b before the write, not every beam prints", name, vid_lv));
+    cut_before = cut_lines;
+    abort_allowed = 1'b1;
+
+    // Hold off and check
+    fork
+      hold_off(name, write_time, first_rise + RELEASE_NS);
+      begin
+        #(first_rise + LAUNCH_NS - $realtime);
+        watch_clear = 1'b1;
+      end
+    join_none
+    write_clear(what, write_cycle - latency);
+    note($sformatf("dp_clear: write edge at %0.3f ns, first rising vid_clk edge after it at %0.3f ns",
+                   write_time, first_rise));
+    wait_us(2.0);
+    if (what == "dp_hold") begin
+      set_control(0);
+      wait_us(1.0);
+    end
+    watch_clear = 1'b0;
+    abort_allowed = 1'b0;
+
+    // Judge the phase
+    if (cut_lines - cut_before != 4)
+      error($sformatf("dp_clear: %s: %0d lines were cut, expected 4", name, cut_lines - cut_before));
+    if (edge_faults > 0)
+      error($sformatf("dp_clear: %s: %0d output changes away from a rising vid_clk edge, first %s",
+                      name, edge_faults, edge_fault));
+    if (clear_faults > 0)
+      error($sformatf("dp_clear: %s: outputs not 0 from the first rising vid_clk edge after the write, first %s",
+                      name, clear_fault));
+    if (edge_faults == 0 && clear_faults == 0 && cut_lines - cut_before == 4)
+      $display("dp_clear: %s: PASS", name);
+    else
+      $display("dp_clear: %s: FAIL", name);
+  endtask
+
+  // Datapath reset and hold at both phases of vid_div
+  task automatic run_dp_clear();
+    int reset_latency;
+    int hold_latency;
+    int rising_parity;
+
+    deadline = 2.0e6;
+    load_case("video");
+    power_up();
+    write_reg(IMAGE_LINES, get("image_lines"));
+
+    // Stop without the hold-off
+    // The wrapper sets hold_off_ready at time 0, so look only once time has passed.
+    if (!hold_off_ready) begin
+      error("dp_clear: no bench holds off the datapath reset; the run needs dp_clear_tb as its top");
+      return;
+    end
+
+    // Number the core_clk edges
+    @(negedge core_clk);
+    origin_cycle = cycle;
+    origin_time = $realtime - 0.5 * period;
+    rising_parity = vid_clk ? int'(cycle % 2) : int'((cycle + 1) % 2);
+    watch_edges = 1'b1;
+
+    measure_latency("dp_reset", reset_latency);
+    measure_latency("dp_hold", hold_latency);
+    clear_in_line("dp_reset", 1'b1, reset_latency, rising_parity);
+    clear_in_line("dp_reset", 1'b0, reset_latency, rising_parity);
+    clear_in_line("dp_hold", 1'b1, hold_latency, rising_parity);
+    clear_in_line("dp_hold", 1'b0, hold_latency, rising_parity);
+    watch_edges = 1'b0;
+    note($sformatf("dp_clear: %0d lines cut, %0d symbols checked at the vid_clk phase", cut_lines, monitor.symbols));
+  endtask
+
   initial begin
     $timeformat(-9, 1, " ns", 0);
     void'($value$plusargs("test=%s", test_name));
@@ -1684,6 +1904,7 @@
       "video": run_video();
       "underrun": run_underrun();
       "dip": run_dip();
+      "dp_clear": run_dp_clear();
       default: error({"unknown test ", test_name});
     endcase
     finish_run();
--- /dev/null
+++ b/tb/dp_clear_tb.sv
@@ -0,0 +1,37 @@
+// Datapath reset hold-off bench
+
+// Output of the datapath reset synchronizer. A gate-level build gives the name
+// that its netlist has for this net with -DDP_RESET_NET=...
+`ifndef DP_RESET_NET
+`define DP_RESET_NET bench.dut.u_core.rst_dp_n
+`endif
+
+module dp_clear_tb;
+
+  banburyn_tb bench ();
+
+  // Offer the hold-off
+  initial begin
+    bench.hold_off_ready = 1'b1;
+    $display("dp_clear_tb: the datapath reset is held off on request");
+  end
+
+  // Report the synchronizer output
+  always @(`DP_RESET_NET)
+    bench.datapath_reset_n = `DP_RESET_NET;
+
+  always @(negedge `DP_RESET_NET)
+    bench.datapath_fall_time = $realtime;
+
+  // Hold the output high on request
+  always @(bench.hold_off_request) begin
+    if (bench.hold_off_request) begin
+      force `DP_RESET_NET = 1'b1;
+      bench.hold_off_held = 1'b1;
+    end else begin
+      release `DP_RESET_NET;
+      bench.hold_off_held = 1'b0;
+    end
+  end
+
+endmodule
