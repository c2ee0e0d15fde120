// Link reset clear bench

module link_clear_tb;

  banburyn_tb bench ();

  logic        empty_value;
  logic [63:0] data_value;
  bit          forcing = 1'b0;

  initial begin
    bench.link_clear_ready = 1'b1;
    $display("link_clear_tb: the line writer's FIFO inputs are random while link_reset is 1");
  end

  // Copy the line store's flags and tags
  always @(bench.dut.u_core.bank_complete)
    bench.store_complete = bench.dut.u_core.bank_complete;

  always @(bench.dut.u_core.bank_line)
    bench.store_line = bench.dut.u_core.bank_line;

  // Record where the writer stands at each request
  // Sample after the edge, once the writer's registers have taken it.
  always @(posedge bench.dut.u_core.link_reset) begin
    bench.request_time = $realtime;
    #(0.05);
    bench.request_word = int'(bench.dut.u_core.u_line_writer.word);
    bench.request_line = int'(bench.dut.u_core.u_line_writer.writer_line);
    bench.request_active = bench.dut.u_core.u_line_writer.active;
    bench.requests++;
  end

  // Record each pop of a line's last word
  always @(posedge bench.core_clk)
    if (bench.dut.u_core.fifo_rd_en && bench.dut.u_core.u_line_writer.word == 9'(bench.LAST_WORD))
      bench.last_word_time = $realtime;

  // Present random FIFO state while the link reset clears it
  // In the chip the clear reaches the read pointer and the synchronized write
  // pointer at different times within the cycle, so the writer can see any empty
  // flag and head word until the next edge.
  always @(posedge bench.core_clk) begin
    #(0.1);
    if (bench.dut.u_core.link_reset === 1'b1) begin
      empty_value = 1'($urandom);
      data_value = {$urandom, $urandom};
      force bench.dut.u_core.fifo_rd_empty = empty_value;
      force bench.dut.u_core.fifo_rd_data = data_value;
      forcing = 1'b1;
      bench.forced_cycles++;
    end else if (forcing) begin
      release bench.dut.u_core.fifo_rd_empty;
      release bench.dut.u_core.fifo_rd_data;
      forcing = 1'b0;
    end
  end

endmodule
