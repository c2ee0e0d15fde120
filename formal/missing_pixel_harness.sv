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

  // Name the engine states
  logic idle;
  logic loading;
  logic filling;
  logic printing;

  assign idle     = 2'(engine.state) == 2'd0;
  assign loading  = 2'(engine.state) == 2'd1;
  assign filling  = 2'(engine.state) == 2'd2;
  assign printing = 2'(engine.state) == 2'd3;

  // Count the words owed to the word queue
  logic [3:0] in_flight;
  logic       slots_kept;

  assign in_flight = 4'(engine.prefetch.issue_real | engine.prefetch.issue_blank)
                   + 4'(engine.prefetch.flight_valid[0]) + 4'(engine.prefetch.flight_valid[1])
                   + 4'(engine.prefetch.flight_valid[2]) + 4'(engine.prefetch.flight_valid[3]);

  assign slots_kept = (4'(engine.prefetch.reserved) == 4'(engine.prefetch.word_count) + in_flight)
                    && (engine.prefetch.reserved <= 3'd5)
                    && !(engine.prefetch.issue_real && engine.prefetch.issue_blank)
                    && (waited == 2'd0 || engine.prefetch.issue_real || loading);

  // Match the owed words to the walked descriptors
  // Every word that the walker has placed in the stage or beyond belongs to
  // a walked descriptor that the pixel select has not yet popped, to the
  // line-A word of the descriptor under the walker, or to a pending line-B
  // word.
  logic [4:0] queued;
  logic [4:0] walked;
  logic [4:0] unwalked;
  logic [3:0] index;
  logic [5:0] owed;
  logic       pointers_kept;
  logic       words_kept;

  assign queued   = engine.prefetch.write_ptr - engine.prefetch.read_ptr;
  assign walked   = engine.prefetch.walk_ptr - engine.prefetch.read_ptr;
  assign unwalked = engine.prefetch.write_ptr - engine.prefetch.walk_ptr;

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
  assign words_kept    = (owed == 6'(engine.prefetch.reserved) + 6'(engine.prefetch.stage_valid))
                      && (!engine.prefetch.a_sent
                          || (engine.prefetch.walk_valid && engine.prefetch.need_a && engine.prefetch.need_b))
                      && (!engine.select.pending_b || (!last_phase && engine.prefetch.word_count != 3'd0));

  // Match the history to the queued descriptors
  // Each queued descriptor has its word count in the history, the newest at
  // index 0. The walker's tags, carried over the descriptors it has not yet
  // walked, give the same counts and end on the tags kept by the harness.
  logic [3:0] entry;
  logic [1:0] loads;
  logic [1:0] needs;
  logic [2:0] carry_a;
  logic [2:0] carry_b;
  logic       carry_a_valid;
  logic       carry_b_valid;
  logic [2:0] entry_offset;
  logic       entry_step;
  logic       entry_weighted;
  logic       carry_new_a;
  logic       carry_new_b;
  logic       history_kept;

  always_comb begin
    history_kept  = 1'b1;
    entry         = '0;
    loads         = '0;
    needs         = '0;
    carry_a       = engine.prefetch.tag_a;
    carry_b       = engine.prefetch.tag_b;
    carry_a_valid = engine.prefetch.tag_a_valid;
    carry_b_valid = engine.prefetch.tag_b_valid;
    entry_offset  = '0;
    entry_step    = 1'b0;
    entry_weighted = 1'b0;
    carry_new_a    = 1'b0;
    carry_new_b    = 1'b0;

    for (int i = 0; i < 16; i++) begin
      entry = 4'(engine.prefetch.read_ptr) + 4'(i);
      if (5'(i) < walked) begin
        loads = 2'(engine.prefetch.queue_load_a[entry]) + 2'(engine.prefetch.queue_load_b[entry]);
        if (loads != past_words[5'(queued - 5'd1 - 5'(i))]) begin
          history_kept = 1'b0;
        end
      end
    end

    for (int i = 0; i < 16; i++) begin
      entry = 4'(engine.prefetch.walk_ptr) + 4'(i);
      if (5'(i) < unwalked) begin
        entry_offset   = engine.prefetch.queue_offset[entry];
        entry_step     = engine.prefetch.queue_step[entry];
        entry_weighted = engine.prefetch.queue_weight[entry] != 4'd0;
        carry_new_a    = !(carry_a_valid && !entry_step && carry_a == entry_offset);
        carry_new_b    = entry_weighted && !(carry_b_valid && !entry_step && carry_b == entry_offset + 3'd1);
        needs          = 2'(carry_new_a) + 2'(carry_new_b);
        if (needs != past_words[5'(unwalked - 5'd1 - 5'(i))]) begin
          history_kept = 1'b0;
        end
        carry_a       = entry_offset;
        carry_a_valid = 1'b1;
        if (entry_weighted) begin
          carry_b       = entry_offset + 3'd1;
          carry_b_valid = 1'b1;
        end else if (entry_step) begin
          carry_b_valid = 1'b0;
        end
      end
    end

    if (carry_a_valid != kept_a_valid || (kept_a_valid && carry_a != kept_a)
        || carry_b_valid != kept_b_valid || (kept_b_valid && carry_b != kept_b)) begin
      history_kept = 1'b0;
    end

    for (int i = 0; i < 7; i++) begin
      entry = 4'(engine.prefetch.write_ptr) - 4'd1 - 4'(i);
      if (5'(i) < queued && engine.prefetch.queue_step[entry] != past_steps[i]) begin
        history_kept = 1'b0;
      end
    end
  end

  // Bound every stretch of the history
  // Each push was checked against the stretches that end on it, so every
  // stretch of the last 17 pixels keeps the word table.
  logic [5:0] stretch;
  logic       stretches_kept;

  always_comb begin
    stretches_kept = $countones(past_steps) <= 1;
    stretch        = '0;
    for (int first_index = 0; first_index < HISTORY; first_index++) begin
      stretch = '0;
      for (int n = first_index; n < HISTORY; n++) begin
        stretch = stretch + 6'(past_words[n]);
        if (stretch > most_words(n - first_index + 1)) begin
          stretches_kept = 1'b0;
        end
      end
    end
  end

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

  assign pixels_kept = (idle || pushed == accounted)
                    && (pushed <= 15'd15360)
                    && (printing || (engine.pixel_count == 14'd0 && !engine.last_sent))
                    && (!printing || engine.last_sent == (engine.pixel_count == 14'd15360))
                    && (!printing || pushed == 15'd15360
                        || (last_phase ? queued == 5'd16 : (queued == 5'd15 && !engine.position.high_half)))
                    && (!(loading || filling || printing) || first == (pushed == 15'd0));

  // Start each line from an empty engine
  logic cleared_kept;

  assign cleared_kept = (!(filling || printing) || engine.loaded)
                     && (!engine.window_ready || engine.mod_count == 5'd0)
                     && (!loading
                     || (engine.prefetch.write_ptr == 5'd0 && engine.prefetch.walk_ptr == 5'd0
                         && engine.prefetch.read_ptr == 5'd0 && !engine.prefetch.stage_valid
                         && engine.prefetch.reserved == 3'd0 && !engine.prefetch.a_sent
                         && !engine.prefetch.tag_a_valid && !engine.prefetch.tag_b_valid
                         && !engine.select.load_valid && !engine.select.pick_valid
                         && !engine.select.pending_b && engine.position.count == 14'd0
                         && !engine.position.high_half && past_words == '0 && past_steps == '0
                         && !kept_a_valid && !kept_b_valid));

  // Keep the pixel select full while printing
  // A line starts only from a primed, full engine, and each emit before the
  // last two pixels loads the next descriptor.
  logic primed_kept;

  assign primed_kept = (!(reported || engine.ready)
                        || (filling && engine.select.load_valid && engine.select.pick_valid
                            && engine.prefetch.full))
                    && (!printing || engine.last_sent || engine.select.pick_valid)
                    && (!printing || engine.pixel_count >= 14'd15359 || engine.select.load_valid);

  // Find the loads of each queued descriptor
  // Walked descriptors hold their loads. For the others, carry the walker's
  // tags over the queue as the walker will.
  logic [15:0] load_a_at;
  logic [15:0] load_b_at;
  logic [3:0]  load_entry;
  logic [2:0]  load_carry_a;
  logic [2:0]  load_carry_b;
  logic        load_carry_a_valid;
  logic        load_carry_b_valid;
  logic [2:0]  load_offset;
  logic        load_step;
  logic        load_weighted;

  always_comb begin
    load_a_at          = '0;
    load_b_at          = '0;
    load_entry         = '0;
    load_carry_a       = engine.prefetch.tag_a;
    load_carry_b       = engine.prefetch.tag_b;
    load_carry_a_valid = engine.prefetch.tag_a_valid;
    load_carry_b_valid = engine.prefetch.tag_b_valid;
    load_offset        = '0;
    load_step          = 1'b0;
    load_weighted      = 1'b0;

    for (int d = 0; d < 16; d++) begin
      load_entry = 4'(engine.prefetch.read_ptr) + 4'(d);
      if (5'(d) < walked) begin
        load_a_at[d] = engine.prefetch.queue_load_a[load_entry];
        load_b_at[d] = engine.prefetch.queue_load_b[load_entry];
      end else if (5'(d) < queued) begin
        load_offset   = engine.prefetch.queue_offset[load_entry];
        load_step     = engine.prefetch.queue_step[load_entry];
        load_weighted = engine.prefetch.queue_weight[load_entry] != 4'd0;
        load_a_at[d]  = !(load_carry_a_valid && !load_step && load_carry_a == load_offset);
        load_b_at[d]  = load_weighted && !(load_carry_b_valid && !load_step && load_carry_b == load_offset + 3'd1);
        load_carry_a       = load_offset;
        load_carry_a_valid = 1'b1;
        if (load_weighted) begin
          load_carry_b       = load_offset + 3'd1;
          load_carry_b_valid = 1'b1;
        end else if (load_step) begin
          load_carry_b_valid = 1'b0;
        end
      end
    end
  end

  // Bound the words of the next pixels
  // No more than future_words[n] words can be pushed with the next n pixels,
  // by the word table over the stretches that reach back into the history.
  logic [18:0][5:0] history_sum;
  logic [18:0][5:0] future_words;

  always_comb begin
    history_sum[0] = '0;
    for (int n = 1; n <= 18; n++) begin
      history_sum[n] = history_sum[n-1] + ((n <= HISTORY) ? 6'(past_words[n-1]) : 6'd0);
    end

    future_words[0] = '0;
    for (int n = 1; n <= 18; n++) begin
      future_words[n] = most_words(n);
      for (int stretch_length = n + 1; stretch_length <= 18; stretch_length++) begin
        if (most_words(stretch_length) < history_sum[stretch_length - n]) begin
          future_words[n] = '0;
        end else if (most_words(stretch_length) - history_sum[stretch_length - n] < future_words[n]) begin
          future_words[n] = most_words(stretch_length) - history_sum[stretch_length - n];
        end
      end
    end
  end

  // Record the loads of each pushed descriptor
  // The timing bound reads these instead of carrying the walker's tags over
  // the queue, and loads_kept ties the two together.
  logic [15:0] pushed_load_a;
  logic [15:0] pushed_load_b;
  logic        loads_kept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pushed_load_a <= '0;
      pushed_load_b <= '0;
    end else if (push && !begin_load) begin
      pushed_load_a[engine.prefetch.write_index] <= new_a;
      pushed_load_b[engine.prefetch.write_index] <= new_b;
    end
  end

  always_comb begin
    loads_kept = 1'b1;
    for (int d = 0; d < 16; d++) begin
      if (5'(d) < queued
          && (load_a_at[d] != pushed_load_a[4'(engine.prefetch.read_ptr) + 4'(d)]
              || load_b_at[d] != pushed_load_b[4'(engine.prefetch.read_ptr) + 4'(d)])) begin
        loads_kept = 1'b0;
      end
    end
  end

  // Time the words owed to the queued descriptors
  // Times count cycles from the current one. A word has arrived in the first
  // cycle in which word_count includes it, and a descriptor needs all its
  // words and its walk done in the cycle that pops it. Each word still to be
  // issued waits for its slot, for the grant before it and for the walker,
  // and is then refused three times.
  function automatic logic [7:0] edge_from(input logic [7:0] time_value, input logic phase);
    return time_value + 8'(!(time_value[0] ^ phase));
  endfunction

  function automatic logic [7:0] later(input logic [7:0] first_time, input logic [7:0] second_time);
    return (first_time > second_time) ? first_time : second_time;
  endfunction

  logic [4:0][7:0] flight_arrival;
  logic [2:0]      flight_words;

  always_comb begin
    flight_arrival = '0;
    flight_words   = '0;
    for (int stage = 3; stage >= 0; stage--) begin
      if (engine.prefetch.flight_valid[stage]) begin
        flight_arrival[flight_words] = 8'(4 - stage);
        flight_words                 = flight_words + 3'd1;
      end
    end
    if (engine.prefetch.issue_real) begin
      flight_arrival[flight_words] = 8'd8 - 8'(waited);
    end else if (engine.prefetch.issue_blank) begin
      flight_arrival[flight_words] = 8'd5;
    end
  end

  logic [7:0]      earliest_start;
  logic [7:0]      first_pop;
  logic [1:0]      fill_left;
  logic [4:0][7:0] pop_ring;
  logic [5:0]      placed;
  logic [7:0]      chain_free;
  logic [7:0]      walker_at;
  logic [7:0]      stage_free_at;
  logic [7:0]      fill_next;
  logic [7:0]      word_slot;
  logic [7:0]      word_stage;
  logic [7:0]      word_issue;
  logic [7:0]      word_arrival;
  logic [7:0]      ready_at;
  logic [7:0]      pop_at;
  logic [7:0]      future_due;
  logic [7:0]      future_issue;
  logic [5:0]      future_tail;
  logic            word_here;
  logic            walker_words;
  logic [15:0]     due_kept;
  logic            future_kept;
  logic [3:0]      chain_entry;

  // Chain values by queue position, kept for the step relation
  logic [15:0][5:0]      before_placed;
  logic [15:0][7:0]      before_chain;
  logic [15:0][7:0]      before_stage;
  logic [15:0][7:0]      before_walker;
  logic [15:0][7:0]      before_fill;
  logic [15:0][4:0][7:0] before_ring;
  logic [15:0][1:0][7:0] issue_time;
  logic [15:0][1:0][7:0] stage_time;
  logic [15:0][1:0][7:0] arrival_time;
  logic [15:0][1:0]      word_open;
  logic [15:0][1:0]      word_unstaged;
  logic [15:0][7:0]      ready_time;
  logic [15:0][7:0]      pop_time;

  always_comb begin
    // Find the earliest line start and the pops still made by the fill
    fill_left = printing ? 2'd0 : 2'd2 - 2'(engine.select.load_valid) - 2'(engine.select.pick_valid);
    if (printing || reported || engine.ready) begin
      earliest_start = '0;
    end else if (queued == 5'd16 && fill_left == 2'd0) begin
      earliest_start = 8'd1;
    end else begin
      earliest_start = 8'(engine.position.high_half) + 8'(2 * (16 + 32'(fill_left) - 32'(queued)));
    end
    first_pop = edge_from(earliest_start, last_phase);

    due_kept      = '1;
    future_kept   = 1'b1;
    pop_ring      = '0;
    placed        = '0;
    chain_free    = engine.prefetch.issue_real ? 8'd3 - 8'(waited) : 8'd0;
    walker_at     = '0;
    stage_free_at = '0;
    fill_next     = '0;
    word_slot     = '0;
    word_stage    = '0;
    word_issue    = '0;
    word_arrival  = '0;
    ready_at      = '0;
    pop_at        = '0;
    future_due    = '0;
    future_issue  = '0;
    future_tail   = '0;
    word_here     = 1'b0;
    walker_words  = 1'b0;
    chain_entry   = '0;
    before_placed = '0;
    before_chain  = '0;
    before_stage  = '0;
    before_walker = '0;
    before_fill   = '0;
    before_ring   = '0;
    issue_time    = '0;
    stage_time    = '0;
    arrival_time  = '0;
    word_open     = '0;
    word_unstaged = '0;
    ready_time    = '0;
    pop_time      = '0;

    // Take the pending line-B word in this cycle
    if (engine.select.pending_b) begin
      placed   = 6'd1;
      pop_ring = {pop_ring[3:0], 8'd0};
    end

    for (int d = 0; d < 16; d++) begin
      if (5'(d) < queued) begin
        ready_at     = '0;
        walker_words = 1'b0;
        chain_entry  = 4'(engine.prefetch.read_ptr) + 4'(d);

        before_placed[d] = placed;
        before_chain[d]  = chain_free;
        before_stage[d]  = stage_free_at;
        before_walker[d] = walker_at;
        before_fill[d]   = fill_next;
        before_ring[d]   = pop_ring;

        for (int line = 0; line < 2; line++) begin
          word_here = (line == 0) ? pushed_load_a[chain_entry] : pushed_load_b[chain_entry];
          if (word_here) begin
            // Find the word five places back
            // The entry's own line-A word enters the ring only after the
            // entry, so its line-B word looks one place nearer.
            if (placed < 6'd5) begin
              word_slot = '0;
            end else if (line == 1 && pushed_load_a[chain_entry]) begin
              word_slot = pop_ring[3] + 8'd1;
            end else begin
              word_slot = pop_ring[4] + 8'd1;
            end
            if (placed < 6'(engine.prefetch.reserved)) begin
              if (placed < 6'(engine.prefetch.word_count)) begin
                word_arrival = '0;
              end else begin
                word_arrival = flight_arrival[3'(placed - 6'(engine.prefetch.word_count))];
              end
            end else if (placed == 6'(engine.prefetch.reserved) && engine.prefetch.stage_valid) begin
              word_issue    = later(chain_free, word_slot);
              chain_free    = word_issue + 8'd4;
              word_arrival  = word_issue + 8'd9;
              stage_free_at = word_issue;
              word_open[d][line] = 1'b1;
            end else begin
              word_stage    = later(walker_at, stage_free_at);
              word_issue    = later(later(chain_free, word_slot), word_stage + 8'd1);
              chain_free    = word_issue + 8'd4;
              word_arrival  = word_issue + 8'd9;
              stage_free_at = word_issue;
              walker_at     = word_stage + 8'd1;
              walker_words  = 1'b1;
              word_open[d][line]     = 1'b1;
              word_unstaged[d][line] = 1'b1;
            end
            issue_time[d][line]   = word_issue;
            stage_time[d][line]   = word_stage;
            arrival_time[d][line] = word_arrival;
            ready_at = later(ready_at, word_arrival);
            placed   = placed + 6'd1;
          end
        end

        // Pass a descriptor without words
        if (5'(d) >= walked && !walker_words && !(5'(d) == walked && engine.prefetch.a_sent)) begin
          ready_at  = later(ready_at, walker_at + 8'd1);
          walker_at = walker_at + 8'd1;
        end

        // Pop at the fill or at the descriptor's emit
        if (d < 32'(fill_left)) begin
          pop_at    = edge_from(later(ready_at, fill_next), last_phase);
          fill_next = pop_at + 8'd2;
        end else begin
          pop_at = first_pop + 8'(2 * (d - 32'(fill_left)));
          if (ready_at > pop_at) begin
            due_kept[d] = 1'b0;
          end
        end

        ready_time[d] = ready_at;
        pop_time[d]   = pop_at;

        if (pushed_load_a[chain_entry]) begin
          pop_ring = {pop_ring[3:0], pop_at};
        end
        if (pushed_load_b[chain_entry]) begin
          pop_ring = {pop_ring[3:0], pop_at + 8'd1};
        end
      end
    end

    // Leave room for the words of the next pixels
    // The first of them waits for the walker to pass the queue, and each
    // further word for the grant before it. The walker also spends a cycle
    // on every pixel pushed ahead of a word, and each of the first five words
    // may wait for the slot of the word five places before it.
    future_issue = later(chain_free, later(walker_at, stage_free_at) + 8'd1);
    for (int n = 1; n <= 18; n++) begin
      if (32'(pushed) + n <= 15360 && 32'(queued) + n - 1 >= 32'(fill_left) && future_words[n] != 6'd0) begin
        future_due = first_pop + 8'(2 * (32'(queued) + n - 1 - 32'(fill_left)));
        if (future_issue + 8'd4 * 8'(future_words[n] - 6'd1) + 8'd9 > future_due) begin
          future_kept = 1'b0;
        end

        for (int m = 2; m <= n; m++) begin
          future_tail = (most_words(n - m + 1) < future_words[n]) ? most_words(n - m + 1) : future_words[n];
          if (walker_at + 8'(m) + 8'd4 * 8'(future_tail - 6'd1) + 8'd9 > future_due) begin
            future_kept = 1'b0;
          end
        end

        for (int m = 1; m <= 5; m++) begin
          if (future_words[n] >= 6'(m) && placed + 6'(m) >= 6'd6
              && pop_ring[5 - m] + 8'd10 + 8'd4 * 8'(future_words[n] - 6'(m)) > future_due) begin
            future_kept = 1'b0;
          end
        end
      end
    end

    if (!(filling || printing)) begin
      due_kept    = '1;
      future_kept = 1'b1;
    end
  end

  // Keep the chain values of the cycle before
  logic                  prev_valid;
  logic                  prev_popped;
  logic                  prev_word_pop;
  logic [4:0]            prev_queued;
  logic [7:0]            prev_first_pop;
  logic [1:0]            prev_fill_left;
  logic [15:0][5:0]      prev_before_placed;
  logic [15:0][7:0]      prev_before_chain;
  logic [15:0][7:0]      prev_before_stage;
  logic [15:0][7:0]      prev_before_walker;
  logic [15:0][7:0]      prev_before_fill;
  logic [15:0][4:0][7:0] prev_before_ring;
  logic [15:0][1:0][7:0] prev_issue_time;
  logic [15:0][1:0][7:0] prev_stage_time;
  logic [15:0][1:0][7:0] prev_arrival_time;
  logic [15:0][7:0]      prev_ready_time;
  logic [15:0][7:0]      prev_pop_time;
  logic [5:0]            prev_end_placed;
  logic [7:0]            prev_end_chain;
  logic [7:0]            prev_end_stage;
  logic [7:0]            prev_end_walker;
  logic [7:0]            prev_end_fill;
  logic [4:0][7:0]       prev_end_ring;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_valid <= 1'b0;
    end else begin
      prev_valid <= (filling || printing) && !begin_load;
    end
  end

  always_ff @(posedge clk) begin
    prev_popped        <= engine.select.head_pop;
    prev_word_pop      <= engine.select.word_pop;
    prev_queued        <= queued;
    prev_first_pop     <= first_pop;
    prev_fill_left     <= fill_left;
    prev_before_placed <= before_placed;
    prev_before_chain  <= before_chain;
    prev_before_stage  <= before_stage;
    prev_before_walker <= before_walker;
    prev_before_fill   <= before_fill;
    prev_before_ring   <= before_ring;
    prev_issue_time    <= issue_time;
    prev_stage_time    <= stage_time;
    prev_arrival_time  <= arrival_time;
    prev_ready_time    <= ready_time;
    prev_pop_time      <= pop_time;
    prev_end_placed    <= placed;
    prev_end_chain     <= chain_free;
    prev_end_stage     <= stage_free_at;
    prev_end_walker    <= walker_at;
    prev_end_fill      <= fill_next;
    prev_end_ring      <= pop_ring;
  end

  // Check that no chain value moved later than its pops
  // slip is the number of cycles by which the pops moved back in this step.
  // Every time may shrink by one cycle less the slip, and the times of the
  // schedule pops move by exactly that.
  function automatic logic no_later(input logic [7:0] now_value, input logic [7:0] prev_value,
                                    input logic [7:0] slip);
    return now_value <= later(prev_value + slip, 8'd1) - 8'd1;
  endfunction

  logic [7:0]  slip;
  logic [3:0]  step_entry;
  logic [3:0]  step_prev;
  logic        step_tracked;
  logic        step_newest;
  logic        word_in;
  logic [15:0] steps_kept;
  logic [15:0] bounds_kept;

  assign slip = first_pop + 8'd1 + 8'(2 * prev_fill_left) - prev_first_pop
              - 8'(2 * prev_popped) - 8'(2 * fill_left);

  always_comb begin
    steps_kept   = '1;
    bounds_kept  = '1;
    step_entry   = '0;
    step_prev    = '0;
    step_tracked = 1'b0;
    step_newest  = 1'b0;
    word_in      = 1'b0;

    for (int d = 0; d < 16; d++) begin
      step_entry   = 4'(engine.prefetch.read_ptr) + 4'(d);
      step_prev    = 4'(d) + 4'(prev_popped);
      step_tracked = prev_valid && (filling || printing) && 5'(d) < queued
                     && 5'(d) + 5'(prev_popped) < prev_queued;
      step_newest  = prev_valid && (filling || printing) && 5'(d) < queued
                     && 5'(d) + 5'(prev_popped) == prev_queued;

      // Start the chain at the issue register and the walker
      // Before the first word still to be issued, the chain holds the issue
      // register's own time, and before the walker it holds no walker time.
      if (5'(d) < queued && before_placed[d] <= 6'(engine.prefetch.reserved)
          && (before_chain[d] != (engine.prefetch.issue_real ? 8'd3 - 8'(waited) : 8'd0)
              || before_stage[d] != 8'd0)) begin
        bounds_kept[d] = 1'b0;
      end
      if (5'(d) < queued && 5'(d) <= walked && before_walker[d] != 8'd0) begin
        bounds_kept[d] = 1'b0;
      end

      if (step_tracked) begin
        // Compare the chain ahead of the entry
        if (before_placed[d] + 6'(prev_word_pop) != prev_before_placed[step_prev]) begin
          bounds_kept[d] = 1'b0;
        end
        for (int i = 0; i < 5; i++) begin
          if (before_placed[d] > 6'(i)
              && !no_later(before_ring[d][i], prev_before_ring[step_prev][i], slip)) begin
            bounds_kept[d] = 1'b0;
          end
        end
        if (before_placed[d] >= 6'(engine.prefetch.reserved) + 6'(engine.prefetch.stage_valid)
            && !(no_later(before_chain[d], prev_before_chain[step_prev], slip)
                 && no_later(before_stage[d], prev_before_stage[step_prev], slip))) begin
          bounds_kept[d] = 1'b0;
        end
        if (!no_later(before_walker[d], prev_before_walker[step_prev], slip)
            || !no_later(before_fill[d], prev_before_fill[step_prev], slip)) begin
          bounds_kept[d] = 1'b0;
        end

        // Compare the entry's own words
        for (int line = 0; line < 2; line++) begin
          word_in = (line == 0) ? pushed_load_a[step_entry] : pushed_load_b[step_entry];
          if (word_in
              && (!no_later(arrival_time[d][line], prev_arrival_time[step_prev][line], slip)
                  || (word_open[d][line]
                      && !no_later(issue_time[d][line], prev_issue_time[step_prev][line], slip))
                  || (word_unstaged[d][line]
                      && !no_later(stage_time[d][line], prev_stage_time[step_prev][line], slip)))) begin
            steps_kept[d] = 1'b0;
          end
        end

        // Compare the entry's ready and pop times
        if (!no_later(ready_time[d], prev_ready_time[step_prev], slip)) begin
          steps_kept[d] = 1'b0;
        end
        if (d >= 32'(fill_left) ? pop_time[d] + 8'd1 != prev_pop_time[step_prev] + slip
                                : !no_later(pop_time[d], prev_pop_time[step_prev], slip)) begin
          steps_kept[d] = 1'b0;
        end
      end else if (step_newest) begin
        // Compare the chain ahead of the newest entry with the end of the old chain
        if (before_placed[d] + 6'(prev_word_pop) != prev_end_placed) begin
          bounds_kept[d] = 1'b0;
        end
        for (int i = 0; i < 5; i++) begin
          if (before_placed[d] > 6'(i)
              && !no_later(before_ring[d][i], prev_end_ring[i], slip)) begin
            bounds_kept[d] = 1'b0;
          end
        end
        if (before_placed[d] >= 6'(engine.prefetch.reserved) + 6'(engine.prefetch.stage_valid)
            && !(no_later(before_chain[d], prev_end_chain, slip)
                 && no_later(before_stage[d], prev_end_stage, slip))) begin
          bounds_kept[d] = 1'b0;
        end
        if (!no_later(before_walker[d], prev_end_walker, slip)
            || !no_later(before_fill[d], prev_end_fill, slip)) begin
          bounds_kept[d] = 1'b0;
        end
      end
    end
  end

  // Never send a missing pixel
  // Each invariant is a separate assertion, so that the induction can take
  // them one at a time.
  always_comb begin
    if (rst_n) begin
      assert (!(engine.emit && !engine.select.pick_valid));
`ifndef DIP_CASE
      assert (slots_kept);
      assert (pointers_kept);
      assert (words_kept);
      assert (history_kept);
      assert (loads_kept);
      assert (stretches_kept);
      assert (pixels_kept);
      assert (cleared_kept);
      assert (primed_kept);
      assert (bounds_kept[0]);
      assert (steps_kept[0]);
      assert (due_kept[0]);
      assert (bounds_kept[1]);
      assert (steps_kept[1]);
      assert (due_kept[1]);
      assert (bounds_kept[2]);
      assert (steps_kept[2]);
      assert (due_kept[2]);
      assert (bounds_kept[3]);
      assert (steps_kept[3]);
      assert (due_kept[3]);
      assert (bounds_kept[4]);
      assert (steps_kept[4]);
      assert (due_kept[4]);
      assert (bounds_kept[5]);
      assert (steps_kept[5]);
      assert (due_kept[5]);
      assert (bounds_kept[6]);
      assert (steps_kept[6]);
      assert (due_kept[6]);
      assert (bounds_kept[7]);
      assert (steps_kept[7]);
      assert (due_kept[7]);
      assert (bounds_kept[8]);
      assert (steps_kept[8]);
      assert (due_kept[8]);
      assert (bounds_kept[9]);
      assert (steps_kept[9]);
      assert (due_kept[9]);
      assert (bounds_kept[10]);
      assert (steps_kept[10]);
      assert (due_kept[10]);
      assert (bounds_kept[11]);
      assert (steps_kept[11]);
      assert (due_kept[11]);
      assert (bounds_kept[12]);
      assert (steps_kept[12]);
      assert (due_kept[12]);
      assert (bounds_kept[13]);
      assert (steps_kept[13]);
      assert (due_kept[13]);
      assert (bounds_kept[14]);
      assert (steps_kept[14]);
      assert (due_kept[14]);
      assert (bounds_kept[15]);
      assert (steps_kept[15]);
      assert (due_kept[15]);
      assert (future_kept);
`endif
    end
  end

endmodule
