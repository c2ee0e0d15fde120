// Missing pixel harness

module pick_valid_harness (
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
  logic        begin_load;

  // Engine 3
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
  logic [2:0]       pipe_valid;
  logic [2:0][63:0] pipe_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_data  <= '0;
      rsp_valid  <= 1'b0;
      rsp_data   <= '0;
    end else begin
      pipe_valid <= {pipe_valid[1:0], gnt};
      pipe_data  <= {pipe_data[1:0], fresh_data};
      rsp_valid  <= pipe_valid[2];
      rsp_data   <= pipe_data[2];
    end
  end

  // Input assumptions of the engine miter
  // The miter's second copy is tied to this one, so each of its rules applies
  // once.
  assign begin_load = prepare & !busy & !line_start;

  walk_done_assume assume_inputs (
    .clk           (clk),
    .rst_n         (rst_n),
    .prepare       (prepare),
    .begin_load    (begin_load),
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

  // Start a line only on a prepared engine
  // The sequencer accepts a bd only while every engine reports ready, and
  // line_start follows that bd. An engine stays ready until the line starts,
  // so the rule reads as ready seen since the last prepare or line start.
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

`ifndef UNPREPARED_START
  always_comb begin
    if (rst_n && line_start) begin
      assume (reported || ready);
    end
  end
`endif

  // Never send a missing pixel
  // Task ready asserts instead that the engine never reports ready, and its
  // counterexample shows that the rules leave a prepared engine reachable.
  always_comb begin
    if (rst_n) begin
`ifdef READY_REACHED
      assert (!ready);
`else
      assert (!(engine.emit && !engine.select.pick_valid));
`endif
    end
  end

endmodule
