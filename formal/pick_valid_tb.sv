// Missing pixel testbench

module pick_valid_tb;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              prepare = 1'b0;
  logic [15:0]       next_base = 16'd8;
  logic [2:0]        next_facet = '0;
  logic [15:0]       image_lines = 16'd64;
  logic              ready;
  logic              line_start = 1'b0;
  logic              busy;
  logic              line_done;
  logic [11:0]       bank_complete = '1;
  logic [11:0][15:0] bank_line = '0;
  logic              req;
  logic [3:0]        req_bank;
  logic [8:0]        req_addr;
  logic              gnt;
  logic              rsp_valid;
  logic [63:0]       rsp_data;
  logic              coef_req;
  logic [4:0]        coef_set;
  logic              coef_gnt = 1'b0;
  logic              coef_valid = 1'b0;
  logic [1:0]        coef_index = '0;
  logic [31:0]       coef_data = '0;
  logic              div_phase = 1'b0;
  logic              lv;
  logic [3:0]        symbol;
  logic              underrun_flag;
  logic              range_flag;
  logic              flag_clear = 1'b0;

  int unsigned seed = 1;
  int          stall_percent = 0;
  int          wait_cycles = 0;
  int          start_delay = 0;
  logic [31:0] coef [4];
  logic        expect_missing;
  logic        drawn = 1'b0;
  logic        refused;
  logic [1:0]  waited;
  logic [2:0]  pipe_valid;
  longint      cycles = 0;
  longint      prepare_cycle = 0;
  longint      start_cycle = 0;
  longint      trace_from = -1;
  longint      requests = 0;
  longint      refusals = 0;
  int          emitted = 0;
  int          missing = 0;
  int          sent = 0;
  int          first_missing = -1;
  longint      first_missing_cycle = -1;
  logic [3:0]  first_symbol;
  logic        flag_before;
  logic        flag_after;
  logic        fetch_underrun_seen = 1'b0;
  logic        check_next = 1'b0;

  beam_engine #(
    .LINE_BANKS (12),
    .BEAM       (3)
  ) dut (.*);

  always #5 clk = !clk;

  // Check the inputs against the rules of the engine miter
  walk_done_assume rules (
    .clk           (clk),
    .rst_n         (rst_n),
    .prepare       (prepare),
    .begin_load    (prepare & !busy & !line_start),
    .line_start    (line_start),
    .line_done     (line_done),
    .image_lines   (image_lines),
    .bank_complete (bank_complete),
    .bank_line     (bank_line),
    .div_phase     (div_phase),
    .gold_req      (req),
    .gold_gnt      (gnt),
    .mutant_req    (req),
    .mutant_gnt    (gnt)
  );

  // Grant unless the bank is refused
  // A request is refused for +wait cycles, or at random by +stall, and never
  // a fourth time in a row, which is the longest delay of a bank conflict.
  always @(negedge clk) begin
    drawn = ($urandom % 100) < stall_percent;
  end

  assign refused = ((waited < 2'(wait_cycles)) | drawn) & (waited != 2'd3);
  assign gnt = req & !refused;

  // Return every word 4 cycles after its grant
  // Every stored pixel is 3, so a pixel from the store goes out as symbol 12
  // to 15 and a missing pixel as 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      rsp_valid  <= 1'b0;
      waited     <= '0;
    end else begin
      pipe_valid <= {pipe_valid[1:0], gnt};
      rsp_valid  <= pipe_valid[2];
      waited     <= (req && !gnt) ? waited + 2'd1 : 2'd0;
    end
  end

  assign rsp_data = '1;

  // Trace the fetch for 30 cycles from cycle +trace
  always @(posedge clk) begin
    if (trace_from >= 0 && cycles >= trace_from && cycles < trace_from + 30) begin
      $display("cycle %0d: emit %0b pick %0b load %0b head_pop %0b word_pop %0b stage_load %0b issue_load %0b req %0b gnt %0b arrive %0b words %0d reserved %0d walker %0d read %0d written %0d",
               cycles, dut.emit, dut.select.pick_valid, dut.select.load_valid, dut.head_pop, dut.word_pop,
               dut.prefetch.stage_load, dut.prefetch.issue_load, req, gnt, dut.prefetch.flight_valid[3],
               dut.prefetch.word_count, dut.prefetch.reserved, dut.prefetch.walk_ptr, dut.prefetch.read_ptr,
               dut.prefetch.write_ptr);
    end
  end

  // Watch the emits and the missing-pixel arm
  always @(posedge clk) begin
    div_phase <= !div_phase;
    cycles    <= cycles + 1;

    if (req) begin
      requests <= requests + 1;
      if (!gnt) begin
        refusals <= refusals + 1;
      end
    end

    if (dut.fetch_underrun) begin
      fetch_underrun_seen <= 1'b1;
    end

    check_next <= 1'b0;
    if (check_next) begin
      first_symbol = symbol;
      flag_after   = underrun_flag;
      $display("cycle %0d: pixel %0d sent as symbol %0d, underrun flag %0b", cycles, first_missing, symbol,
               underrun_flag);
    end

    if (dut.emit) begin
      emitted <= emitted + 1;

      if (dut.select.pick_valid) begin
        sent <= sent + 1;
      end else begin
        missing <= missing + 1;

        if (first_missing < 0) begin
          first_missing       = emitted;
          first_missing_cycle = cycles;
          flag_before         = underrun_flag;
          check_next         <= 1'b1;
          $display("cycle %0d: pixel %0d missing at emit, pick_valid 0, load_valid %0b, head_ready %0b, words %0d, reserved %0d",
                   cycles, emitted, dut.select.load_valid, dut.head_ready, dut.prefetch.word_count,
                   dut.prefetch.reserved);
        end
      end
    end
  end

  // Answer the set load with four words
  task automatic load_set();
    wait (coef_req);
    @(negedge clk);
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
    void'($urandom(seed));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("wait=%d", wait_cycles));
    void'($value$plusargs("delay=%d", start_delay));
    void'($value$plusargs("trace=%d", trace_from));
    expect_missing = $test$plusargs("expect_missing");

    coef = '{32'h0, 32'h0, 32'h0, 32'h40000000};
    void'($value$plusargs("r=%h", coef[0]));
    void'($value$plusargs("s=%h", coef[1]));
    void'($value$plusargs("b=%h", coef[2]));
    void'($value$plusargs("p=%h", coef[3]));

    fork
      begin
        repeat (40000) @(posedge clk);
        $fatal(1, "CASE FAIL: no line_done within 40000 cycles");
      end
    join_none

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Fill the store with complete lines around the base
    for (int b = 0; b < 12; b++) begin
      bank_line[b] = next_base + 16'(((b - int'(next_base)) % 12 + 12) % 12);
    end

    // Prepare the line
    @(negedge clk);
    prepare = 1'b1;
    prepare_cycle = cycles;
    @(negedge clk);
    prepare = 1'b0;

    fork
      load_set();
    join_none

    // Start the line at the earliest cycle that the rules allow
    // That is 240 cycles after the prepare with the engine reporting ready.
    while (cycles < prepare_cycle + 240 || !ready) begin
      @(negedge clk);
    end
    repeat (start_delay) @(negedge clk);
    line_start = 1'b1;
    start_cycle = cycles;
    @(negedge clk);
    line_start = 1'b0;

    wait (line_done);
    repeat (2) @(negedge clk);

    $display("R %h S %h B %h P %h: line start %0d cycles after prepare, %0d requests, %0d refusals",
             coef[0], coef[1], coef[2], coef[3], start_cycle - prepare_cycle, requests, refusals);
    $display("line: %0d pixels emitted, %0d sent from the store, %0d missing, fetch underrun %0b, range flag %0b",
             emitted, sent, missing, fetch_underrun_seen, range_flag);

    // Judge the case
    // Every window line is complete, so only a missing pixel can set the flag.
    if (expect_missing) begin
      if (missing == 0) begin
        $display("CASE FAIL: no pixel was missing at its emit");
      end else if (first_symbol != 4'd0) begin
        $display("CASE FAIL: missing pixel %0d sent as symbol %0d, not 0", first_missing, first_symbol);
      end else if (flag_before || !flag_after || fetch_underrun_seen) begin
        $display("CASE FAIL: underrun flag %0b before and %0b after the missing pixel, fetch underrun %0b",
                 flag_before, flag_after, fetch_underrun_seen);
      end else begin
        $display("CASE PASS: pixel %0d missing in cycle %0d, sent as symbol 0 with the underrun flag",
                 first_missing, first_missing_cycle);
      end
    end else if (missing != 0 || underrun_flag || fetch_underrun_seen) begin
      $display("CASE FAIL: %0d pixels missing with every window line complete, first %0d in cycle %0d, underrun flag %0b",
               missing, first_missing, first_missing_cycle, underrun_flag);
    end else begin
      $display("CASE PASS: every pixel sent from the store, underrun flag clear");
    end

    $finish;
  end

endmodule
