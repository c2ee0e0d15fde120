// Memory BIST

module mbist #(
  parameter int LINE_BANKS = 12
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        start,
  input  logic                        dp_hold,
  input  logic                        link_ready,
  output logic                        refused,
  output logic                        busy,
  output logic                        hold,
  output logic                        done,
  output logic                        pass,
  output logic [13:0]                 fail,
  output logic                        finish,
  output logic                        bist_en,
  output logic                        bist_men,
  output logic                        bist_wen,
  output logic                        bist_ren,
  output logic [8:0]                  bist_addr,
  output logic [63:0]                 bist_din,
  input  logic [LINE_BANKS-1:0][63:0] bank_rd_data,
  input  logic [31:0]                 store_rd_data
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] DRAIN_CYCLES = 3'd3;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    ENTER,
    RUN,
    DRAIN,
    LEAVE
  } state_t;

  state_t     state;
  logic       allowed;
  logic       request;
  logic       gclk;
  logic       awake;

  logic       checkerboard;
  logic [2:0] element;
  logic       second_op;
  logic [8:0] count;
  logic [2:0] drain;
  logic       aborted;
  logic       last_address;
  logic       op_write;
  logic       op_read;
  logic       op_value;
  logic       down;
  logic       element_end;

  logic [1:0] check_valid;
  logic [1:0] check_first;
  logic [1:0] check_second;
  logic [63:0] expected;
  logic [LINE_BANKS-1:0] bank_fail;
  logic       store_fail;

  // Accept or refuse a start
  // Starts are taken on the free clock so that a request wakes the gated logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allowed <= 1'b0;
      request <= 1'b0;
      refused <= 1'b0;
    end else begin
      allowed <= dp_hold & ~link_ready;
      request <= start & allowed & (state == IDLE);
      refused <= start & ~allowed & (state == IDLE);
    end
  end

  // Gate the clock while idle
  assign awake = request | (state != IDLE);

  clock_gate gate (
    .clk     (clk),
    .enable  (awake | ~rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Decode the March C- element
  // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: up r0.
  // Each element runs once with a solid background and once with a checkerboard.
  assign down = (element == 3'd3) | (element == 3'd4);
  assign op_read = (element != 3'd0) & ~second_op;
  assign op_write = (element == 3'd0) | second_op;
  assign op_value = op_write ? element[0] : ~element[0];
  assign last_address = (count == 9'd511);
  assign element_end = last_address & ((element == 3'd0) | (element == LAST_ELEMENT) | second_op);

  // Sequence the run
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      checkerboard <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      count <= 9'd0;
      drain <= 3'd0;
      aborted <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            state <= SETUP;
            checkerboard <= 1'b0;
            element <= 3'd0;
            second_op <= 1'b0;
            count <= 9'd0;
            aborted <= 1'b0;
          end
        end
        SETUP: begin
          state <= ENTER;
        end
        ENTER: begin
          state <= RUN;
        end
        RUN: begin
          if (!allowed) begin
            state <= DRAIN;
            drain <= DRAIN_CYCLES;
            aborted <= 1'b1;
          end else if (element_end && element == LAST_ELEMENT && checkerboard) begin
            state <= DRAIN;
            drain <= DRAIN_CYCLES;
          end else if (element_end && element == LAST_ELEMENT) begin
            checkerboard <= 1'b1;
            element <= 3'd0;
            count <= 9'd0;
          end else if (element_end) begin
            element <= element + 3'd1;
            second_op <= 1'b0;
            count <= 9'd0;
          end else if (op_read && element != LAST_ELEMENT) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            count <= count + 9'd1;
          end
        end
        DRAIN: begin
          if (drain == 3'd0) begin
            state <= LEAVE;
          end else begin
            drain <= drain - 3'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Drive the BIST port
  // bist_en changes only while both memory enables are low, one cycle on each side.
  // Reads also drive their expected word on bist_din for the compare to follow.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= 9'd0;
      bist_din <= 64'h0;
    end else begin
      bist_en <= (state == ENTER) | (state == RUN) | ((state == DRAIN) & (drain != 3'd0));
      bist_men <= (state == RUN) & allowed;
      bist_wen <= (state == RUN) & allowed & op_write;
      bist_ren <= (state == RUN) & allowed & op_read;
      bist_addr <= down ? ~count : count;
      bist_din <= {32{op_value, op_value ^ checkerboard}};
    end
  end

  // Follow reads to their data, two cycles later
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 2'b00;
      check_first <= 2'b00;
      check_second <= 2'b00;
    end else begin
      check_valid <= {check_valid[0], bist_ren};
      check_first <= bist_din[1:0];
      check_second <= check_first;
    end
  end

  assign expected = {32{check_second}};

  // Compare every memory
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bank_fail <= '0;
      store_fail <= 1'b0;
    end else if (request) begin
      bank_fail <= '0;
      store_fail <= 1'b0;
    end else if (check_valid[1]) begin
      for (int b = 0; b < LINE_BANKS; b++) begin
        if (bank_rd_data[b] != expected) begin
          bank_fail[b] <= 1'b1;
        end
      end
      if (store_rd_data != expected[31:0]) begin
        store_fail <= 1'b1;
      end
    end
  end

  // Map the fail bits
  // Bank 12 exists only with 13 banks and is reported above the estimator store.
  always_comb begin
    fail = '0;
    fail[12] = store_fail;
    for (int b = 0; b < LINE_BANKS; b++) begin
      if (b < 12) begin
        fail[b] = bank_fail[b];
      end else begin
        fail[b+1] = bank_fail[b];
      end
    end
  end

  assign busy = (state != IDLE);

  // Hold the datapath reset for the whole run
  // This comes from a register so that the asynchronous reset input sees no
  // glitch while the state changes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= awake;
    end
  end

  // Report the result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
    end else begin
      finish <= (state == LEAVE);
      if (request) begin
        done <= 1'b0;
        pass <= 1'b0;
      end else if (state == LEAVE) begin
        done <= 1'b1;
        pass <= ~aborted & ~store_fail & ~(|bank_fail);
      end
    end
  end

endmodule
