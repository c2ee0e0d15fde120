// Banburyn-LVC core

module banburyn_core #(
  parameter int LINE_BANKS = 12
) (
  input  logic [15:0] img_data,
  input  logic        img_clk,
  input  logic        img_valid,
  output logic        img_ready,
  output logic        vid_clk,
  output logic [3:0]  vid_lv,
  output logic [15:0] vid_data,
  input  logic        core_clk,
  input  logic        test_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic [3:0]  mark,
  input  logic        bd,
  input  logic        facet_index,
  output logic        irq
);

  // Qualify scan enable with test_mode
  // Every clock gate's SCE and every scan flop's SE take this net, so scan_en
  // does nothing while test_mode is low.
  logic scan_enable;

  sg13g2_and2_1 u_scan_enable (
    .A (scan_en),
    .B (test_mode),
    .X (scan_enable)
  );

  // clocks
  logic [3:0] clk_g;
  logic       img_clk_int;
  logic       vid_div_clk;
  logic       div_phase;
  logic       rst_sys_n;
  logic       calibrate;
  logic       cal_done;
  logic [3:0] cal_code;

  clock_ctrl u_clock_ctrl (
    .core_clk    (core_clk),
    .test_clk    (test_clk),
    .img_clk     (img_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_enable),
    .clk_g       (clk_g),
    .img_clk_int (img_clk_int),
    .vid_div_clk (vid_div_clk),
    .vid_clk_out (vid_clk),
    .div_phase   (div_phase),
    .rst_sys_n   (rst_sys_n),
    .calibrate   (calibrate),
    .cal_done    (cal_done),
    .cal_code    (cal_code)
  );

  // control register outputs
  logic                 link_reset;
  logic                 link_enable;
  logic                 est_enable;
  logic                 dp_hold;
  logic                 dp_reset;
  logic                 print_start;
  logic                 print_stop;
  logic                 mbist_start;
  logic                 coef_read;
  logic [15:0]          image_lines;
  logic [3:0][15:0]     beam_offset;
  logic [7:0]           marks_per_rev;
  logic [31:0]          lambda;
  logic [31:0]          inv_lambda;
  logic [31:0]          cov_init;
  logic [3:0][31:0]     nominal;
  logic [3:0][3:0][31:0] phi;
  logic [3:0][15:0]     t_nom;
  logic [8:0]           coef_addr;
  logic [3:0]           engine_flag_clear;
  logic                 sequencer_flag_clear;
  logic                 mark_flag_clear;
  logic                 estimator_flag_clear;

  // datapath and link resets
  logic dp_reset_raw_n;
  logic link_reset_raw_n;
  logic rst_dp_n;
  logic rst_fifo_rd_n;
  logic rst_link_n;

  logic mbist_hold;
  logic datapath_clear;

  // Ignore the control resets in test modes, where their registers shift scan data
  // The datapath stays in reset until an aborted MBIST has left the BIST ports,
  // because the macros ignore their functional ports while A_BIST_EN is high.
  assign dp_reset_raw_n = rst_n & (test_mode | ~(dp_reset | dp_hold | mbist_hold));
  assign link_reset_raw_n = rst_n & (test_mode | ~(dp_reset | dp_hold | link_reset));

  // Mask datapath outputs while its reset asserts
  // Registers outside rst_dp_n take datapath outputs only through this term,
  // because the reset clears their sources at a time that is not timed.
  assign datapath_clear = ~test_mode & (dp_reset | dp_hold);

  reset_sync u_rst_dp (
    .clk       (clk_g[0]),
    .rst_n     (dp_reset_raw_n),
    .test_mode (test_mode),
    .rst_out_n (rst_dp_n)
  );

  reset_sync u_rst_fifo_rd (
    .clk       (clk_g[3]),
    .rst_n     (link_reset_raw_n),
    .test_mode (test_mode),
    .rst_out_n (rst_fifo_rd_n)
  );

  reset_sync u_rst_link (
    .clk       (img_clk_int),
    .rst_n     (link_reset_raw_n),
    .test_mode (test_mode),
    .rst_out_n (rst_link_n)
  );

  // asynchronous inputs
  logic       bd_sync;
  logic       facet_index_sync;
  logic [3:0] mark_sync;
  logic       link_ready;

  sync_bit u_sync_bd (
    .clk   (clk_g[1]),
    .rst_n (rst_dp_n),
    .d     (bd),
    .q     (bd_sync)
  );

  sync_bit u_sync_facet_index (
    .clk   (clk_g[1]),
    .rst_n (rst_dp_n),
    .d     (facet_index),
    .q     (facet_index_sync)
  );

  for (genvar k = 0; k < 4; k++) begin : g_mark_sync
    sync_bit u_sync_mark (
      .clk   (clk_g[1]),
      .rst_n (rst_dp_n),
      .d     (mark[k]),
      .q     (mark_sync[k])
    );
  end

  sync_bit u_sync_link_ready (
    .clk   (clk_g[0]),
    .rst_n (rst_sys_n),
    .d     (img_ready),
    .q     (link_ready)
  );

  // image link
  logic        fifo_wr_en;
  logic [63:0] fifo_wr_data;
  logic        fifo_wr_full;
  logic        fifo_wr_almost_full;
  logic        fifo_rd_en;
  logic [63:0] fifo_rd_data;
  logic        fifo_rd_empty;
  logic        core_ready;

  assign core_ready = rst_dp_n & rst_fifo_rd_n;

  link_rx u_link_rx (
    .img_clk        (img_clk_int),
    .rst_n          (rst_link_n),
    .img_data       (img_data),
    .img_valid      (img_valid),
    .img_ready      (img_ready),
    .link_enable    (link_enable),
    .core_ready     (core_ready),
    .wr_en          (fifo_wr_en),
    .wr_data        (fifo_wr_data),
    .wr_full        (fifo_wr_full),
    .wr_almost_full (fifo_wr_almost_full)
  );

  link_fifo u_link_fifo (
    .wr_clk         (img_clk_int),
    .wr_rst_n       (rst_link_n),
    .wr_en          (fifo_wr_en),
    .wr_data        (fifo_wr_data),
    .wr_full        (fifo_wr_full),
    .wr_almost_full (fifo_wr_almost_full),
    .rd_clk         (clk_g[3]),
    .rd_rst_n       (rst_fifo_rd_n),
    .rd_en          (fifo_rd_en),
    .rd_data        (fifo_rd_data),
    .rd_empty       (fifo_rd_empty)
  );

  // line store
  logic [15:0]                  base_line;
  logic [15:0]                  writer_line;
  logic [LINE_BANKS-1:0]        bank_wr_en;
  logic [8:0]                   bank_wr_addr;
  logic [63:0]                  bank_wr_data;
  logic [LINE_BANKS-1:0]        bank_complete;
  logic [LINE_BANKS-1:0][15:0]  bank_line;
  logic [LINE_BANKS-1:0]        bank_rd_en;
  logic [LINE_BANKS-1:0][8:0]   bank_rd_addr;
  logic [LINE_BANKS-1:0][63:0]  bank_rd_data;
  logic                         mbist_finish;
  logic                         mbist_busy;
  logic                         bist_en;
  logic                         bist_men;
  logic                         bist_wen;
  logic                         bist_ren;
  logic [8:0]                   bist_addr;
  logic [63:0]                  bist_din;

  line_writer #(
    .LINE_BANKS (LINE_BANKS)
  ) u_line_writer (
    .clk           (clk_g[3]),
    .rst_n         (rst_dp_n),
    .fifo_empty    (fifo_rd_empty),
    .fifo_data     (fifo_rd_data),
    .fifo_pop      (fifo_rd_en),
    .base_line     (base_line),
    .link_rewind   (link_reset),
    .writer_line   (writer_line),
    .bank_wr_en    (bank_wr_en),
    .bank_wr_addr  (bank_wr_addr),
    .bank_wr_data  (bank_wr_data),
    .bank_complete (bank_complete),
    .bank_line     (bank_line),
    .flags_clear   (mbist_finish)
  );

  // The bank's output register stays on the system reset because MBIST reads
  // through it while the datapath is held in reset.
  for (genvar k = 0; k < LINE_BANKS; k++) begin : g_bank
    line_bank u_bank (
      .clk         (clk_g[3]),
      .rst_n       (rst_sys_n),
      .test_mode   (test_mode),
      .wr_en       (bank_wr_en[k]),
      .wr_addr     (bank_wr_addr),
      .wr_data     (bank_wr_data),
      .rd_en       (bank_rd_en[k]),
      .rd_addr     (bank_rd_addr[k]),
      .rd_data     (bank_rd_data[k]),
      .func_enable (~(mbist_busy | datapath_clear)),
      .bist_en     (bist_en),
      .bist_men    (bist_men),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr),
      .bist_din    (bist_din)
    );
  end

  // crossbar
  logic [3:0]       xbar_req;
  logic [3:0][3:0]  xbar_req_bank;
  logic [3:0][8:0]  xbar_req_addr;
  logic [3:0]       xbar_gnt;
  logic [3:0]       xbar_rsp_valid;
  logic [3:0][63:0] xbar_rsp_data;

  bank_xbar #(
    .LINE_BANKS (LINE_BANKS)
  ) u_bank_xbar (
    .clk          (clk_g[3]),
    .rst_n        (rst_dp_n),
    .req          (xbar_req),
    .req_bank     (xbar_req_bank),
    .req_addr     (xbar_req_addr),
    .gnt          (xbar_gnt),
    .rsp_valid    (xbar_rsp_valid),
    .rsp_data     (xbar_rsp_data),
    .bank_busy    (bank_wr_en),
    .bank_rd_en   (bank_rd_en),
    .bank_rd_addr (bank_rd_addr),
    .bank_rd_data (bank_rd_data)
  );

  // scan timing
  logic        prepare;
  logic [15:0] next_base;
  logic [2:0]  next_facet;
  logic [2:0]  facet;
  logic [3:0]  engine_ready;
  logic [3:0]  engine_busy;
  logic [3:0]  engine_done;
  logic [3:0]  line_start;
  logic        bd_event;
  logic        printing;
  logic        early_bd_flag;
  logic        image_done;
  logic        coeff_ready;

  scan_sequencer #(
    .LINE_BANKS (LINE_BANKS)
  ) u_scan_sequencer (
    .clk              (clk_g[1]),
    .rst_n            (rst_dp_n),
    .bd_sync          (bd_sync),
    .facet_index_sync (facet_index_sync),
    .start            (print_start),
    .stop             (print_stop),
    .image_lines      (image_lines),
    .beam_offset      (beam_offset),
    .coeff_ready      (coeff_ready),
    .bank_complete    (bank_complete),
    .bank_line        (bank_line),
    .base_line        (base_line),
    .facet            (facet),
    .prepare          (prepare),
    .next_base        (next_base),
    .next_facet       (next_facet),
    .engine_ready     (engine_ready),
    .engine_busy      (engine_busy),
    .engine_done      (engine_done),
    .line_start       (line_start),
    .bd_event         (bd_event),
    .printing         (printing),
    .early_bd_flag    (early_bd_flag),
    .flag_clear       (sequencer_flag_clear),
    .image_done       (image_done)
  );

  // beam engines
  logic [3:0]      coef_req;
  logic [3:0][4:0] coef_set;
  logic [3:0]      coef_gnt;
  logic [3:0]      coef_valid;
  logic [1:0]      coef_index;
  logic [31:0]     coef_data;
  logic [3:0]      engine_lv;
  logic [3:0][3:0] engine_symbol;
  logic [3:0]      underrun_flag;
  logic [3:0]      range_flag;

  for (genvar b = 0; b < 4; b++) begin : g_engine
    beam_engine #(
      .LINE_BANKS (LINE_BANKS),
      .BEAM       (b)
    ) u_engine (
      .clk           (clk_g[2 - b / 2]),
      .rst_n         (rst_dp_n),
      .prepare       (prepare),
      .next_base     (next_base),
      .next_facet    (next_facet),
      .image_lines   (image_lines),
      .ready         (engine_ready[b]),
      .line_start    (line_start[b]),
      .busy          (engine_busy[b]),
      .line_done     (engine_done[b]),
      .bank_complete (bank_complete),
      .bank_line     (bank_line),
      .req           (xbar_req[b]),
      .req_bank      (xbar_req_bank[b]),
      .req_addr      (xbar_req_addr[b]),
      .gnt           (xbar_gnt[b]),
      .rsp_valid     (xbar_rsp_valid[b]),
      .rsp_data      (xbar_rsp_data[b]),
      .coef_req      (coef_req[b]),
      .coef_set      (coef_set[b]),
      .coef_gnt      (coef_gnt[b]),
      .coef_valid    (coef_valid[b]),
      .coef_index    (coef_index),
      .coef_data     (coef_data),
      .div_phase     (div_phase),
      .lv            (engine_lv[b]),
      .symbol        (engine_symbol[b]),
      .underrun_flag (underrun_flag[b]),
      .range_flag    (range_flag[b]),
      .flag_clear    (engine_flag_clear[b])
    );
  end

  // video output
  logic [15:0] vid_data_func;

  video_out u_video_out (
    .vid_clk_div (vid_div_clk),
    .rst_n       (rst_sys_n),
    .clear       (datapath_clear),
    .lv          (engine_lv),
    .symbol      (engine_symbol),
    .vid_lv      (vid_lv),
    .vid_data    (vid_data_func)
  );

  // scan-out ports on the first eight video data pads
  for (genvar i = 0; i < 8; i++) begin : g_scan_out
    scan_out_port u_scan_out (
      .test_mode (test_mode),
      .data      (vid_data_func[i]),
      .pad       (vid_data[i])
    );
  end

  assign vid_data[15:8] = vid_data_func[15:8];

  // mark timing
  logic        ev_valid;
  logic [1:0]  ev_sensor;
  logic [2:0]  ev_facet;
  logic [15:0] ev_time;
  logic        ev_pop;
  logic        rev_end;
  logic        mark_overflow_flag;

  mark_timer u_mark_timer (
    .clk           (clk_g[1]),
    .rst_n         (rst_dp_n),
    .mark_sync     (mark_sync),
    .bd_event      (bd_event),
    .facet         (facet),
    .marks_per_rev (marks_per_rev),
    .ev_valid      (ev_valid),
    .ev_sensor     (ev_sensor),
    .ev_facet      (ev_facet),
    .ev_time       (ev_time),
    .ev_pop        (ev_pop),
    .rev_end       (rev_end),
    .overflow_flag (mark_overflow_flag),
    .flag_clear    (mark_flag_clear)
  );

  // estimator
  logic [31:0] host_data;
  logic        host_done;
  logic        estimator_busy;
  logic        est_reinit_flag;
  logic [31:0] store_rd_data;

  rls_estimator u_rls_estimator (
    .clk         (clk_g[0]),
    .rst_n       (rst_dp_n),
    .mem_rst_n   (rst_sys_n),
    .func_enable (~datapath_clear),
    .scan_en     (scan_enable),
    .test_mode   (test_mode),
    .ev_valid    (ev_valid),
    .ev_sensor   (ev_sensor),
    .ev_facet    (ev_facet),
    .ev_time     (ev_time),
    .ev_pop      (ev_pop),
    .rev_end     (rev_end),
    .coef_req    (coef_req),
    .coef_set    (coef_set),
    .coef_gnt    (coef_gnt),
    .coef_valid  (coef_valid),
    .coef_index  (coef_index),
    .coef_data   (coef_data),
    .est_enable  (est_enable),
    .lambda      (lambda),
    .inv_lambda  (inv_lambda),
    .cov_init    (cov_init),
    .nominal     (nominal),
    .phi         (phi),
    .t_nom       (t_nom),
    .host_addr   (coef_addr),
    .host_read   (coef_read),
    .host_data   (host_data),
    .host_done   (host_done),
    .coeff_ready (coeff_ready),
    .busy        (estimator_busy),
    .reinit_flag (est_reinit_flag),
    .flag_clear  (estimator_flag_clear),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din[31:0]),
    .bist_dout   (store_rd_data)
  );

  // memory BIST
  logic        mbist_done;
  logic        mbist_pass;
  logic [13:0] mbist_fail;
  logic        mbist_refused;

  mbist #(
    .LINE_BANKS (LINE_BANKS)
  ) u_mbist (
    .clk           (clk_g[1]),
    .rst_n         (rst_sys_n),
    .scan_en       (scan_enable),
    .start         (mbist_start),
    .dp_hold       (dp_hold),
    .link_ready    (link_ready),
    .refused       (mbist_refused),
    .busy          (mbist_busy),
    .hold          (mbist_hold),
    .done          (mbist_done),
    .pass          (mbist_pass),
    .fail          (mbist_fail),
    .finish        (mbist_finish),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bank_rd_data  (bank_rd_data),
    .store_rd_data (store_rd_data)
  );

  // control
  logic [6:0]  reg_addr;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic        reg_read;
  logic [31:0] reg_rdata;

  spi_slave u_spi_slave (
    .clk       (clk_g[1]),
    .rst_n     (rst_sys_n),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .reg_addr  (reg_addr),
    .reg_write (reg_write),
    .reg_wdata (reg_wdata),
    .reg_read  (reg_read),
    .reg_rdata (reg_rdata)
  );

  ctrl_regs u_ctrl_regs (
    .clk                  (clk_g[0]),
    .rst_n                (rst_sys_n),
    .scan_en              (scan_enable),
    .datapath_clear       (datapath_clear),
    .reg_addr             (reg_addr),
    .reg_write            (reg_write),
    .reg_wdata            (reg_wdata),
    .reg_read             (reg_read),
    .reg_rdata            (reg_rdata),
    .link_reset           (link_reset),
    .link_enable          (link_enable),
    .est_enable           (est_enable),
    .dp_hold              (dp_hold),
    .dp_reset             (dp_reset),
    .print_start          (print_start),
    .print_stop           (print_stop),
    .mbist_start          (mbist_start),
    .calibrate            (calibrate),
    .coef_read            (coef_read),
    .image_lines          (image_lines),
    .beam_offset          (beam_offset),
    .marks_per_rev        (marks_per_rev),
    .lambda               (lambda),
    .inv_lambda           (inv_lambda),
    .cov_init             (cov_init),
    .nominal              (nominal),
    .phi                  (phi),
    .t_nom                (t_nom),
    .coef_addr            (coef_addr),
    .printing             (printing),
    .coeff_ready          (coeff_ready),
    .mbist_busy           (mbist_busy),
    .mbist_done           (mbist_done),
    .mbist_pass           (mbist_pass),
    .cal_done             (cal_done),
    .link_ready           (link_ready),
    .image_done           (image_done),
    .writer_line          (writer_line),
    .base_line            (base_line),
    .coef_data            (host_data),
    .coef_done            (host_done),
    .mbist_fail           (mbist_fail),
    .cal_code             (cal_code),
    .underrun_flag        (underrun_flag),
    .range_flag           (range_flag),
    .early_bd_flag        (early_bd_flag),
    .mark_overflow_flag   (mark_overflow_flag),
    .est_reinit_flag      (est_reinit_flag),
    .mbist_refused        (mbist_refused),
    .engine_flag_clear    (engine_flag_clear),
    .sequencer_flag_clear (sequencer_flag_clear),
    .mark_flag_clear      (mark_flag_clear),
    .estimator_flag_clear (estimator_flag_clear),
    .irq                  (irq)
  );

endmodule
