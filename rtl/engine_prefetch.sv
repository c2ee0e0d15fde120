// Line word prefetch

module engine_prefetch #(
  parameter int LINE_BANKS = 12,
  parameter int BEAM       = 0,
  parameter int RANGE      = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clear,
  input  logic [15:0]                 base_line,
  input  logic [3:0]                  window_bank,
  input  logic [15:0]                 image_lines,
  input  logic [LINE_BANKS-1:0]       bank_complete,
  input  logic [LINE_BANKS-1:0][15:0] bank_line,
  input  logic                        push,
  input  logic [2:0]                  line_offset,
  input  logic                        word_step,
  input  logic [3:0]                  weight,
  input  logic [4:0]                  pixel,
  input  logic [1:0]                  phase,
  output logic                        full,
  output logic                        req,
  output logic [3:0]                  req_bank,
  output logic [8:0]                  req_addr,
  input  logic                        gnt,
  input  logic                        rsp_valid,
  input  logic [63:0]                 rsp_data,
  output logic                        head_ready,
  output logic [4:0]                  head_pixel,
  output logic [3:0]                  head_weight,
  output logic [1:0]                  head_phase,
  output logic                        head_load_a,
  output logic                        head_load_b,
  input  logic                        head_pop,
  output logic [63:0]                 word_data,
  output logic                        word_blank,
  input  logic                        word_pop,
  output logic                        underrun
);

  // Size the queues
  // Sixteen descriptors put each request about 32 cycles ahead of its pixel,
  // enough for four words that each wait behind the three other engines. A
  // slot is refilled 7 to 10 cycles after its word is taken, and six pixels
  // in a row can need five words (a dip below a whole line with a word step
  // inside it), so five slots are needed.
  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_BITS  = $clog2(QUEUE_DEPTH);
  localparam int WORD_DEPTH  = 5;
  localparam int LINE_WORDS  = 480;

  logic [QUEUE_DEPTH-1:0][2:0] queue_offset;
  logic [QUEUE_DEPTH-1:0]      queue_step;
  logic [QUEUE_DEPTH-1:0][3:0] queue_weight;
  logic [QUEUE_DEPTH-1:0][4:0] queue_pixel;
  logic [QUEUE_DEPTH-1:0][1:0] queue_phase;
  logic [QUEUE_DEPTH-1:0]      queue_load_a;
  logic [QUEUE_DEPTH-1:0]      queue_load_b;
  logic [QUEUE_BITS:0]         write_ptr;
  logic [QUEUE_BITS:0]         walk_ptr;
  logic [QUEUE_BITS:0]         read_ptr;
  logic [QUEUE_BITS-1:0]       write_index;
  logic [QUEUE_BITS-1:0]       walk_index;
  logic [QUEUE_BITS-1:0]       read_index;

  logic        walk_valid;
  logic [2:0]  walk_offset;
  logic        walk_step;
  logic        walk_weighted;
  logic [10:0] word_index;
  logic [10:0] walk_word;
  logic [2:0]  tag_a;
  logic [2:0]  tag_b;
  logic        tag_a_valid;
  logic        tag_b_valid;
  logic        a_sent;
  logic        need_a;
  logic        need_b;
  logic        item_a;
  logic        item_b;
  logic        walk_done;

  logic        stage_valid;
  logic [2:0]  stage_line;
  logic [8:0]  stage_word;
  logic        stage_past_end;
  logic        stage_free;
  logic        stage_load;

  logic [17:0] line_number;
  logic        in_image;
  logic [4:0]  bank_sum;
  logic [3:0]  bank;
  logic        present;

  logic        issue_real;
  logic        issue_blank;
  logic        issue_leave;
  logic        issue_free;
  logic        issue_load;
  logic [2:0]  reserved;
  logic [3:0]  flight_valid;
  logic [3:0]  flight_blank;

  logic [WORD_DEPTH-1:0][63:0] word_mem;
  logic [WORD_DEPTH-1:0]       word_blank_mem;
  logic [2:0]                  word_write;
  logic [2:0]                  word_read;
  logic [2:0]                  word_count;

  // Queue descriptors from the position generator
  assign write_index = write_ptr[QUEUE_BITS-1:0];
  assign walk_index  = walk_ptr[QUEUE_BITS-1:0];
  assign read_index  = read_ptr[QUEUE_BITS-1:0];
  assign full        = (write_ptr[QUEUE_BITS] != read_ptr[QUEUE_BITS]) & (write_index == read_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_offset <= '0;
      queue_step   <= '0;
      queue_weight <= '0;
      queue_pixel  <= '0;
      queue_phase  <= '0;
      write_ptr    <= '0;
    end else if (clear) begin
      write_ptr <= '0;
    end else if (push) begin
      queue_offset[write_index] <= line_offset;
      queue_step[write_index]   <= word_step;
      queue_weight[write_index] <= weight;
      queue_pixel[write_index]  <= pixel;
      queue_phase[write_index]  <= phase;
      write_ptr                 <= write_ptr + 1'b1;
    end
  end

  // Decide which words each pixel needs
  // The tags follow the words that the pixel select will hold when it reaches
  // this descriptor, so the walker can mark its loads long before that.
  assign walk_valid    = walk_ptr != write_ptr;
  assign walk_offset   = queue_offset[walk_index];
  assign walk_step     = queue_step[walk_index];
  assign walk_weighted = queue_weight[walk_index] != 4'd0;
  assign walk_word     = word_index + {10'd0, walk_step};

  assign need_a    = !(tag_a_valid & !walk_step & (tag_a == walk_offset));
  assign need_b    = walk_weighted & !(tag_b_valid & !walk_step & (tag_b == walk_offset + 3'd1));
  assign item_a    = need_a & !a_sent;
  assign item_b    = need_b & !item_a;
  assign walk_done = walk_valid & (!(item_a | item_b) | (stage_free & (item_b | !need_b)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_ptr     <= '0;
      word_index   <= '0;
      tag_a        <= '0;
      tag_b        <= '0;
      tag_a_valid  <= 1'b0;
      tag_b_valid  <= 1'b0;
      a_sent       <= 1'b0;
      queue_load_a <= '0;
      queue_load_b <= '0;
    end else if (clear) begin
      walk_ptr    <= '0;
      word_index  <= '0;
      tag_a_valid <= 1'b0;
      tag_b_valid <= 1'b0;
      a_sent      <= 1'b0;
    end else if (walk_done) begin
      walk_ptr                 <= walk_ptr + 1'b1;
      word_index               <= walk_word;
      tag_a                    <= walk_offset;
      tag_a_valid              <= 1'b1;
      a_sent                   <= 1'b0;
      queue_load_a[walk_index] <= need_a;
      queue_load_b[walk_index] <= need_b;

      if (walk_weighted) begin
        tag_b       <= walk_offset + 3'd1;
        tag_b_valid <= 1'b1;
      end else if (walk_step) begin
        tag_b_valid <= 1'b0;
      end
    end else if (walk_valid && item_a && stage_free) begin
      a_sent <= 1'b1;
    end
  end

  // Pass one word request per cycle
  assign stage_free = !stage_valid | issue_load;
  assign stage_load = walk_valid & (item_a | item_b) & stage_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid    <= 1'b0;
      stage_line     <= '0;
      stage_word     <= '0;
      stage_past_end <= 1'b0;
    end else if (clear) begin
      stage_valid <= 1'b0;
    end else begin
      if (stage_load) begin
        stage_valid <= 1'b1;
      end else if (issue_load) begin
        stage_valid <= 1'b0;
      end

      if (stage_load) begin
        stage_line     <= item_a ? walk_offset : walk_offset + 3'd1;
        stage_word     <= walk_word[8:0];
        stage_past_end <= walk_word >= 11'(LINE_WORDS);
      end
    end
  end

  // Find the line and its bank
  assign line_number = {2'b00, base_line} + 18'(BEAM - RANGE) + {15'd0, stage_line};
  assign in_image    = (line_number[17:16] == 2'b00) & (line_number[15:0] < image_lines);
  assign bank_sum    = {1'b0, window_bank} + {2'b00, stage_line};
  assign bank        = (bank_sum >= 5'(LINE_BANKS)) ? 4'(bank_sum - 5'(LINE_BANKS)) : bank_sum[3:0];
  assign present     = bank_complete[bank] & (bank_line[bank] == line_number[15:0]);

  // Issue to the crossbar
  // A blank word (outside the image, past the line end or not yet written) takes
  // the same path without a request, so words reach the queue in order.
  assign issue_leave = issue_blank | (issue_real & gnt);
  assign issue_free  = !(issue_real | issue_blank) | issue_leave;
  assign issue_load  = stage_valid & issue_free & (reserved < 3'(WORD_DEPTH));
  assign underrun    = issue_load & in_image & !present;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_real  <= 1'b0;
      issue_blank <= 1'b0;
      req_bank    <= '0;
      req_addr    <= '0;
    end else if (clear) begin
      issue_real  <= 1'b0;
      issue_blank <= 1'b0;
    end else if (issue_load) begin
      issue_real  <= !stage_past_end & in_image & present;
      issue_blank <= stage_past_end | !in_image | !present;
      req_bank    <= bank;
      req_addr    <= stage_word;
    end else if (issue_leave) begin
      issue_real  <= 1'b0;
      issue_blank <= 1'b0;
    end
  end

  assign req = issue_real;

  // Count words owed to the queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else if (clear) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + {2'b00, issue_load} - {2'b00, word_pop};
    end
  end

  // Match the crossbar latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_blank <= '0;
    end else if (clear) begin
      flight_valid <= '0;
      flight_blank <= '0;
    end else begin
      flight_valid <= {flight_valid[2:0], issue_leave};
      flight_blank <= {flight_blank[2:0], issue_blank};
    end
  end

  // Queue the words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_mem       <= '0;
      word_blank_mem <= '0;
      word_write     <= '0;
      word_read      <= '0;
      word_count     <= '0;
    end else if (clear) begin
      word_write <= '0;
      word_read  <= '0;
      word_count <= '0;
    end else begin
      if (flight_valid[3]) begin
        word_mem[word_write]       <= rsp_data;
        word_blank_mem[word_write] <= flight_blank[3];
        word_write                 <= (word_write == 3'(WORD_DEPTH - 1)) ? 3'd0 : word_write + 3'd1;
      end

      if (word_pop) begin
        word_read <= (word_read == 3'(WORD_DEPTH - 1)) ? 3'd0 : word_read + 3'd1;
      end

      word_count <= word_count + {2'b00, flight_valid[3]} - {2'b00, word_pop};
    end
  end

  assign word_data  = word_mem[word_read];
  assign word_blank = word_blank_mem[word_read];

  // Hand descriptors to the pixel select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
    end else if (clear) begin
      read_ptr <= '0;
    end else if (head_pop) begin
      read_ptr <= read_ptr + 1'b1;
    end
  end

  assign head_pixel  = queue_pixel[read_index];
  assign head_weight = queue_weight[read_index];
  assign head_phase  = queue_phase[read_index];
  assign head_load_a = queue_load_a[read_index];
  assign head_load_b = queue_load_b[read_index];
  assign head_ready  = (read_ptr != walk_ptr) & (word_count >= ({2'b00, head_load_a} + {2'b00, head_load_b}));

  // Check the response timing
  assert property (@(posedge clk) disable iff (!rst_n) flight_valid[3] && !flight_blank[3] |-> rsp_valid);

endmodule
