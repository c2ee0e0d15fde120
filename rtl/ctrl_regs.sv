// Control registers

module ctrl_regs (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   datapath_clear,
  input  logic [6:0]             reg_addr,
  input  logic                   reg_write,
  input  logic [31:0]            reg_wdata,
  input  logic                   reg_read,
  output logic [31:0]            reg_rdata,
  output logic                   link_reset,
  output logic                   link_enable,
  output logic                   est_enable,
  output logic                   dp_hold,
  output logic                   dp_reset,
  output logic                   print_start,
  output logic                   print_stop,
  output logic                   mbist_start,
  output logic                   calibrate,
  output logic                   coef_read,
  output logic [15:0]            image_lines,
  output logic [3:0][15:0]       beam_offset,
  output logic [7:0]             marks_per_rev,
  output logic [31:0]            lambda,
  output logic [31:0]            inv_lambda,
  output logic [31:0]            cov_init,
  output logic [3:0][31:0]       nominal,
  output logic [3:0][3:0][31:0]  phi,
  output logic [3:0][15:0]       t_nom,
  output logic [8:0]             coef_addr,
  input  logic                   printing,
  input  logic                   coeff_ready,
  input  logic                   mbist_busy,
  input  logic                   mbist_done,
  input  logic                   mbist_pass,
  input  logic                   cal_done,
  input  logic                   link_ready,
  input  logic                   image_done,
  input  logic [15:0]            writer_line,
  input  logic [15:0]            base_line,
  input  logic [31:0]            coef_data,
  input  logic                   coef_done,
  input  logic [13:0]            mbist_fail,
  input  logic [3:0]             cal_code,
  input  logic [3:0]             underrun_flag,
  input  logic [3:0]             range_flag,
  input  logic                   early_bd_flag,
  input  logic                   mark_overflow_flag,
  input  logic                   est_reinit_flag,
  input  logic                   mbist_refused,
  output logic [3:0]             engine_flag_clear,
  output logic                   sequencer_flag_clear,
  output logic                   mark_flag_clear,
  output logic                   estimator_flag_clear,
  output logic                   irq
);

  localparam logic [6:0] ADDR_ID            = 7'h00;
  localparam logic [6:0] ADDR_CONTROL       = 7'h01;
  localparam logic [6:0] ADDR_COMMAND       = 7'h02;
  localparam logic [6:0] ADDR_STATUS        = 7'h03;
  localparam logic [6:0] ADDR_FLAGS         = 7'h04;
  localparam logic [6:0] ADDR_IMAGE_LINES   = 7'h05;
  localparam logic [6:0] ADDR_WRITER_LINE   = 7'h06;
  localparam logic [6:0] ADDR_BASE_LINE     = 7'h07;
  localparam logic [6:0] ADDR_BEAM_OFFSET   = 7'h08;
  localparam logic [6:0] ADDR_MARKS_PER_REV = 7'h0C;
  localparam logic [6:0] ADDR_LAMBDA        = 7'h0D;
  localparam logic [6:0] ADDR_INV_LAMBDA    = 7'h0E;
  localparam logic [6:0] ADDR_COV_INIT      = 7'h0F;
  localparam logic [6:0] ADDR_NOMINAL       = 7'h10;
  localparam logic [6:0] ADDR_PHI           = 7'h14;
  localparam logic [6:0] ADDR_T_NOM         = 7'h24;
  localparam logic [6:0] ADDR_COEF_ADDR     = 7'h28;
  localparam logic [6:0] ADDR_COEF_DATA     = 7'h29;
  localparam logic [6:0] ADDR_MBIST_FAIL    = 7'h2A;
  localparam logic [6:0] ADDR_CAL_CODE      = 7'h2B;
  localparam logic [6:0] ADDR_IRQ_MASK      = 7'h2C;

  localparam logic [31:0] CHIP_ID = 32'h4C56_4331;
  localparam int FLAG_BITS = 12;

  logic        irq_enable;
  logic [4:0]  dp_reset_count;
  logic [31:0] coef_value;
  logic        image_done_seen;
  logic [FLAG_BITS-1:0] flags;
  logic [FLAG_BITS-1:0] flag_set;
  logic [FLAG_BITS-2:0] datapath_flags;
  logic [FLAG_BITS-1:0] clear_request;
  logic [FLAG_BITS-1:0] clear_now;
  logic [FLAG_BITS-1:0] irq_mask;
  logic [4:0]  word_write;
  logic [4:0]  word_clk;
  logic        write_command;
  logic        write_flags;
  logic [31:0] read_value;

  // Store the narrow registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_reset <= 1'b0;
      link_enable <= 1'b0;
      est_enable <= 1'b0;
      irq_enable <= 1'b0;
      dp_hold <= 1'b0;
      marks_per_rev <= 8'd32;
      coef_addr <= 9'd0;
      irq_mask <= '0;
    end else if (dp_reset) begin
      link_enable <= 1'b0;
    end else if (reg_write) begin
      if (reg_addr == ADDR_CONTROL) begin
        link_reset <= reg_wdata[0];
        link_enable <= reg_wdata[1] & ~reg_wdata[0] & ~reg_wdata[4];
        est_enable <= reg_wdata[2];
        irq_enable <= reg_wdata[3];
        dp_hold <= reg_wdata[4];
      end
      if (reg_addr == ADDR_MARKS_PER_REV) begin
        marks_per_rev <= reg_wdata[7:0];
      end
      if (reg_addr == ADDR_COEF_ADDR) begin
        coef_addr <= reg_wdata[8:0];
      end
      if (reg_addr == ADDR_IRQ_MASK) begin
        irq_mask <= reg_wdata[FLAG_BITS-1:0];
      end
    end
  end

  // Store the wide registers
  // Each word has its own clock gate, opened by its write, in place of a load
  // multiplexer on every bit.
  assign word_write[0] = reg_write & (reg_addr == ADDR_IMAGE_LINES);
  assign word_write[1] = reg_write & (reg_addr == ADDR_LAMBDA);
  assign word_write[2] = reg_write & (reg_addr == ADDR_INV_LAMBDA);
  assign word_write[3] = reg_write & (reg_addr == ADDR_COV_INIT);
  assign word_write[4] = coef_done & ~datapath_clear;

  // Open every gate while reset is asserted, so that the registers behind it
  // see clock edges in reset even when the reset was already low at power-up.
  for (genvar w = 0; w < 5; w++) begin : single
    clock_gate gate (
      .clk     (clk),
      .enable  (word_write[w] | ~rst_n),
      .scan_en (scan_en),
      .gclk    (word_clk[w])
    );
  end

  always_ff @(posedge word_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      image_lines <= 16'd0;
    end else begin
      image_lines <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge word_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      lambda <= 32'h0000_FAE1;
    end else begin
      lambda <= reg_wdata;
    end
  end

  always_ff @(posedge word_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      inv_lambda <= 32'h0001_04E0;
    end else begin
      inv_lambda <= reg_wdata;
    end
  end

  always_ff @(posedge word_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      cov_init <= 32'h0001_0000;
    end else begin
      cov_init <= reg_wdata;
    end
  end

  always_ff @(posedge word_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      coef_value <= 32'h0;
    end else begin
      coef_value <= coef_data;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : offset_word
    logic        gated;
    logic [15:0] value;

    clock_gate gate (
      .clk     (clk),
      .enable  ((reg_write & (reg_addr == ADDR_BEAM_OFFSET + 7'(b))) | ~rst_n),
      .scan_en (scan_en),
      .gclk    (gated)
    );

    always_ff @(posedge gated or negedge rst_n) begin
      if (!rst_n) begin
        value <= 16'd0;
      end else begin
        value <= reg_wdata[15:0];
      end
    end

    assign beam_offset[b] = value;
  end

  for (genvar i = 0; i < 4; i++) begin : nominal_word
    localparam logic [31:0] RESET_VALUE = (i == 3) ? 32'h4000_0000 : 32'h0;
    logic        gated;
    logic [31:0] value;

    clock_gate gate (
      .clk     (clk),
      .enable  ((reg_write & (reg_addr == ADDR_NOMINAL + 7'(i))) | ~rst_n),
      .scan_en (scan_en),
      .gclk    (gated)
    );

    always_ff @(posedge gated or negedge rst_n) begin
      if (!rst_n) begin
        value <= RESET_VALUE;
      end else begin
        value <= reg_wdata;
      end
    end

    assign nominal[i] = value;
  end

  for (genvar k = 0; k < 4; k++) begin : phi_sensor
    for (genvar i = 0; i < 4; i++) begin : phi_word
      logic        gated;
      logic [31:0] value;

      clock_gate gate (
        .clk     (clk),
        .enable  ((reg_write & (reg_addr == ADDR_PHI + 7'(4 * k + i))) | ~rst_n),
        .scan_en (scan_en),
        .gclk    (gated)
      );

      always_ff @(posedge gated or negedge rst_n) begin
        if (!rst_n) begin
          value <= 32'h0;
        end else begin
          value <= reg_wdata;
        end
      end

      assign phi[k][i] = value;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : t_nom_word
    logic        gated;
    logic [15:0] value;

    clock_gate gate (
      .clk     (clk),
      .enable  ((reg_write & (reg_addr == ADDR_T_NOM + 7'(k))) | ~rst_n),
      .scan_en (scan_en),
      .gclk    (gated)
    );

    always_ff @(posedge gated or negedge rst_n) begin
      if (!rst_n) begin
        value <= 16'd0;
      end else begin
        value <= reg_wdata[15:0];
      end
    end

    assign t_nom[k] = value;
  end

  // Decode command pulses
  assign write_command = reg_write & (reg_addr == ADDR_COMMAND);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      print_start <= 1'b0;
      print_stop <= 1'b0;
      mbist_start <= 1'b0;
      calibrate <= 1'b0;
      coef_read <= 1'b0;
    end else begin
      print_start <= write_command & reg_wdata[1];
      print_stop <= write_command & reg_wdata[2];
      mbist_start <= write_command & reg_wdata[3];
      calibrate <= write_command & reg_wdata[4];
      coef_read <= write_command & reg_wdata[5];
    end
  end

  // Stretch the datapath reset to 32 cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dp_reset <= 1'b0;
      dp_reset_count <= 5'd0;
    end else if (write_command && reg_wdata[0]) begin
      dp_reset <= 1'b1;
      dp_reset_count <= 5'd31;
    end else if (dp_reset_count != 5'd0) begin
      dp_reset_count <= dp_reset_count - 5'd1;
    end else begin
      dp_reset <= 1'b0;
    end
  end

  // Hold image done until the next start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      image_done_seen <= 1'b0;
    end else if (datapath_clear) begin
      image_done_seen <= 1'b0;
    end else if (image_done) begin
      image_done_seen <= 1'b1;
    end else if (print_start || dp_reset || dp_hold) begin
      image_done_seen <= 1'b0;
    end
  end

  // Keep the sticky flags
  // The units keep their own sticky copies. A write of ones first clears the units,
  // and the bits here clear one cycle later, when the units' outputs show the result.
  assign write_flags = reg_write & (reg_addr == ADDR_FLAGS);
  // The datapath's flags are masked while its reset clears them.
  assign datapath_flags = {est_reinit_flag, mark_overflow_flag, early_bd_flag, range_flag, underrun_flag};
  assign flag_set = {mbist_refused, datapath_flags & ~{(FLAG_BITS - 1){datapath_clear}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_request <= '0;
      clear_now <= '0;
      flags <= '0;
    end else begin
      clear_request <= write_flags ? reg_wdata[FLAG_BITS-1:0] : '0;
      clear_now <= clear_request;
      flags <= (flags & ~clear_now) | flag_set;
    end
  end

  assign engine_flag_clear = clear_request[3:0] | clear_request[7:4];
  assign sequencer_flag_clear = clear_request[8];
  assign mark_flag_clear = clear_request[9];
  assign estimator_flag_clear = clear_request[10];

  // Raise the interrupt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_enable & (|(flags & irq_mask));
    end
  end

  // Select read data
  always_comb begin
    read_value = 32'h0;
    case (reg_addr)
      ADDR_ID:            read_value = CHIP_ID;
      ADDR_CONTROL:       read_value = {27'h0, dp_hold, irq_enable, est_enable, link_enable, link_reset};
      ADDR_STATUS:        read_value = {24'h0, image_done_seen, link_ready, cal_done, mbist_pass, mbist_done, mbist_busy, coeff_ready, printing};
      ADDR_FLAGS:         read_value = {20'h0, flags};
      ADDR_IMAGE_LINES:   read_value = {16'h0, image_lines};
      ADDR_WRITER_LINE:   read_value = {16'h0, writer_line};
      ADDR_BASE_LINE:     read_value = {16'h0, base_line};
      ADDR_MARKS_PER_REV: read_value = {24'h0, marks_per_rev};
      ADDR_LAMBDA:        read_value = lambda;
      ADDR_INV_LAMBDA:    read_value = inv_lambda;
      ADDR_COV_INIT:      read_value = cov_init;
      ADDR_COEF_ADDR:     read_value = {23'h0, coef_addr};
      ADDR_COEF_DATA:     read_value = coef_value;
      ADDR_MBIST_FAIL:    read_value = {18'h0, mbist_fail};
      ADDR_CAL_CODE:      read_value = {28'h0, cal_code};
      ADDR_IRQ_MASK:      read_value = {20'h0, irq_mask};
      default:            read_value = 32'h0;
    endcase
    for (int b = 0; b < 4; b++) begin
      if (reg_addr == ADDR_BEAM_OFFSET + 7'(b)) begin
        read_value = {16'h0, beam_offset[b]};
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (reg_addr == ADDR_NOMINAL + 7'(i)) begin
        read_value = nominal[i];
      end
    end
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 4; i++) begin
        if (reg_addr == ADDR_PHI + 7'(4 * k + i)) begin
          read_value = phi[k][i];
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (reg_addr == ADDR_T_NOM + 7'(k)) begin
        read_value = {16'h0, t_nom[k]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= 32'h0;
    end else if (reg_read) begin
      reg_rdata <= read_value;
    end
  end

endmodule
