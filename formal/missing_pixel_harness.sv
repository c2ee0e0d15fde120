// Missing pixel proof harness

module missing_pixel_harness (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              prepare,
  input  logic [15:0]       next_base,
  input  logic [2:0]        next_facet,
  input  logic [15:0]       image_lines,
  input  logic              line_start,
  input  logic [11:0]       bank_complete,
  input  logic [11:0][15:0] bank_line,
  input  logic              refuse,
  input  logic [63:0]       fresh_data,
  input  logic              coef_gnt,
  input  logic              coef_valid,
  input  logic [1:0]        coef_index,
  input  logic [31:0]       coef_data,
  input  logic              div_phase,
  input  logic              flag_clear
);

  localparam int RANGE = 2;

  logic        ready;
  logic        busy;
  logic        line_done;
  logic        req;
  logic [3:0]  req_bank;
  logic [8:0]  req_addr;
  logic        gnt;
  logic        rsp_valid;
  logic [63:0] rsp_data;
  logic        coef_req;
  logic [4:0]  coef_set;
  logic        lv;
  logic [3:0]  symbol;
  logic        underrun_flag;
  logic        range_flag;

  // Engine 3 with 12 banks
  beam_engine #(
    .LINE_BANKS (12),
    .BEAM       (3)
  ) engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .prepare       (prepare),
    .next_base     (next_base),
    .next_facet    (next_facet),
    .image_lines   (image_lines),
    .ready         (ready),
    .line_start    (line_start),
    .busy          (busy),
    .line_done     (line_done),
    .bank_complete (bank_complete),
    .bank_line     (bank_line),
    .req           (req),
    .req_bank      (req_bank),
    .req_addr      (req_addr),
    .gnt           (gnt),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .coef_req      (coef_req),
    .coef_set      (coef_set),
    .coef_gnt      (coef_gnt),
    .coef_valid    (coef_valid),
    .coef_index    (coef_index),
    .coef_data     (coef_data),
    .div_phase     (div_phase),
    .lv            (lv),
    .symbol        (symbol),
    .underrun_flag (underrun_flag),
    .range_flag    (range_flag),
    .flag_clear    (flag_clear)
  );

  // Grant unless another engine holds the bank
  assign gnt = req & !refuse;

  // Return each word four cycles after its grant
  logic [3:0] flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight <= '0;
    end else begin
      flight <= {flight[2:0], gnt};
    end
  end

  assign rsp_valid = flight[3];
  assign rsp_data  = fresh_data;

  // Start from reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Toggle div_phase every cycle
  logic last_phase;

  always_ff @(posedge clk) begin
    last_phase <= div_phase;
  end

  always_comb begin
    if (started) begin
      assume (div_phase != last_phase);
    end
  end

  // Limit a bank conflict to three refusals
  logic [1:0] waited;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waited <= '0;
    end else begin
      waited <= (req && !gnt) ? waited + 2'd1 : 2'd0;
    end
  end

  always_comb begin
    if (rst_n && req && waited == 2'd3) begin
      assume (gnt);
    end
  end

  // Start a line only on an engine that has reported ready
  // The engine must be ready within the 240 cycles that follow a prepare.
  // This rule takes that as met, and the 240 cycles themselves are left out,
  // so a line may start as soon as the engine is ready.
  logic reported;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reported <= 1'b0;
    end else if (prepare || line_start) begin
      reported <= 1'b0;
    end else if (ready) begin
      reported <= 1'b1;
    end
  end

  always_comb begin
    if (rst_n && line_start) begin
      assume (reported || ready);
    end
  end

  // Free the position and store inputs of the walker
  // The sby script makes cut points of the position generator's descriptor
  // outputs and of the walker's in_image and present, so each takes any
  // value in any cycle. The rules below bound the descriptors instead.
  logic       push;
  logic [2:0] line_offset;
  logic       word_step;
  logic [3:0] weight;
  logic       begin_load;

  assign push        = engine.position.push;
  assign line_offset = engine.position.line_offset;
  assign word_step   = engine.position.word_step;
  assign weight      = engine.position.weight;
  assign begin_load  = prepare & !busy & !line_start;

  // Keep the line offset inside the window
  // At exactly +RANGE the weight is 0, because a larger y is clamped.
  always_comb begin
    if (rst_n && push) begin
      assume (line_offset <= 3'(2 * RANGE));
      assume (line_offset != 3'(2 * RANGE) || weight == 4'd0);
    end
  end

  // Count the words that each pixel needs
  // A pixel needs a word of line A unless the word kept for line A is the
  // same line and source word, and a word of line B when its weight is not 0
  // unless the word kept for line B is the same. A word step makes every
  // kept word stale.
  logic       first;
  logic [2:0] kept_a;
  logic [2:0] kept_b;
  logic       kept_a_valid;
  logic       kept_b_valid;
  logic       new_a;
  logic       new_b;
  logic [1:0] words;

  assign new_a = !(kept_a_valid && !word_step && kept_a == line_offset);
  assign new_b = weight != 4'd0 && !(kept_b_valid && !word_step && kept_b == line_offset + 3'd1);
  assign words = {1'b0, new_a} + {1'b0, new_b};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first        <= 1'b1;
      kept_a       <= '0;
      kept_b       <= '0;
      kept_a_valid <= 1'b0;
      kept_b_valid <= 1'b0;
    end else if (begin_load) begin
      first        <= 1'b1;
      kept_a_valid <= 1'b0;
      kept_b_valid <= 1'b0;
    end else if (push) begin
      first        <= 1'b0;
      kept_a       <= line_offset;
      kept_a_valid <= 1'b1;

      if (weight != 4'd0) begin
        kept_b       <= line_offset + 3'd1;
        kept_b_valid <= 1'b1;
      end else if (word_step) begin
        kept_b_valid <= 1'b0;
      end
    end
  end

  // Keep the last 17 pixels of the line
  localparam int HISTORY = 17;

  logic [HISTORY-1:0][1:0] past_words;
  logic [6:0]              past_steps;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      past_words <= '0;
      past_steps <= '0;
    end else if (begin_load) begin
      past_words <= '0;
      past_steps <= '0;
    end else if (push) begin
      past_words <= {past_words[HISTORY-2:0], words};
      past_steps <= {past_steps[5:0], word_step};
    end
  end

  // Start each line on source word 0
  always_comb begin
    if (rst_n && push && first) begin
      assume (!word_step);
    end
  end

  // Step the source word at most once in 8 pixels
  always_comb begin
    if (rst_n && push && word_step) begin
      assume (past_steps == 7'd0);
    end
  end

  // Bound the words of N consecutive pixels
  function automatic logic [5:0] most_words(input int pixels);
    if (pixels == 1) begin
      return 6'd2;
    end else if (pixels == 2) begin
      return 6'd4;
    end else if (pixels <= 8) begin
      return 6'd5;
    end else if (pixels <= 10) begin
      return 6'd6;
    end else begin
      return 6'd7;
    end
  endfunction

  logic [HISTORY:0][5:0] window_words;

  always_comb begin
    window_words[0] = 6'(words);
    for (int n = 1; n <= HISTORY; n++) begin
      window_words[n] = window_words[n-1] + 6'(past_words[n-1]);
    end
  end

  always_comb begin
    if (rst_n && push) begin
      for (int n = 0; n <= HISTORY; n++) begin
        assume (window_words[n] <= most_words(n + 1));
      end
    end
  end

`ifdef DIP_CASE
  // Print a dip at pixels 6 and 7 with a word step on pixel 7
  // Pixels 6 to 8 need five words, and pixel 0 needs one word nine pixels
  // before the last of them, which the rules allow.
  logic [4:0] pixel_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_index <= '0;
    end else if (begin_load) begin
      pixel_index <= '0;
    end else if (push && pixel_index != 5'd31) begin
      pixel_index <= pixel_index + 5'd1;
    end
  end

  always_comb begin
    if (rst_n && push) begin
      if (pixel_index == 5'd6 || pixel_index == 5'd7) begin
        assume (line_offset == 3'(RANGE - 1) && weight == 4'd15);
      end else begin
        assume (line_offset == 3'(RANGE) && weight == 4'd0);
      end
      assume (word_step == (pixel_index == 5'd7));
    end
  end

`endif
  // Count the words owed to the word queue
  logic [2:0] in_flight;
  logic       slots_kept;

  assign in_flight = 3'(engine.prefetch.issue_real | engine.prefetch.issue_blank)
                   + 3'(engine.prefetch.flight_valid[0]) + 3'(engine.prefetch.flight_valid[1])
                   + 3'(engine.prefetch.flight_valid[2]) + 3'(engine.prefetch.flight_valid[3]);

  assign slots_kept = (engine.prefetch.reserved == engine.prefetch.word_count + in_flight)
                    && (engine.prefetch.reserved <= 3'd5);

  // Match the owed words to the walked descriptors
  // Every word that the walker has placed in the stage or beyond belongs to
  // a walked descriptor that the pixel select has not yet popped, to the
  // line-A word of the descriptor under the walker, or to a pending line-B
  // word.
  logic [4:0] queued;
  logic [4:0] walked;
  logic [3:0] index;
  logic [5:0] owed;
  logic       pointers_kept;
  logic       words_kept;

  assign queued = engine.prefetch.write_ptr - engine.prefetch.read_ptr;
  assign walked = engine.prefetch.walk_ptr - engine.prefetch.read_ptr;

  always_comb begin
    owed  = 6'(engine.prefetch.a_sent) + 6'(engine.select.pending_b);
    index = '0;
    for (int i = 0; i < 16; i++) begin
      index = 4'(engine.prefetch.read_ptr) + 4'(i);
      if (5'(i) < walked) begin
        owed = owed + 6'(engine.prefetch.queue_load_a[index]) + 6'(engine.prefetch.queue_load_b[index]);
      end
    end
  end

  assign pointers_kept = (walked <= queued) && (queued <= 5'd16);
  assign words_kept    = owed == 6'(engine.prefetch.reserved) + 6'(engine.prefetch.stage_valid);

  // Match the pushed pixels to the emitted ones
  // Outside idle, every descriptor pushed in this line is in the queue, in
  // the load or pick stage, or already emitted. The position count steps in
  // the cycle after each push.
  logic [14:0] pushed;
  logic [14:0] accounted;
  logic        pixels_kept;

  assign pushed    = 15'(engine.position.count) + 15'(engine.position.high_half);
  assign accounted = 15'(engine.pixel_count) + 15'(queued)
                   + 15'(engine.select.load_valid) + 15'(engine.select.pick_valid);

  assign pixels_kept = (2'(engine.state) == 2'd0 || pushed == accounted)
                    && (engine.position.count <= 14'd15360)
                    && (!engine.busy || engine.last_sent == (engine.pixel_count == 14'd15360));

  // Never send a missing pixel
  // The proof asserts the invariants above together with it, so that they
  // strengthen the property that abc pdr must make inductive.
  always_comb begin
    if (rst_n) begin
`ifdef DIP_CASE
      assert (!(engine.emit && !engine.select.pick_valid));
`else
      assert (!(engine.emit && !engine.select.pick_valid) && slots_kept && pointers_kept && words_kept && pixels_kept);
`endif
    end
  end

endmodule
