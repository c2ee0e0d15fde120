// Registration estimator

module rls_estimator (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  mem_rst_n,
  input  logic                  func_enable,
  input  logic                  scan_en,
  input  logic                  test_mode,

  input  logic                  ev_valid,
  input  logic [1:0]            ev_sensor,
  input  logic [2:0]            ev_facet,
  input  logic [15:0]           ev_time,
  output logic                  ev_pop,
  input  logic                  rev_end,

  input  logic [3:0]            coef_req,
  input  logic [3:0][4:0]       coef_set,
  output logic [3:0]            coef_gnt,
  output logic [3:0]            coef_valid,
  output logic [1:0]            coef_index,
  output logic [31:0]           coef_data,

  input  logic                  est_enable,
  input  logic [31:0]           lambda,
  input  logic [31:0]           inv_lambda,
  input  logic [31:0]           cov_init,
  input  logic [3:0][31:0]      nominal,
  input  logic [3:0][3:0][31:0] phi,
  input  logic [3:0][15:0]      t_nom,

  input  logic [8:0]            host_addr,
  input  logic                  host_read,
  output logic [31:0]           host_data,
  output logic                  host_done,

  output logic                  coeff_ready,
  output logic                  busy,
  output logic                  reinit_flag,
  input  logic                  flag_clear,

  input  logic                  bist_en,
  input  logic                  bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [8:0]            bist_addr,
  input  logic [31:0]           bist_din,
  output logic [31:0]           bist_dout
);

  typedef enum logic [2:0] {
    ACCESS_ENGINE,
    ACCESS_READ,
    ACCESS_WRITE,
    ACCESS_MEASURE,
    ACCESS_HOST
  } access_t;

  typedef enum logic [3:0] {
    STEP_INIT,
    STEP_INIT_FINISH,
    STEP_IDLE,
    STEP_MEASURE,
    STEP_READ_REQUEST,
    STEP_READ,
    STEP_UPDATE,
    STEP_WRITE_REQUEST,
    STEP_BATCH_FINISH
  } step_t;

  step_t       step_q;
  logic [4:0]  set_q;
  logic        batch_pending_q;
  logic        batch_active_q;
  logic        from_state_q;
  logic        host_pending_q;
  logic [8:0]  host_addr_q;

  // Port scheduler state, aligned with the macro inputs
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [8:0]  addr_q;
  logic [31:0] din_q;
  logic [3:0]  remaining_q;
  access_t     kind_q;
  logic [1:0]  engine_q;
  logic [4:0]  port_set_q;
  logic [3:0]  word_q;
  logic        port_from_state_q;

  // Read return pipeline
  logic        return_valid_b_q;
  access_t     return_kind_b_q;
  logic [1:0]  return_engine_b_q;
  logic [3:0]  return_word_b_q;
  logic        return_valid_c_q;
  access_t     return_kind_c_q;
  logic [3:0]  return_word_c_q;

  // Macro read register
  logic [31:0] dout;
  logic [31:0] rdata_q;
  logic        read_sampled_q;

  sram_512x32 u_sram (
    .clk       (clk),
    .men       (men_q & func_enable),
    .wen       (wen_q),
    .ren       (ren_q),
    .addr      (addr_q),
    .din       (din_q),
    .dout      (dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .test_mode (test_mode)
  );

  // MBIST reads while rst_n holds the datapath, so this register is on mem_rst_n
  always_ff @(posedge clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      read_sampled_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      if (bist_en) begin
        read_sampled_q <= bist_men & bist_ren & ~test_mode;
      end else begin
        read_sampled_q <= men_q & ren_q & func_enable & ~test_mode;
      end
      if (read_sampled_q) begin
        rdata_q <= dout;
      end
    end
  end

  assign bist_dout = rdata_q;
  assign coef_data = rdata_q;

  // Update datapath
  logic        load;
  logic        load_measurement;
  logic        unload;
  logic [31:0] head;
  logic        update_start;
  logic        update_done;
  logic        update_reinit;

  rls_update u_update (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .active           (batch_active_q),
    .load             (load),
    .load_measurement (load_measurement),
    .load_data        (rdata_q),
    .unload           (unload),
    .head             (head),
    .start            (update_start),
    .done             (update_done),
    .reinit           (update_reinit),
    .phi              (phi[set_q[4:3]]),
    .lambda           (lambda),
    .inv_lambda       (inv_lambda)
  );

  // Deliver the words of an estimator read
  logic read_return;
  logic read_finished;

  assign read_return = return_valid_c_q & (return_kind_c_q == ACCESS_READ);
  assign load = read_return & (return_word_c_q < 4'd14);
  assign load_measurement = read_return & (return_word_c_q == 4'd14);
  assign read_finished = read_return & (return_word_c_q == 4'd15);

  // Store the event at the head of the queue as the measurement of set sensor * 8 + facet
  logic [16:0] time_difference;
  logic [31:0] measurement;

  assign time_difference = {1'b0, ev_time} - {1'b0, t_nom[ev_sensor]};

  // Differences beyond 16 bits wrap, as the specification states
  assign measurement = {time_difference[15:0], 16'h0000};

  // Keep the measurement read with the set, to write it back unchanged
  logic [31:0] measurement_keep_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measurement_keep_q <= '0;
    end else if (load_measurement) begin
      measurement_keep_q <= rdata_q;
    end
  end

  // Write data of every word of a burst
  function automatic logic [31:0] initial_word(input logic [3:0] word,
                                               input logic [3:0][31:0] coefficients,
                                               input logic [31:0] variance);
    case (word)
      4'd0, 4'd1, 4'd2, 4'd3: return coefficients[word[1:0]];
      4'd4, 4'd8, 4'd11, 4'd13: return variance;
      default: return 32'h0000_0000;
    endcase
  endfunction

  // Estimator request to the port scheduler
  logic       request;
  access_t    request_kind;
  logic       grant;

  always_comb begin
    request = 1'b1;
    request_kind = ACCESS_WRITE;
    case (step_q)
      STEP_INIT:          request_kind = ACCESS_WRITE;
      STEP_MEASURE:       request_kind = ACCESS_MEASURE;
      STEP_READ_REQUEST:  request_kind = ACCESS_READ;
      STEP_WRITE_REQUEST: request_kind = ACCESS_WRITE;
      default:            request = 1'b0;
    endcase
  end

  // Pick the next transaction when the last access of the current one is out
  logic       port_free;
  logic       engine_grant;
  logic [1:0] engine_pick;
  logic       host_grant;
  logic [3:0] next_word;
  logic [31:0] next_data;

  assign port_free = remaining_q == '0;

  always_comb begin
    engine_pick = 2'd0;
    for (int e = 3; e >= 0; e--) begin
      if (coef_req[e]) begin
        engine_pick = 2'(e);
      end
    end
  end

  assign engine_grant = port_free & (|coef_req);
  assign grant = port_free & ~(|coef_req) & request;
  assign host_grant = port_free & ~(|coef_req) & ~request & host_pending_q;

  assign next_word = word_q + 4'd1;

  // Unload a state word when it enters the write data register
  always_comb begin
    if (grant) begin
      unload = (request_kind == ACCESS_WRITE) & from_state_q;
    end else begin
      unload = ~port_free & (kind_q == ACCESS_WRITE) & port_from_state_q & (next_word < 4'd14);
    end
  end

  always_comb begin
    if (grant) begin
      if (request_kind == ACCESS_MEASURE) begin
        next_data = measurement;
      end else if (from_state_q) begin
        next_data = head;
      end else begin
        next_data = initial_word(4'd0, nominal, cov_init);
      end
    end else if (kind_q == ACCESS_MEASURE) begin
      next_data = 32'h0000_0001;
    end else if (unload) begin
      next_data = head;
    end else if (port_from_state_q & (kind_q == ACCESS_WRITE) & (next_word == 4'd14)) begin
      next_data = measurement_keep_q;
    end else begin
      next_data = initial_word(next_word, nominal, cov_init);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      addr_q <= '0;
      din_q <= '0;
      remaining_q <= '0;
      kind_q <= ACCESS_ENGINE;
      engine_q <= '0;
      port_set_q <= '0;
      word_q <= '0;
      port_from_state_q <= 1'b0;
      coef_gnt <= '0;
    end else begin
      coef_gnt <= '0;
      if (engine_grant) begin
        men_q <= 1'b1;
        wen_q <= 1'b0;
        ren_q <= 1'b1;
        addr_q <= {coef_set[engine_pick], 4'd0};
        remaining_q <= 4'd3;
        kind_q <= ACCESS_ENGINE;
        engine_q <= engine_pick;
        port_set_q <= coef_set[engine_pick];
        word_q <= 4'd0;
        coef_gnt[engine_pick] <= 1'b1;
      end else if (grant) begin
        men_q <= 1'b1;
        wen_q <= request_kind != ACCESS_READ;
        ren_q <= request_kind == ACCESS_READ;
        din_q <= next_data;
        kind_q <= request_kind;
        port_from_state_q <= from_state_q;
        if (request_kind == ACCESS_MEASURE) begin
          addr_q <= {ev_sensor, ev_facet, 4'd14};
          remaining_q <= 4'd1;
          port_set_q <= {ev_sensor, ev_facet};
          word_q <= 4'd14;
        end else begin
          addr_q <= {set_q, 4'd0};
          remaining_q <= 4'd15;
          port_set_q <= set_q;
          word_q <= 4'd0;
        end
      end else if (host_grant) begin
        men_q <= 1'b1;
        wen_q <= 1'b0;
        ren_q <= 1'b1;
        addr_q <= host_addr_q;
        remaining_q <= 4'd0;
        kind_q <= ACCESS_HOST;
      end else if (!port_free) begin
        addr_q <= {port_set_q, next_word};
        din_q <= next_data;
        remaining_q <= remaining_q - 4'd1;
        word_q <= next_word;
      end else begin
        men_q <= 1'b0;
        wen_q <= 1'b0;
        ren_q <= 1'b0;
      end
    end
  end

  // Follow reads to the macro output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid_b_q <= 1'b0;
      return_kind_b_q <= ACCESS_ENGINE;
      return_engine_b_q <= '0;
      return_word_b_q <= '0;
      return_valid_c_q <= 1'b0;
      return_kind_c_q <= ACCESS_ENGINE;
      return_word_c_q <= '0;
      coef_valid <= '0;
      coef_index <= '0;
      host_data <= '0;
      host_done <= 1'b0;
    end else begin
      return_valid_b_q <= men_q & ren_q;
      return_kind_b_q <= kind_q;
      return_engine_b_q <= engine_q;
      return_word_b_q <= word_q;
      return_valid_c_q <= return_valid_b_q;
      return_kind_c_q <= return_kind_b_q;
      return_word_c_q <= return_word_b_q;
      coef_valid <= '0;
      if (return_valid_b_q & (return_kind_b_q == ACCESS_ENGINE)) begin
        coef_valid[return_engine_b_q] <= 1'b1;
      end
      coef_index <= return_word_b_q[1:0];
      host_done <= 1'b0;
      if (return_valid_c_q & (return_kind_c_q == ACCESS_HOST)) begin
        host_data <= rdata_q;
        host_done <= 1'b1;
      end
    end
  end

  // Host reads wait for a free port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending_q <= 1'b0;
      host_addr_q <= '0;
    end else begin
      if (host_read) begin
        host_pending_q <= 1'b1;
        host_addr_q <= host_addr;
      end else if (host_grant) begin
        host_pending_q <= 1'b0;
      end
    end
  end

  // Run init, measurement writes and batches
  logic batch_start;

  assign batch_start = (step_q == STEP_IDLE) & batch_pending_q & ~ev_valid;
  assign ev_pop = (step_q == STEP_MEASURE) & grant;
  assign update_start = read_finished & rdata_q[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= STEP_INIT;
      set_q <= '0;
      batch_pending_q <= 1'b0;
      batch_active_q <= 1'b0;
      from_state_q <= 1'b0;
      coeff_ready <= 1'b0;
      reinit_flag <= 1'b0;
    end else begin
      if (rev_end & est_enable) begin
        batch_pending_q <= 1'b1;
      end else if (batch_start) begin
        batch_pending_q <= 1'b0;
      end
      if (step_q == STEP_UPDATE && update_done && update_reinit) begin
        reinit_flag <= 1'b1;
      end else if (flag_clear) begin
        reinit_flag <= 1'b0;
      end
      case (step_q)
        STEP_INIT: begin
          if (grant) begin
            set_q <= set_q + 5'd1;
            if (set_q == 5'd31) begin
              step_q <= STEP_INIT_FINISH;
            end
          end
        end
        STEP_INIT_FINISH: begin
          if (port_free) begin
            coeff_ready <= 1'b1;
            step_q <= STEP_IDLE;
          end
        end
        STEP_IDLE: begin
          if (batch_start) begin
            batch_active_q <= 1'b1;
            set_q <= '0;
            step_q <= STEP_READ_REQUEST;
          end else if (ev_valid) begin
            step_q <= STEP_MEASURE;
          end
        end
        STEP_MEASURE: begin
          if (grant) begin
            step_q <= STEP_IDLE;
          end
        end
        STEP_READ_REQUEST: begin
          if (grant) begin
            step_q <= STEP_READ;
          end
        end
        STEP_READ: begin
          if (read_finished) begin
            if (rdata_q[0]) begin
              step_q <= STEP_UPDATE;
            end else begin
              from_state_q <= 1'b1;
              step_q <= STEP_WRITE_REQUEST;
            end
          end
        end
        STEP_UPDATE: begin
          if (update_done) begin
            from_state_q <= ~update_reinit;
            step_q <= STEP_WRITE_REQUEST;
          end
        end
        STEP_WRITE_REQUEST: begin
          if (grant) begin
            from_state_q <= 1'b0;
            set_q <= set_q + 5'd1;
            if (set_q == 5'd31) begin
              step_q <= STEP_BATCH_FINISH;
            end else begin
              step_q <= STEP_READ_REQUEST;
            end
          end
        end
        STEP_BATCH_FINISH: begin
          if (port_free) begin
            batch_active_q <= 1'b0;
            step_q <= STEP_IDLE;
          end
        end
        default: begin
          step_q <= STEP_IDLE;
        end
      endcase
    end
  end

  assign busy = ~coeff_ready | batch_pending_q | batch_active_q;

endmodule
