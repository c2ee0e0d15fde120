// Walk-done miter random testbench

module walk_done_tb;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              prepare = 1'b0;
  logic [15:0]       next_base = '0;
  logic [2:0]        next_facet = '0;
  logic [15:0]       image_lines = 16'd64;
  logic              line_start = 1'b0;
  logic [11:0]       bank_complete = '1;
  logic [11:0][15:0] bank_line = '0;
  logic [15:0]       bank_taken;
  logic [63:0]       fresh_data = '0;
  logic              coef_gnt = 1'b0;
  logic              coef_valid = 1'b0;
  logic [1:0]        coef_index = '0;
  logic [31:0]       coef_data = '0;
  logic              div_phase = 1'b0;
  logic              flag_clear = 1'b0;

  int unsigned seed = 1;
  int          lines = 20;
  int          stall_percent;
  longint      refuse_from = -1;
  logic [31:0] coef [4];
  logic        fixed_coef;
  logic        trace;
  logic [15:0] refused;
  logic [15:0] keep_free;
  longint      cycles = 0;
  longint      grants = 0;
  longint      acts = 0;
  longint      acts_behind = 0;
  longint      underruns = 0;

  walk_done_miter dut (.*);

  always #5 clk = !clk;

  // Refuse banks at random, never a fourth time in a row
  always_comb begin
    keep_free = '0;
    if (dut.gold_req && dut.assume_inputs.gold_wait == 2'd3) begin
      keep_free[dut.gold_req_bank] = 1'b1;
    end
    if (dut.mutant_req && dut.assume_inputs.mutant_wait == 2'd3) begin
      keep_free[dut.mutant_req_bank] = 1'b1;
    end
  end

  assign bank_taken = refused & ~keep_free;

  always @(negedge clk) begin
    for (int b = 0; b < 16; b++) begin
      refused[b] = ($urandom % 100) < stall_percent;
    end

    // Refuse every bank for three cycles from +refuse
    if (refuse_from >= 0 && cycles >= refuse_from && cycles < refuse_from + 3) begin
      refused = '1;
    end

    fresh_data = {$urandom, $urandom};
  end

  // Count where the mutation acts
  // It acts when a pixel needs only a new first-line word and the stage is
  // free. It can move a later request only if the walker is behind then.
  // +trace prints every cycle in which the two walkers or stage loads differ.
  always @(posedge clk) begin
    div_phase <= !div_phase;
    cycles    <= cycles + 1;

    if (dut.gold_gnt) begin
      grants <= grants + 1;
    end

    if (dut.gold.fetch_underrun) begin
      underruns <= underruns + 1;
    end

    if (dut.mutant.prefetch.walk_valid && dut.mutant.prefetch.item_a
        && !dut.mutant.prefetch.need_b && dut.mutant.prefetch.stage_free) begin
      acts <= acts + 1;

      if (dut.mutant.prefetch.push
          || 5'(dut.mutant.prefetch.write_ptr - dut.mutant.prefetch.walk_ptr) > 5'd1) begin
        acts_behind <= acts_behind + 1;
      end
    end

    if (trace && (dut.gold.prefetch.walk_ptr != dut.mutant.prefetch.walk_ptr
                  || dut.gold.prefetch.stage_load != dut.mutant.prefetch.stage_load)) begin
      $display("cycle %0d: walker %0d/%0d, stage load %b/%b, issue %b/%b, written %0d, read %0d, reserved %0d",
               cycles, dut.gold.prefetch.walk_ptr, dut.mutant.prefetch.walk_ptr,
               dut.gold.prefetch.stage_load, dut.mutant.prefetch.stage_load,
               dut.gold.prefetch.issue_load, dut.mutant.prefetch.issue_load,
               dut.gold.prefetch.write_ptr, dut.gold.prefetch.read_ptr, dut.gold.prefetch.reserved);
    end
  end

  // Draw a coefficient set
  // Registration lands on or near a whole line, so that the weight is 0 for
  // long stretches, and half the pitches lie above 3.75.
  task automatic draw_coefficients();
    int kind = $urandom % 4;

    coef[0] = $urandom;
    if (kind == 0) begin
      coef[0] = {8'($signed($urandom % 5) - 2), 24'd0};
    end else if (kind == 1) begin
      coef[0] = {8'($signed($urandom % 5) - 2), 4'd15, 20'($urandom)};
    end

    coef[1] = ($urandom % 2) ? $urandom : 32'($signed($urandom % 65536) - 32768) <<< ($urandom % 16);
    coef[2] = ($urandom % 2) ? 32'd0 : $urandom;
    coef[3] = ($urandom % 2) ? 32'hF0000000 + ($urandom % 32'h0FFFFFFF) : $urandom;

    if (fixed_coef) begin
      void'($value$plusargs("r=%h", coef[0]));
      void'($value$plusargs("s=%h", coef[1]));
      void'($value$plusargs("b=%h", coef[2]));
      void'($value$plusargs("p=%h", coef[3]));
    end
  endtask

  // Answer the set load with four words
  // Stimulus changes at the falling edge, away from the sampling edge.
  task automatic load_set();
    wait (dut.gold_coef_req);
    repeat (1 + $urandom % 5) @(negedge clk);
    coef_gnt = 1'b1;
    @(negedge clk);
    coef_gnt = 1'b0;
    repeat (2) @(negedge clk);

    for (int i = 0; i < 4; i++) begin
      coef_valid = 1'b1;
      coef_index = 2'(i);
      coef_data  = coef[i];
      @(negedge clk);
    end

    coef_valid = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lines=%d", lines));
    void'($urandom(seed));
    fixed_coef    = $test$plusargs("r=");
    trace         = $test$plusargs("trace");
    stall_percent = 10 + seed % 50;
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("refuse=%d", refuse_from));

    fork
      begin
        repeat (lines * 40000) @(posedge clk);
        $fatal(1, "MITER FAIL: no line_done within %0d cycles", lines * 40000);
      end
    join_none

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int line = 0; line < lines; line++) begin
      // Set the store and the image while no line runs
      @(negedge clk);
      draw_coefficients();
      next_base   = 16'($urandom % 8);
      image_lines = fixed_coef ? 16'd64 : 16'(4 + $urandom % 12);

      for (int b = 0; b < 12; b++) begin
        bank_line[b]     = next_base + 16'(((b - int'(next_base)) % 12 + 12) % 12);
        bank_complete[b] = fixed_coef || ($urandom % 5) != 0;
      end

      // Prepare, load and print one line
      @(negedge clk);
      prepare = 1'b1;
      @(negedge clk);
      prepare = 1'b0;

      fork
        load_set();
      join_none

      repeat (240 + $urandom % 40) @(negedge clk);
      line_start = 1'b1;
      @(negedge clk);
      line_start = 1'b0;

      wait (dut.gold_line_done);
      repeat (1 + $urandom % 20) @(negedge clk);
      $display("seed %0d line %0d: R %h S %h B %h P %h, %0d grants, mutation acted %0d times, %0d with the walker behind",
               seed, line, coef[0], coef[1], coef[2], coef[3], grants, acts, acts_behind);
    end

    $display("seed %0d: %0d cycles, %0d grants, %0d underrun words, mutation acted %0d times, %0d with the walker behind",
             seed, cycles, grants, underruns, acts, acts_behind);
    $display("MITER PASS");
    $finish;
  end

endmodule
