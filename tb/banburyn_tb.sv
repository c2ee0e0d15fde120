// Banburyn-LVC testbench

module banburyn_tb;

  // Registers
  localparam logic [6:0] ID            = 7'h00;
  localparam logic [6:0] CONTROL       = 7'h01;
  localparam logic [6:0] COMMAND       = 7'h02;
  localparam logic [6:0] STATUS        = 7'h03;
  localparam logic [6:0] FLAGS         = 7'h04;
  localparam logic [6:0] IMAGE_LINES   = 7'h05;
  localparam logic [6:0] WRITER_LINE   = 7'h06;
  localparam logic [6:0] BASE_LINE     = 7'h07;
  localparam logic [6:0] BEAM_OFFSET0  = 7'h08;
  localparam logic [6:0] MARKS_PER_REV = 7'h0C;
  localparam logic [6:0] LAMBDA        = 7'h0D;
  localparam logic [6:0] INV_LAMBDA    = 7'h0E;
  localparam logic [6:0] COV_INIT      = 7'h0F;
  localparam logic [6:0] NOMINAL_R     = 7'h10;
  localparam logic [6:0] PHI           = 7'h14;
  localparam logic [6:0] T_NOM0        = 7'h24;
  localparam logic [6:0] COEF_ADDR     = 7'h28;
  localparam logic [6:0] COEF_DATA     = 7'h29;
  localparam logic [6:0] MBIST_FAIL    = 7'h2A;
  localparam logic [6:0] CAL_CODE      = 7'h2B;
  localparam logic [6:0] IRQ_MASK      = 7'h2C;

  // CONTROL bits
  localparam logic [31:0] LINK_RESET  = 32'h01;
  localparam logic [31:0] LINK_ENABLE = 32'h02;
  localparam logic [31:0] EST_ENABLE  = 32'h04;
  localparam logic [31:0] IRQ_ENABLE  = 32'h08;
  localparam logic [31:0] DP_HOLD     = 32'h10;

  // COMMAND bits
  localparam logic [31:0] DP_RESET    = 32'h01;
  localparam logic [31:0] PRINT_START = 32'h02;
  localparam logic [31:0] PRINT_STOP  = 32'h04;
  localparam logic [31:0] MBIST_START = 32'h08;
  localparam logic [31:0] CALIBRATE   = 32'h10;
  localparam logic [31:0] COEF_READ   = 32'h20;

  // STATUS bits
  localparam logic [31:0] PRINTING    = 32'h01;
  localparam logic [31:0] COEFF_READY = 32'h02;
  localparam logic [31:0] MBIST_BUSY  = 32'h04;
  localparam logic [31:0] MBIST_DONE  = 32'h08;
  localparam logic [31:0] MBIST_PASS  = 32'h10;
  localparam logic [31:0] CAL_DONE    = 32'h20;
  localparam logic [31:0] LINK_READY  = 32'h40;
  localparam logic [31:0] IMAGE_DONE  = 32'h80;

  // FLAGS bits
  localparam logic [31:0] UNDERRUN      = 32'h00F;
  localparam logic [31:0] RANGE_FLAGS   = 32'h0F0;
  localparam logic [31:0] EARLY_BD      = 32'h100;
  localparam logic [31:0] MARK_OVERFLOW = 32'h200;
  localparam logic [31:0] EST_REINIT    = 32'h400;
  localparam logic [31:0] MBIST_REFUSED = 32'h800;

  // Line timing
  localparam int LINE_PIXELS = 15360;
  localparam int LINE_CYCLES = 30720;
  localparam int BD_PERIOD = 30976;
  localparam int LINE_TRANSFERS = 1920;
  localparam int SEGMENTS = 16;
  localparam int SEGMENT_PIXELS = LINE_PIXELS / SEGMENTS;
  localparam int HEAD = 32;

  localparam real DRIVE_DELAY = 0.2;
  localparam real SPI_HALF = 50.0;
  localparam real SPI_GAP = 100.0;

  // Pads
  wire  [15:0] img_data;
  wire         img_clk;
  wire         img_valid;
  wire         img_ready;
  wire         vid_clk;
  wire  [3:0]  vid_lv;
  wire  [15:0] vid_data;
  logic        core_clk = 1'b0;
  logic        test_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  logic [3:0]  mark = 4'h0;
  logic        bd = 1'b0;
  logic        facet_index = 1'b0;
  wire         irq;

  banburyn dut (
    .img_data    (img_data),
    .img_clk     (img_clk),
    .img_valid   (img_valid),
    .img_ready   (img_ready),
    .vid_clk     (vid_clk),
    .vid_lv      (vid_lv),
    .vid_data    (vid_data),
    .core_clk    (core_clk),
    .test_clk    (test_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .mark        (mark),
    .bd          (bd),
    .facet_index (facet_index),
    .irq         (irq)
  );

  image_source source (
    .img_clk   (img_clk),
    .img_valid (img_valid),
    .img_data  (img_data),
    .img_ready (img_ready)
  );

  video_monitor monitor (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .vid_clk  (vid_clk),
    .vid_lv   (vid_lv),
    .vid_data (vid_data)
  );

  string   test_name = "workload";
  real     period = 8.33;
  longint  cycle = 0;
  int      errors = 0;
  realtime deadline = 1.0e6;

  // Clocks
  bit core_running = 1'b1;
  bit test_running = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 8.33;
    forever begin
      #(period / 2.0);
      if (core_running || core_clk) begin
        core_clk = ~core_clk;
        if (core_clk)
          cycle++;
      end
    end
  end

  initial begin
    forever begin
      #20.0;
      if (test_running || test_clk)
        test_clk = ~test_clk;
    end
  end

  // Reporting
  task automatic error(string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
    if (errors + source.errors + monitor.errors >= 30)
      finish_run();
  endtask

  task automatic note(string message);
    $display("[%0t] %s", $realtime, message);
  endtask

  bit finished = 1'b0;

  task automatic finish_run();
    int total;
    if (finished)
      return;
    finished = 1'b1;
    total = errors + source.errors + monitor.errors;
    note($sformatf("%0d lines checked, %0d symbols seen", lines_checked, monitor.symbols));
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total);
    $finish;
  endtask

  initial begin
    forever begin
      #100000.0;
      if ($realtime > deadline) begin
        error($sformatf("watchdog: the run passed its time limit of %0.0f us", deadline / 1000.0));
        finish_run();
      end
    end
  end

  // Cycle timing: asynchronous inputs are driven just after a rising core_clk edge
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_until_cycle(longint target);
    if (target <= cycle)
      error($sformatf("stimulus scheduled for cycle %0d, already at %0d", target, cycle));
    if (target - cycle > 4)
      #(real'(target - cycle - 3) * period);
    while (cycle < target)
      @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_us(real microseconds);
    #(microseconds * 1000.0);
  endtask

  function automatic int cycles_between(realtime from, realtime to);
    real count;
    count = (to - from) / period;
    return int'($ceil(count - 1.0e-6));
  endfunction

  // Case files from the reference model
  logic [31:0] case_data [string][$];

  task automatic load_case(string name);
    int    handle;
    string text;
    string token;
    string key;
    logic [31:0] value;
    int    count;
    handle = $fopen({"tests/cases/", name, ".txt"}, "r");
    if (handle == 0) begin
      error({"cannot read tests/cases/", name, ".txt (run python3 model/gen_cases.py)"});
      finish_run();
    end
    count = 0;
    while (!$feof(handle)) begin
      text = "";
      void'($fgets(text, handle));
      if (text.len() == 0 || text[0] == "#")
        continue;
      key = "";
      token = "";
      for (int i = 0; i <= text.len(); i++) begin
        if (i == text.len() || text[i] == " " || text[i] == "\n" || text[i] == "\t") begin
          if (token.len() > 0) begin
            if (key.len() == 0) begin
              key = token;
              case_data[key] = {};
            end else begin
              void'($sscanf(token, "%h", value));
              case_data[key].push_back(value);
            end
            token = "";
          end
        end else begin
          token = {token, text.substr(i, i)};
        end
      end
      count++;
    end
    $fclose(handle);
    note($sformatf("read %0d entries from tests/cases/%s.txt", count, name));
  endtask

  function automatic logic [31:0] get(string key, int index = 0);
    if (!case_data.exists(key) || case_data[key].size() <= index) begin
      $display("ERROR: case entry %s[%0d] missing", key, index);
      errors++;
      return '0;
    end
    return case_data[key][index];
  endfunction

  // SPI master, mode 0
  logic [31:0] control = '0;

  task automatic spi_frame(input bit write, input logic [6:0] address, input logic [31:0] wdata,
                           output logic [31:0] rdata, input int bits = 40, input bit opens_link = 1'b0,
                           input bit closes_link = 1'b0);
    logic [39:0] frame;
    frame = {write, address, wdata};
    rdata = '0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < bits; i++) begin
      spi_mosi = frame[39 - i];
      #(SPI_HALF);
      if (i == 39 && opens_link)
        source.open_link();
      spi_sclk = 1'b1;
      if (i == 39 && closes_link)
        close_link_later();
      if (i >= 8 && !write)
        rdata = {rdata[30:0], spi_miso};
      else if (spi_miso !== 1'b0)
        error($sformatf("spi_miso high outside the data of a read (bit %0d)", i + 1));
      #(SPI_HALF);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_GAP);
  endtask

  // The link must be closed 5 cycles and a synchronizer after the write takes effect
  task automatic close_link_later();
    fork
      begin
        #(5.0 * period + 70.0);
        source.ready_must_be_low = 1'b1;
      end
    join_none
  endtask

  task automatic write_reg(logic [6:0] address, logic [31:0] value);
    logic [31:0] unused;
    spi_frame(1'b1, address, value, unused);
  endtask

  task automatic read_reg(logic [6:0] address, output logic [31:0] value);
    spi_frame(1'b0, address, '0, value);
  endtask

  task automatic expect_reg(logic [6:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] value;
    read_reg(address, value);
    if ((value & mask) !== (expected & mask))
      error($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h",
                      what, address, value, expected, mask));
  endtask

  task automatic command(logic [31:0] bits);
    logic [31:0] unused;
    spi_frame(1'b1, COMMAND, bits, unused, 40, 1'b0, (bits & DP_RESET) != 0);
    if ((bits & DP_RESET) != 0)
      control &= ~LINK_ENABLE;
  endtask

  // Write CONTROL; every write that sets link_enable opens the link
  task automatic set_control(logic [31:0] value);
    logic [31:0] unused;
    bit opens;
    opens = (value & LINK_ENABLE) != 0 && (value & (LINK_RESET | DP_HOLD)) == 0;
    spi_frame(1'b1, CONTROL, value, unused, 40, opens, !opens);
    control = opens ? value : value & ~LINK_ENABLE;
  endtask

  // Reset the datapath and wait for the estimator to initialize its sets
  task automatic datapath_reset();
    command(DP_RESET);
    wait_cycles(1100);
    expect_reg(STATUS, COEFF_READY | PRINTING, COEFF_READY, "coeff_ready after the datapath reset");
  endtask

  task automatic read_store(int address, output logic [31:0] value);
    write_reg(COEF_ADDR, 32'(address));
    command(COEF_READ);
    read_reg(COEF_DATA, value);
  endtask

  task automatic expect_store(int address, logic [31:0] expected, string what);
    logic [31:0] value;
    read_store(address, value);
    if (value !== expected)
      error($sformatf("%s: store word %0d (set %0d word %0d) reads %08h, expected %08h",
                      what, address, address / 16, address % 16, value, expected));
  endtask

  task automatic clear_flags();
    write_reg(FLAGS, 32'hFFF);
  endtask

  // Estimator and geometry registers from a case
  task automatic write_settings(string prefix);
    write_reg(LAMBDA, get({prefix, ".lambda"}));
    write_reg(INV_LAMBDA, get({prefix, ".inv_lambda"}));
    write_reg(COV_INIT, get({prefix, ".cov_init"}));
    for (int i = 0; i < 4; i++)
      write_reg(NOMINAL_R + 7'(i), get({prefix, ".nominal"}, i));
    write_phi({prefix, ".phi"});
    for (int k = 0; k < 4; k++)
      write_reg(T_NOM0 + 7'(k), get({prefix, ".t_nom"}, k));
    write_reg(MARKS_PER_REV, get({prefix, ".marks_per_rev"}));
  endtask

  task automatic write_phi(string key);
    for (int n = 0; n < 16; n++)
      write_reg(PHI + 7'(n), get(key, n));
  endtask

  // Chip reset at the pad
  task automatic chip_reset(real length = 200.0);
    rst_n = 1'b0;
    source.ready_must_be_low = 1'b1;
    control = '0;
    #(length);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    #(150.0);
  endtask

  // Pulse rst_n twice, so that every synchronized reset falls once after it has been high.
  // The spi run checks the registers after the single power-up pulse.
  task automatic power_up();
    #(50.0);
    source.ready_must_be_low = 1'b1;
    chip_reset(200.0);
    chip_reset(200.0);
    monitor.arm();
  endtask

  // Switch test mode with both clocks stopped low
  task automatic enter_test_mode();
    monitor.armed = 1'b0;
    @(negedge core_clk);
    core_running = 1'b0;
    wait (test_clk == 1'b0);
    test_running = 1'b0;
    #(50.0);
    test_mode = 1'b1;
    #(50.0);
    test_running = 1'b1;
  endtask

  task automatic leave_test_mode();
    wait (test_clk == 1'b0);
    test_running = 1'b0;
    #(50.0);
    test_mode = 1'b0;
    #(50.0);
    core_running = 1'b1;
    #(200.0);
    test_running = 1'b1;
    monitor.arm();
  endtask

  task automatic test_cycles(int count);
    repeat (count) @(posedge test_clk);
  endtask

  // Polygon and sensors
  realtime bd_times [$];
  string   bd_groups [$];
  int      bd_offsets [4] = '{0, 0, 0, 0};
  realtime mark_times [4] = '{0.0, 0.0, 0.0, 0.0};

  task automatic drive_bd(string group);
    bd = 1'b1;
    bd_times.push_back($realtime);
    bd_groups.push_back(group);
    fork
      begin
        wait_cycles(8);
        bd = 1'b0;
      end
    join_none
  endtask

  task automatic schedule_bd(longint at, string group = "");
    fork
      begin
        wait_until_cycle(at);
        drive_bd(group);
      end
    join_none
  endtask

  task automatic schedule_mark(int sensor, longint at);
    fork
      begin
        wait_until_cycle(at);
        mark[sensor] = 1'b1;
        mark_times[sensor] = $realtime;
        wait_cycles(8);
        mark[sensor] = 1'b0;
      end
    join_none
  endtask

  task automatic schedule_index(longint at);
    fork
      begin
        wait_until_cycle(at);
        facet_index = 1'b1;
        wait_cycles(8);
        facet_index = 1'b0;
      end
    join_none
  endtask

  realtime irq_rise_time = 0.0;
  always @(posedge irq)
    irq_rise_time = $realtime;

  // Line checks against the model
  int      lines_checked = 0;
  int      group_lines [string];
  int      group_variant [string];
  bit      abort_allowed = 1'b0;
  int      cut_lines = 0;
  int      worst_latency = 0;
  int      longest_line = 0;
  int      shortest_line = 0;

  function automatic int bd_index_before(realtime at);
    int found;
    found = -1;
    for (int i = 0; i < bd_times.size(); i++)
      if (bd_times[i] <= at)
        found = i;
    return found;
  endfunction

  // First symbols of a line, pixel 0 on the left
  function automatic string head_text(logic [HEAD*4-1:0] head);
    string text;
    text = "";
    for (int index = 0; index < HEAD; index++)
      text = {text, $sformatf("%h", head[4 * index +: 4])};
    return text;
  endfunction

  task automatic check_line(int beam, realtime start, realtime stop, int count, logic [31:0] signature,
                            logic [SEGMENTS*32-1:0] segments, logic [HEAD*4-1:0] head);
    int    index;
    string group;
    string key;
    int    latency;
    int    length;
    int    whole;
    bit    matched;
    int    variant;
    string candidate;

    index = bd_index_before(start);
    group = index >= 0 ? bd_groups[index] : "";
    if (group == "") begin
      error($sformatf("beam %0d printed a line at %0.1f ns that no bd of the test asked for", beam, start));
      return;
    end

    // Measure from the bd pad edge and along the line
    latency = cycles_between(bd_times[index], start) - bd_offsets[beam];
    if (bd_offsets[beam] == 0 && latency > worst_latency)
      worst_latency = latency;
    if (latency > 12)
      error($sformatf("beam %0d: bd to first pixel took %0d core cycles", beam, latency));
    length = cycles_between(start, stop);

    key = $sformatf("line.%s.%0d", group, beam);
    if (count != LINE_PIXELS) begin
      if (!abort_allowed) begin
        error($sformatf("beam %0d line of %s has %0d symbols", beam, group, count));
        return;
      end
      whole = count / SEGMENT_PIXELS;
      for (int segment = 0; segment < whole; segment++)
        if (segments[32 * segment +: 32] !== get(key, 1 + segment))
          error($sformatf("beam %0d cut line of %s: segment %0d differs from the model", beam, group, segment));
      cut_lines++;
      note($sformatf("beam %0d line of %s cut after %0d symbols, %0d whole segments checked",
                     beam, group, count, whole));
      return;
    end
    if (length > longest_line)
      longest_line = length;
    if (shortest_line == 0 || length < shortest_line)
      shortest_line = length;
    if (length != LINE_CYCLES)
      error($sformatf("beam %0d line of %s lasted %0d core cycles", beam, group, length));

    matched = 1'b0;
    variant = 0;
    foreach (case_data[candidate]) begin
      if (candidate == key || candidate == {key, ".alt"}) begin
        if (case_data[candidate][0] === signature) begin
          matched = 1'b1;
          variant = candidate == key ? 0 : 1;
        end
      end
    end
    if (!case_data.exists(key)) begin
      error({"no model line for ", key});
      return;
    end
    if (matched) begin
      group_variant[key] = variant;
    end else begin
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        if (segments[32 * segment +: 32] !== get(key, 1 + segment)) begin
          error($sformatf("beam %0d line of %s differs from the model, first in pixels %0d to %0d",
                          beam, group, segment * SEGMENT_PIXELS, (segment + 1) * SEGMENT_PIXELS - 1));
          break;
        end
      end
      error($sformatf("beam %0d line of %s: signature %08h, model %08h, first symbols %s",
                      beam, group, signature, get(key), head_text(head)));
    end
    lines_checked++;
    if (group_lines.exists(group))
      group_lines[group]++;
    else
      group_lines[group] = 1;
    note($sformatf("beam %0d line of %s %s (%0d cycles from bd)", beam, group,
                   matched ? (variant ? "matches the model's other set" : "matches the model") : "FAILS",
                   latency));
  endtask

  initial begin
    forever begin
      #(64.0 * 8.33);
      while (monitor.done_beam.size() > 0) begin
        check_line(monitor.done_beam.pop_front(), monitor.done_start.pop_front(),
                   monitor.done_stop.pop_front(), monitor.done_count.pop_front(),
                   monitor.done_signature.pop_front(), monitor.done_segments.pop_front(),
                   monitor.done_head.pop_front());
      end
    end
  end

  task automatic expect_lines(string group, int count);
    int seen;
    seen = group_lines.exists(group) ? group_lines[group] : 0;
    if (seen != count)
      error($sformatf("%s: %0d lines printed, expected %0d", group, seen, count));
  endtask

  // Wait until the lines of a group have been printed and checked
  task automatic wait_group(string group, int count, real timeout_us = 1000.0);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while ((group_lines.exists(group) ? group_lines[group] : 0) < count && $realtime < limit)
      #(1000.0);
    expect_lines(group, count);
  endtask

  task automatic wait_irq(realtime after, real timeout_us);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (!(irq && irq_rise_time >= after) && $realtime < limit)
      #(period);
  endtask

  // Sustained printing with an estimator batch in facet 7 and another in facet 0
  task automatic run_workload();
    longint start;
    longint bd_cycle [11];
    int image_lines;
    logic [31:0] value;
    int mark_to_coeff;
    realtime power_from;

    deadline = 4.0e6;
    load_case("workload");
    power_up();

    note("setting up the estimator and the image");
    write_settings("first");
    image_lines = int'(get("image_lines"));
    write_reg(IMAGE_LINES, 32'(image_lines));
    for (int beam = 0; beam < 4; beam++)
      write_reg(BEAM_OFFSET0 + 7'(beam), '0);
    write_reg(IRQ_MASK, EST_REINIT);
    datapath_reset();

    note("starting the source");
    source.restart(0);
    source.stop_line = image_lines;
    source.gap_percent = 12;
    source.enabled = 1'b1;
    set_control(LINK_ENABLE | EST_ENABLE | IRQ_ENABLE);

    // Plan the polygon: bd 1 to 7 count facets 1 to 7, bd 8 to 10 print
    start = cycle + 200;
    for (int k = 1; k <= 9; k++)
      bd_cycle[k] = start + longint'(k - 1) * BD_PERIOD;
    bd_cycle[10] = bd_cycle[9] + BD_PERIOD + 1;
    for (int k = 1; k <= 7; k++)
      schedule_bd(bd_cycle[k]);
    schedule_bd(bd_cycle[8], "workload.p0");
    schedule_bd(bd_cycle[9], "workload.p1");
    schedule_bd(bd_cycle[10], "workload.p2");
    for (int sensor = 0; sensor < 4; sensor++)
      schedule_mark(sensor, bd_cycle[7] + longint'(get("first.marks", sensor)));
    schedule_index(bd_cycle[7] + 1000);
    schedule_index(bd_cycle[8] + 1000);

    // Measure the first batch: sensor 3 drives set 31 to reinitialize, and est_reinit raises irq.
    // Set 31 is the last set of the batch, so the irq edge marks its write, with the flag and
    // irq registers (at most 3 cycles) included in the figure.
    wait_until_cycle(bd_cycle[7] + 600);
    note("facet 7: batch running, printing armed for the next facet");
    command(PRINT_START);
    wait_irq(mark_times[3], 300.0);
    if (!irq) begin
      error("no irq from est_reinit after the facet 7 batch");
      mark_to_coeff = 999999;
    end else begin
      mark_to_coeff = cycles_between(mark_times[3], irq_rise_time);
    end
    note($sformatf("last mark to set 31 written: %0d core cycles", mark_to_coeff));
    expect_store(16 * 31 + 15, get("first.set31", 15), "set 31 valid bit after the batch");
    expect_store(16 * 31 + 4, get("first.set31", 4), "set 31 reinitialized P00");
    expect_store(16 * 31 + 3, get("first.set31", 3), "set 31 reinitialized pitch");
    write_reg(FLAGS, EST_REINIT);
    if (irq)
      error("irq still high after est_reinit was cleared");

    // Switch sensor 3 to a normal regression vector for the facet 0 batch
    set_control(LINK_ENABLE | IRQ_ENABLE);
    write_phi("second.phi");
    set_control(LINK_ENABLE | EST_ENABLE | IRQ_ENABLE);
    for (int sensor = 0; sensor < 4; sensor++)
      schedule_mark(sensor, bd_cycle[8] + longint'(get("second.marks", sensor)));

    wait_until_cycle(bd_cycle[8]);
    power_from = $realtime;
    note("printing base 0, facet 0");
    wait_group("workload.p0", 4, 300.0);
    note("printing base 4, facet 0 with updated sets");
    for (int beam = 0; beam < 4; beam++)
      for (int word = 0; word < 16; word++)
        if (word < 4 || word >= 14)
          expect_store(128 * beam + word, get($sformatf("second.set%0d", 8 * beam), word),
                       "facet 0 set after the second batch");
    wait_group("workload.p1", 4, 300.0);
    note("printing base 8, facet 1");
    wait_group("workload.p2", 4, 300.0);
    expect_reg(FLAGS, 32'hFFF, get("flags"), "flags after printing");
    expect_reg(BASE_LINE, 32'hFFFF, 8, "base line");

    $display("FIGURE line_cycles %0d", longest_line);
    $display("FIGURE bd_to_pixel_cycles %0d", worst_latency);
    $display("FIGURE mark_to_coeff_cycles %0d", mark_to_coeff);
    $display("FIGURE power_from_ns %0d", int'(power_from));
    $display("FIGURE power_to_ns %0d", int'(bd_times[bd_times.size() - 1]));
    if (shortest_line != LINE_CYCLES)
      error($sformatf("shortest line took %0d core cycles", shortest_line));
    if (mark_to_coeff > 30000)
      error($sformatf("last mark to coefficients took %0d core cycles", mark_to_coeff));
  endtask

  // Common steps
  task automatic start_source(int from_line, int stop_line, int gap_percent);
    source.junk = 1'b0;
    source.pause_at = -1;
    source.gap_percent = gap_percent;
    source.stop_line = stop_line;
    source.restart(from_line);
    source.enabled = 1'b1;
  endtask

  task automatic wait_source_line(int line, real timeout_us);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (source.line < line && $realtime < limit)
      #(200.0);
    if (source.line < line)
      error($sformatf("the source did not reach line %0d (at line %0d)", line, source.line));
  endtask

  task automatic wait_coeff_ready();
    logic [31:0] value;
    value = '0;
    for (int poll = 0; poll < 4 && (value & COEFF_READY) == 0; poll++)
      read_reg(STATUS, value);
    if ((value & COEFF_READY) == 0)
      error("coeff_ready did not rise after the datapath left reset");
  endtask

  // A bd edge that the chip must ignore; it is not a line start of its own
  task automatic schedule_early_bd(longint at);
    fork
      begin
        wait_until_cycle(at);
        bd = 1'b1;
        wait_cycles(8);
        bd = 1'b0;
      end
    join_none
  endtask

  // A bd that bounces: high 3 cycles, low 3, high again
  task automatic schedule_bounce(longint at, string group);
    fork
      begin
        wait_until_cycle(at);
        drive_bd(group);
        wait_cycles(3);
        bd = 1'b0;
        wait_cycles(3);
        bd = 1'b1;
        wait_cycles(8);
        bd = 1'b0;
      end
    join_none
  endtask

  // Frame whose 40th rising spi_sclk edge falls at a given time
  task automatic wait_frame_start(realtime fortieth_edge);
    if (fortieth_edge - 3950.0 < $realtime)
      error("frame scheduled in the past");
    else
      #(fortieth_edge - 3950.0 - $realtime);
  endtask

  // Wait for an img_clk edge that took transfer 4w+1 of the link count, on a link that runs at full rate
  task automatic word_edge(output realtime aligned);
    longint count;
    aligned = 0.0;
    for (int tries = 0; tries < 2000; tries++) begin
      @(posedge img_clk);
      #0.5;
      count = source.accepted - source.accepted_base;
      if (source.accept_time == $realtime - 0.5 && count >= 24 && count % 4 == 2) begin
        aligned = source.accept_time;
        return;
      end
    end
    error("the link does not run, no FIFO word to align a reset with");
  endtask

  task automatic expect_transfers(real within_us, string what);
    longint count_before;
    count_before = source.accepted;
    wait_us(within_us);
    if (source.accepted == count_before)
      error({"no transfer accepted after ", what});
  endtask

  task automatic expect_idle_video(string what);
    if (vid_lv !== 4'h0 || vid_data !== 16'h0)
      error($sformatf("%s: vid_lv %b vid_data %h", what, vid_lv, vid_data));
  endtask

  // Start, stop, underrun, image end, and resets in the middle of printing
  task automatic run_start();
    longint b [12];
    logic [31:0] value;
    int restart_line;
    int period_two;
    realtime accept_at;

    deadline = 4.0e6;
    load_case("start");
    power_up();

    note("start: first image, printing from base 0");
    write_reg(IMAGE_LINES, get("first.image_lines"));
    start_source(0, int'(get("first.image_lines")), 10);
    set_control(LINK_ENABLE);
    command(PRINT_START);
    expect_reg(STATUS, PRINTING | IMAGE_DONE, PRINTING, "printing right after print_start");
    b[1] = cycle + 7200;
    b[2] = b[1] + BD_PERIOD;
    b[3] = b[2] + BD_PERIOD;
    schedule_bd(b[1]);
    schedule_bd(b[2], "start.a0");
    schedule_bd(b[3], "start.a4");
    wait_until_cycle(b[2] + 200);
    expect_reg(BASE_LINE, 32'hFFFF, 0, "base line of the first print");
    wait_group("start.a0", 4);

    note("start: datapath reset in the middle of the line at base 4");
    wait_until_cycle(b[3] + 1000);
    expect_reg(BASE_LINE, 32'hFFFF, 4, "base line of the second print");
    read_reg(WRITER_LINE, value);
    if (value[15:0] < 10)
      error($sformatf("writer at line %0d during base 4, expected 10 or more", value[15:0]));
    // Load the sets of the second image with the reset
    for (int i = 0; i < 4; i++)
      write_reg(NOMINAL_R + 7'(i), get("second.nominal", i));
    wait_until_cycle(b[3] + 15000);
    abort_allowed = 1'b1;
    command(DP_RESET);
    expect_idle_video("right after the datapath reset");
    wait_us(2.0);
    abort_allowed = 1'b0;
    if (cut_lines != 4)
      error($sformatf("%0d lines were cut by the datapath reset, expected 4", cut_lines));
    expect_reg(BASE_LINE, 32'hFFFF, 0, "base line after the datapath reset");
    expect_reg(WRITER_LINE, 32'hFFFF, 0, "writer line after the datapath reset");
    expect_reg(STATUS, PRINTING | IMAGE_DONE | COEFF_READY, COEFF_READY, "status after the datapath reset");

    note("start: second image with swept coefficients, base held until lines 0 to 5 are complete");
    period_two = BD_PERIOD + int'(get("second.offsets", 3));
    write_reg(IMAGE_LINES, get("second.image_lines"));
    for (int beam = 0; beam < 4; beam++) begin
      bd_offsets[beam] = int'(get("second.offsets", beam));
      write_reg(BEAM_OFFSET0 + 7'(beam), 32'(bd_offsets[beam]));
    end
    start_source(0, 6, 10);
    source.pause_at = 5 * LINE_TRANSFERS + LINE_TRANSFERS - 1;
    set_control(LINK_ENABLE);
    command(PRINT_START);
    b[4] = cycle + 200;
    for (int k = 5; k <= 11; k++)
      b[k] = b[4] + longint'(k - 4) * period_two;
    schedule_bd(b[4]);
    schedule_bd(b[5]);
    schedule_bd(b[6], "start.b0");
    schedule_bd(b[7]);
    schedule_bd(b[8], "start.c0");
    schedule_bd(b[9], "start.c4");
    schedule_bd(b[10], "start.c8");
    schedule_bd(b[11]);
    wait_until_cycle(b[5] + 100);
    expect_reg(BASE_LINE, 32'hFFFF, 0, "base line while line 5 is incomplete");
    expect_reg(STATUS, PRINTING, PRINTING, "printing while the start waits");

    // Link reset right after the last transfer of line 5, before the writer can complete it
    note("start: link reset at the end of line 5");
    accept_at = source.edge_after($realtime + 4500.0);
    fork
      begin
        #(accept_at - 38.0 - $realtime);
        source.gap_percent = 0;
        source.pause_at = -1;
      end
    join_none
    wait_frame_start(accept_at + 1.0);
    set_control(LINK_RESET);
    if (source.accept_time != accept_at || source.accept_line != 5 || source.accept_transfer != LINE_TRANSFERS - 1)
      error($sformatf("the last transfer of line 5 was not taken at %0.1f ns (line %0d transfer %0d at %0.1f ns)",
                      accept_at, source.accept_line, source.accept_transfer, source.accept_time));
    set_control(0);
    read_reg(WRITER_LINE, value);
    restart_line = int'(value[15:0]);
    note($sformatf("start: WRITER_LINE reads %0d after the link reset", restart_line));
    if (restart_line != 5 && restart_line != 6)
      error($sformatf("WRITER_LINE reads %0d after the link reset, expected 5 (or 6 if line 5 was complete)",
                      restart_line));
    wait_us(2.0);
    source.restart(restart_line);
    set_control(LINK_ENABLE);
    if (restart_line == 5)
      expect_transfers(2.0, "the link was enabled again");

    // Stop after beams 0 to 2 have started and before beam 3 does
    wait_until_cycle(b[6] + 100 - 475);
    command(PRINT_STOP);
    expect_reg(STATUS, PRINTING, 0, "printing after print_stop");
    wait_group("start.b0", 3);
    expect_reg(BASE_LINE, 32'hFFFF, 0, "base line after print_stop");

    note("start: printing again from the same base line");
    wait_until_cycle(b[7] + 1000);
    command(PRINT_START);
    wait_group("start.c0", 4);
    wait_group("start.c4", 4);
    expect_reg(FLAGS, 32'hFFF, get("c4.flags"), "underrun of lines 6 and 7 on every beam");
    clear_flags();
    wait_group("start.c8", 4);
    wait_until_cycle(b[11] + 200);
    expect_reg(FLAGS, 32'hFFF, 0, "flags after lines outside the image");
    expect_reg(BASE_LINE, 32'hFFFF, 12, "base line at the end of the image");
    expect_reg(STATUS, PRINTING | IMAGE_DONE, IMAGE_DONE, "status at the end of the image");
    wait_cycles(400);
    expect_idle_video("after the end of the image");
  endtask

  // Every reset alone and together, at its minimum length and at every phase of a FIFO word
  task automatic run_reset();
    realtime aligned;
    realtime target;
    logic [31:0] value;
    logic [31:0] held;
    logic [31:0] code;
    longint b1;
    int expected_line;

    deadline = 3.0e6;
    load_case("reset");
    note("reset: random link phase and random data from time 0");
    source.junk = 1'b1;
    source.gap_percent = 25;
    source.stop_line = 1 << 30;
    source.enabled = 1'b1;
    power_up();
    set_control(LINK_ENABLE);
    expect_transfers(2.0, "the first link enable");
    source.gap_percent = 0;

    note("reset: rst_n for 160 ns at each core cycle of a FIFO word");
    for (int step = 0; step < 12; step++) begin
      word_edge(aligned);
      #(aligned + 21.0 + real'(step) * period - $realtime);
      rst_n = 1'b0;
      source.ready_must_be_low = 1'b1;
      control = '0;
      #(160.0);
      rst_n = 1'b1;
      #(100.0);
      set_control(LINK_ENABLE);
      expect_transfers(1.0, "rst_n");
    end
    expect_reg(WRITER_LINE, 32'hFFFF, 0, "writer line after rst_n");

    note("reset: datapath reset at each core cycle of a FIFO word");
    for (int i = 0; i < 4; i++)
      write_reg(NOMINAL_R + 7'(i), get("nominal", i));
    write_reg(IMAGE_LINES, get("image_lines"));
    for (int step = 0; step < 12; step++) begin
      word_edge(aligned);
      target = aligned + 20.0 + 80.0 * 52.0 + real'(step) * period;
      wait_frame_start(target);
      command(DP_RESET);
      wait_cycles(40);
      set_control(LINK_ENABLE);
      expect_transfers(1.0, "the datapath reset");
    end
    wait_coeff_ready();
    expect_reg(BASE_LINE, 32'hFFFF, 0, "base line after the datapath reset");

    note("reset: link reset and datapath hold together");
    read_store(0, held);
    if (held !== get("nominal"))
      error($sformatf("set 0 R reads %08h after the datapath resets, expected NOMINAL_R %08h", held, get("nominal")));
    set_control(LINK_RESET | DP_HOLD | LINK_ENABLE);
    expect_reg(CONTROL, 32'h1F, LINK_RESET | DP_HOLD, "link_enable cleared while both resets are on");
    write_reg(COEF_ADDR, 4);
    command(COEF_READ);
    expect_reg(COEF_DATA, 32'hFFFFFFFF, held, "coef_read while the datapath is in reset");
    set_control(DP_HOLD | LINK_ENABLE);
    wait_us(2.0);
    expect_reg(CONTROL, 32'h1F, DP_HOLD, "link_enable cleared while dp_hold is on");
    expect_reg(STATUS, LINK_READY, 0, "link_ready while dp_hold is on");
    set_control(LINK_RESET | LINK_ENABLE);
    wait_us(2.0);
    wait_coeff_ready();
    expect_reg(CONTROL, 32'h1F, LINK_RESET, "link_enable cleared while link_reset is on");
    expect_reg(WRITER_LINE, 32'hFFFF, 0, "writer line after dp_hold");

    // One write ends the link reset and opens the link, so the source sends in its first cycles
    note("reset: filling the store with a link reset at each core cycle of a FIFO word");
    start_source(0, int'(get("image_lines")), 0);
    set_control(LINK_ENABLE);
    for (int step = 0; step < 12; step++) begin
      while (source.line < step / 4 || source.transfer < 300 + 400 * (step % 4))
        #(200.0);
      word_edge(aligned);
      target = aligned + 20.0 + 80.0 * 52.0 + real'(step) * period;
      wait_frame_start(target);
      set_control(LINK_RESET);
      expected_line = source.accept_line;
      read_reg(WRITER_LINE, value);
      if (value[15:0] != expected_line)
        error($sformatf("WRITER_LINE reads %0d after a link reset in line %0d", value[15:0], expected_line));
      source.restart(int'(value[15:0]));
      set_control(LINK_ENABLE);
    end

    note("reset: printing at base 0 after the resets");
    command(PRINT_START);
    wait_source_line(6, 600.0);
    b1 = cycle + 100;
    schedule_bd(b1);
    schedule_bd(b1 + BD_PERIOD, "reset.p0");
    wait_until_cycle(b1 + BD_PERIOD);
    wait_group("reset.p0", 4);
    expect_reg(FLAGS, 32'hFFF, get("flags"), "flags after printing");

    // Raise test_mode while a calibration on request still runs, then pulse rst_n. The
    // calibration ends on test_clk and must leave the code alone, and the sets initialized
    // after the pulse must not reach the store, because the SRAMs are disabled in test modes.
    note("reset: calibration and rst_n in test mode keep the code and the store");
    expect_reg(STATUS, CAL_DONE, CAL_DONE, "calibration done before test mode");
    read_reg(CAL_CODE, code);
    note($sformatf("reset: stagger code %0d", code));
    source.enabled = 1'b0;
    source.ready_must_be_low = 1'b0;
    command(CALIBRATE);
    enter_test_mode();
    test_cycles(600);

    // Release rst_n clear of the test_clk edges
    #(10.0);
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    test_cycles(1100);
    leave_test_mode();
    expect_reg(CAL_CODE, 32'hF, code, "stagger code after test mode");
    expect_store(0, get("nominal", 0), "set 0 R after test mode");
    expect_store(16 * 31 + 3, get("nominal", 3), "set 31 P after test mode");

    note("reset: the link after rst_n in func mode");
    chip_reset(160.0);
    source.restart(0);
    source.enabled = 1'b1;
    set_control(LINK_ENABLE);
    expect_transfers(1.0, "the reset after test mode");
  endtask

  // Beam detect: bounce, early edges, facet numbering and the latency to the first pixel
  task automatic run_bd();
    longint b [10];
    int facet;
    int offset;
    logic [31:0] value;
    int count;

    deadline = 3.0e6;
    load_case("bd");
    power_up();
    write_reg(IMAGE_LINES, get("image_lines"));
    write_reg(MARKS_PER_REV, 0);
    start_source(0, int'(get("image_lines")), 10);
    set_control(LINK_ENABLE | EST_ENABLE);
    command(PRINT_START);

    // Plan the polygon: bd 3 is one cycle late for the other vid_clk phase, bd 4 comes 20 cycles late
    b[1] = cycle + 7200;
    b[2] = b[1] + BD_PERIOD;
    b[3] = b[2] + BD_PERIOD + 1;
    b[4] = b[3] + BD_PERIOD + 20;
    for (int k = 5; k <= 8; k++)
      b[k] = b[k - 1] + BD_PERIOD;
    schedule_bd(b[1]);
    schedule_bounce(b[2], "bd.p0");
    schedule_bd(b[3], "bd.p4");
    schedule_early_bd(b[3] + 15000);
    schedule_early_bd(b[3] + BD_PERIOD - 1);
    for (int k = 4; k <= 8; k++)
      schedule_bd(b[k]);
    count = int'(get("index.count"));
    for (int i = 0; i < count; i++)
      schedule_index(b[int'(get($sformatf("index.%0d", i), 0))] + longint'(signed'(get($sformatf("index.%0d", i), 1))));
    for (int k = 1; k <= 8; k++)
      schedule_mark(0, b[k] + longint'(get("mark.offsets", k)));

    for (int k = 1; k <= 8; k++) begin
      offset = int'(get("mark.offsets", k));
      wait_until_cycle(b[k] + offset + 100);
      facet = int'(get("facets", k - 1));
      read_store(16 * facet + 14, value);
      if (value[31:16] < offset - 1 || value[31:16] > offset + 1) begin
        error($sformatf("bd %0d: set %0d holds mark time %0d, expected facet %0d with mark time %0d",
                        k, facet, value[31:16], facet, offset));
        for (int other = 0; other < 8; other++) begin
          read_store(16 * other + 14, value);
          if (value[31:16] >= offset - 1 && value[31:16] <= offset + 1)
            note($sformatf("bd %0d: its mark is in facet %0d", k, other));
        end
      end else begin
        note($sformatf("bd %0d is facet %0d", k, facet));
      end
      if (k == 2) begin
        expect_reg(FLAGS, EARLY_BD, EARLY_BD, "early_bd after a bouncing bd");
        write_reg(FLAGS, EARLY_BD);
      end
      if (k == 3) begin
        expect_reg(FLAGS, EARLY_BD, EARLY_BD, "early_bd after an edge in the middle of the line");
        write_reg(FLAGS, EARLY_BD);
        expect_reg(BASE_LINE, 32'hFFFF, 4, "base line after an early bd");
      end
      if (k == 4) begin
        expect_reg(FLAGS, EARLY_BD, EARLY_BD, "early_bd after an edge one cycle short");
        expect_reg(BASE_LINE, 32'hFFFF, 8, "base line at the end of the image");
        expect_reg(STATUS, PRINTING | IMAGE_DONE, IMAGE_DONE, "status at the end of the image");
      end
    end
    expect_lines("bd.p0", 4);
    expect_lines("bd.p4", 4);
    expect_reg(FLAGS, UNDERRUN | RANGE_FLAGS, 0, "no underrun or range flag");
    note($sformatf("bd: worst bd to first pixel %0d core cycles", worst_latency));

    // Marks that arrive while a batch runs wait in the queue; the ninth finds it full
    note("bd: mark queue overflow during a batch");
    write_reg(MARKS_PER_REV, 1);
    write_reg(FLAGS, 32'hFFF);
    b[9] = cycle + 100;
    schedule_mark(1, b[9]);
    for (int number = 0; number < 10; number++)
      schedule_mark(2 + number % 2, b[9] + 100 + 10 * number);
    wait_until_cycle(b[9] + 400);
    expect_reg(FLAGS, 32'hFFF, MARK_OVERFLOW, "marks during a batch");
    write_reg(FLAGS, MARK_OVERFLOW);
    expect_reg(FLAGS, 32'hFFF, 0, "mark_overflow cleared");
  endtask

  // Estimator: update racing the engine loads, numeric extremes and read-back
  task automatic run_estimator();
    longint b [8];
    logic [31:0] value;

    deadline = 4.0e6;
    load_case("estimator");
    power_up();

    note("estimator: racing update");
    write_settings("race");
    datapath_reset();
    write_reg(IMAGE_LINES, get("image_lines"));
    start_source(0, int'(get("image_lines")), 10);
    set_control(LINK_ENABLE | EST_ENABLE);
    command(PRINT_START);
    b[1] = cycle + 7200;
    for (int k = 2; k <= 6; k++)
      b[k] = b[k - 1] + BD_PERIOD;
    schedule_index(b[1] - 2000);
    schedule_bd(b[1]);
    schedule_bd(b[2], "est.p0");
    schedule_bd(b[3], "est.race");
    schedule_bd(b[4], "est.after");
    schedule_bd(b[5], "est.hold");
    schedule_bd(b[6], "est.range");
    for (int k = 2; k <= 5; k++)
      schedule_index(b[k] + 1000);
    for (int sensor = 0; sensor < 4; sensor++)
      schedule_mark(sensor, b[2] + longint'(get("race.marks", sensor)));
    wait_group("est.p0", 4);
    wait_group("est.race", 4);
    for (int beam = 0; beam < 4; beam++) begin
      string key;
      key = $sformatf("line.est.race.%0d", beam);
      if (group_variant.exists(key))
        note($sformatf("estimator: beam %0d took its %s set at the racing load", beam,
                       group_variant[key] ? "old" : "new"));
    end

    // Wait out the 30,000 cycles that the update may take, then set up the extremes
    if (cycle < b[2] + longint'(get("race.marks", 3)) + 30000)
      wait_until_cycle(b[2] + longint'(get("race.marks", 3)) + 30000);
    note("estimator: numeric extremes");
    set_control(LINK_ENABLE);
    write_phi("extreme.phi");
    for (int k = 0; k < 4; k++)
      write_reg(T_NOM0 + 7'(k), get("extreme.t_nom", k));
    set_control(LINK_ENABLE | EST_ENABLE);
    for (int sensor = 0; sensor < 4; sensor++)
      schedule_mark(sensor, b[5] + longint'(get("extreme.marks", sensor)));
    wait_group("est.after", 4);
    expect_reg(FLAGS, 32'hFFF, get("race.flags"), "flags after the racing update");
    wait_group("est.hold", 4);
    wait_until_cycle(b[6] + 100);
    for (int beam = 0; beam < 4; beam++)
      for (int word = 0; word < 16; word++)
        if (word < 5 || word == 8 || word == 11 || word >= 13)
          expect_store(128 * beam + word, get($sformatf("extreme.set%0d", 8 * beam), word),
                       "set after the extreme update");
    wait_group("est.range", 4);
    expect_reg(FLAGS, 32'hFFF, get("extreme.flags"), "flags after the extreme update");
  endtask

  // Poll STATUS until the memory test ends
  task automatic wait_mbist(output logic [31:0] status, output int polls);
    polls = 0;
    status = MBIST_BUSY;
    while ((status & MBIST_BUSY) != 0 && polls < 60) begin
      wait_us(5.0);
      read_reg(STATUS, status);
      polls++;
    end
  endtask

  // Memory test refused while printing, then run under dp_hold, then printing and an update
  task automatic run_mbist();
    longint b [8];
    logic [31:0] value;
    int polls;

    deadline = 3.0e6;
    load_case("mbist");
    power_up();
    write_settings("setup");
    write_reg(IMAGE_LINES, get("image_lines"));
    datapath_reset();
    start_source(0, 6, 10);
    set_control(LINK_ENABLE | EST_ENABLE);
    command(PRINT_START);
    b[1] = cycle + 7200;
    b[2] = b[1] + BD_PERIOD;
    schedule_bd(b[1]);
    schedule_bd(b[2], "mbist.before");

    // Print at an offset of exactly +2.0 while line 6 is missing, and stop once the beams run
    note("mbist: start while printing");
    wait_until_cycle(b[2] + 1000);
    command(MBIST_START);
    expect_reg(FLAGS, 32'hFFF, MBIST_REFUSED, "mbist_start while printing, no flag from +2.0");
    expect_reg(STATUS, PRINTING | MBIST_BUSY | MBIST_DONE | MBIST_PASS, PRINTING, "status after a refused start");
    command(PRINT_STOP);
    wait_group("mbist.before", 4);
    expect_reg(FLAGS, 32'hFFF, MBIST_REFUSED, "flags after printing at +2.0");
    clear_flags();

    note("mbist: aborted run");
    set_control(DP_HOLD);
    expect_reg(STATUS, LINK_READY | PRINTING, 0, "link_ready and printing under dp_hold");
    command(MBIST_START);
    expect_reg(STATUS, MBIST_BUSY | MBIST_DONE | MBIST_PASS, MBIST_BUSY, "status of a running test");
    set_control(0);
    wait_us(1.0);
    expect_reg(STATUS, MBIST_BUSY | MBIST_DONE | MBIST_PASS, MBIST_DONE, "status after dp_hold was cleared");

    // Spend the first elements of a test in test mode. Every SRAM must fail, because the
    // SRAMs are disabled there.
    note("mbist: run with its first elements in test mode");
    set_control(DP_HOLD);
    expect_reg(STATUS, LINK_READY, 0, "link_ready under dp_hold");
    command(MBIST_START);
    enter_test_mode();
    test_cycles(2000);
    leave_test_mode();
    wait_mbist(value, polls);
    if ((value & (MBIST_BUSY | MBIST_DONE | MBIST_PASS)) != MBIST_DONE)
      error($sformatf("MBIST through test mode ended with STATUS %08h", value));
    expect_reg(MBIST_FAIL, 32'hFFFFFFFF, 32'h1FFF, "every SRAM failed in test mode");

    note("mbist: full run");
    command(MBIST_START);
    command(MBIST_START);
    wait_mbist(value, polls);
    if ((value & (MBIST_BUSY | MBIST_DONE | MBIST_PASS)) != (MBIST_DONE | MBIST_PASS))
      error($sformatf("MBIST ended with STATUS %08h", value));
    expect_reg(MBIST_FAIL, 32'hFFFFFFFF, 0, "no SRAM failed");
    expect_reg(FLAGS, MBIST_REFUSED, 0, "a second start while running is ignored");
    note($sformatf("mbist: done after about %0d us", polls * 9));

    note("mbist: released, the store must not print until refilled");
    set_control(0);
    wait_coeff_ready();
    expect_reg(BASE_LINE, 32'hFFFF, 0, "base line after MBIST");
    expect_reg(WRITER_LINE, 32'hFFFF, 0, "writer line after MBIST");
    source.enabled = 1'b0;
    set_control(LINK_ENABLE | EST_ENABLE);
    command(PRINT_START);
    b[3] = cycle + 200;
    b[4] = b[3] + BD_PERIOD;
    b[5] = b[4] + BD_PERIOD;
    schedule_bd(b[3]);
    schedule_bd(b[4]);
    schedule_bd(b[5], "mbist.after");
    schedule_mark(0, b[5] + longint'(get("mark")));
    wait_until_cycle(b[3] + 12000);
    start_source(0, int'(get("image_lines")), 0);
    wait_group("mbist.after", 4);

    note("mbist: estimator update after the test");
    for (int word = 0; word < 16; word++)
      if (word < 5 || word == 8 || word == 11 || word >= 13)
        expect_store(48 + word, get("update.set3", word), "set 3 after the update");

    note("mbist: rst_n clears the result of a passing test");
    source.enabled = 1'b0;
    set_control(DP_HOLD);
    command(MBIST_START);
    wait_mbist(value, polls);
    if ((value & (MBIST_BUSY | MBIST_DONE | MBIST_PASS)) != (MBIST_DONE | MBIST_PASS))
      error($sformatf("second MBIST ended with STATUS %08h", value));
    chip_reset();
    expect_reg(STATUS, MBIST_BUSY | MBIST_DONE | MBIST_PASS, 0, "MBIST status after rst_n");
    expect_reg(MBIST_FAIL, 32'hFFFFFFFF, 0, "MBIST fail bits after rst_n");
  endtask

  // Register map, reset values, W1C, short frames and frames across the release of rst_n
  function automatic logic [31:0] reset_value(logic [6:0] address);
    case (address)
      ID:            return 32'h4C564331;
      MARKS_PER_REV: return 32'd32;
      LAMBDA:        return 32'h0000FAE1;
      INV_LAMBDA:    return 32'h000104E0;
      COV_INIT:      return 32'h00010000;
      NOMINAL_R + 3: return 32'h40000000;
      default:       return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] writable(logic [6:0] address);
    if (address == IMAGE_LINES || (address >= BEAM_OFFSET0 && address <= BEAM_OFFSET0 + 3)
        || (address >= T_NOM0 && address <= T_NOM0 + 3))
      return 32'hFFFF;
    if (address == MARKS_PER_REV)
      return 32'hFF;
    if (address >= LAMBDA && address <= PHI + 15)
      return 32'hFFFFFFFF;
    if (address == COEF_ADDR)
      return 32'h1FF;
    if (address == IRQ_MASK)
      return 32'hFFF;
    return 32'h0;
  endfunction

  task automatic check_reset_values();
    logic [31:0] value;
    logic [6:0] address;
    for (int n = 0; n <= 8'h2C; n++) begin
      address = 7'(n);
      if (address == STATUS || address == CAL_CODE)
        continue;
      expect_reg(address, 32'hFFFFFFFF, reset_value(address), "reset value");
    end
    expect_reg(STATUS, 32'hFFFFFFFF, COEFF_READY | CAL_DONE, "STATUS after reset");
    // Expect the code that the simulation delays give: ten replica segments of
    // 1.086 ns plus 0.172 ns a step, and five 0.172 ns offsets, first miss the
    // three core periods (24.99 ns) at code 8.
    expect_reg(CAL_CODE, 32'hFFFFFFFF, 32'd8, "calibrated stagger code");
    for (int n = 8'h2D; n < 8'h80; n += 13)
      expect_reg(7'(n), 32'hFFFFFFFF, 0, "unused address");
  endtask

  task automatic spi_bits(logic [79:0] bits, int count, int release_after);
    spi_cs_n = 1'b0;
    for (int i = 0; i < count; i++) begin
      spi_mosi = bits[79 - i];
      #(SPI_HALF);
      spi_sclk = 1'b1;
      #(SPI_HALF);
      spi_sclk = 1'b0;
      if (i + 1 == release_after) begin
        #(10.0);
        rst_n = 1'b1;
      end
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_GAP);
  endtask

  task automatic run_spi();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [6:0] address;

    deadline = 2.0e6;
    source.ready_must_be_low = 1'b1;
    note("spi: reset values after the power-up reset");
    #(50.0);
    chip_reset(300.0);
    monitor.arm();
    wait_us(10.0);
    check_reset_values();

    note("spi: frame running when rst_n rises, its second half a complete write");
    rst_n = 1'b0;
    #(100.0);
    spi_bits({1'b1, IMAGE_LINES, 32'h1111, 1'b1, IMAGE_LINES, 32'h2222}, 80, 40);
    #(150.0);
    monitor.arm();
    expect_reg(IMAGE_LINES, 32'hFFFF, 0, "frame across the release of rst_n");

    note("spi: rst_n released in the middle of a frame");
    rst_n = 1'b0;
    #(200.0);
    spi_bits({1'b1, IMAGE_LINES, 32'h3333, 40'h0}, 40, 20);
    expect_reg(IMAGE_LINES, 32'hFFFF, 0, "frame with rst_n released at bit 20");

    note("spi: first frame 100 ns after rst_n rises");
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    #(100.0);
    write_reg(IMAGE_LINES, 32'h42);
    expect_reg(IMAGE_LINES, 32'hFFFF, 32'h42, "frame 100 ns after rst_n");

    note("spi: reset values after a later reset");
    chip_reset(200.0);
    wait_us(10.0);
    check_reset_values();

    note("spi: read and write of every register");
    for (int round = 0; round < 2; round++) begin
      pattern = round == 0 ? 32'hA5A5A5A5 : 32'h5A5A5A5A;
      for (int n = 0; n < 8'h80; n++) begin
        address = 7'(n);
        if (address == CONTROL || address == COMMAND || address == FLAGS)
          continue;
        if (writable(address) == 0 && (round > 0 || (n > 8'h2C && n % 13 != 3)))
          continue;
        write_reg(address, pattern);
        if (writable(address) != 0)
          expect_reg(address, 32'hFFFFFFFF, pattern & writable(address), "written value");
        else if (address != STATUS && address != CAL_CODE)
          expect_reg(address, 32'hFFFFFFFF, reset_value(address), "read-only or unused register after a write");
      end
    end
    chip_reset(200.0);
    expect_reg(COMMAND, 32'hFFFFFFFF, 0, "COMMAND reads 0");
    read_reg(CAL_CODE, value);
    command(CALIBRATE);
    wait_cycles(400);
    expect_reg(STATUS, CAL_DONE, CAL_DONE, "cal_done after a calibration on request");
    expect_reg(CAL_CODE, 32'hFFFFFFFF, value, "stagger code after a calibration on request");
    set_control(32'hFFFFFFFF);
    expect_reg(CONTROL, 32'hFFFFFFFF, LINK_RESET | EST_ENABLE | IRQ_ENABLE | DP_HOLD, "CONTROL with every bit written");
    set_control(LINK_ENABLE | EST_ENABLE | IRQ_ENABLE);
    expect_reg(CONTROL, 32'hFFFFFFFF, LINK_ENABLE | EST_ENABLE | IRQ_ENABLE, "CONTROL");
    set_control(0);
    expect_reg(CONTROL, 32'hFFFFFFFF, 0, "CONTROL cleared");

    note("spi: sticky flags, write 1 to clear, irq");
    drive_bd("");
    wait_cycles(100);
    drive_bd("");
    command(MBIST_START);
    expect_reg(FLAGS, 32'hFFFFFFFF, EARLY_BD | MBIST_REFUSED, "early_bd and mbist_refused");
    write_reg(FLAGS, 32'h0);
    expect_reg(FLAGS, 32'hFFFFFFFF, EARLY_BD | MBIST_REFUSED, "flags after writing 0");
    write_reg(IRQ_MASK, MBIST_REFUSED);
    if (irq !== 1'b0)
      error("irq high while irq_enable is 0");
    set_control(IRQ_ENABLE);
    if (irq !== 1'b1)
      error("irq low with mbist_refused set and unmasked");
    write_reg(FLAGS, EARLY_BD);
    expect_reg(FLAGS, 32'hFFFFFFFF, MBIST_REFUSED, "flags after clearing early_bd");
    if (irq !== 1'b1)
      error("irq fell when a masked-out flag was cleared");
    write_reg(IRQ_MASK, EARLY_BD);
    if (irq !== 1'b0)
      error("irq high with its flag masked");
    write_reg(IRQ_MASK, MBIST_REFUSED);
    if (irq !== 1'b1)
      error("irq low after unmasking mbist_refused");
    write_reg(FLAGS, MBIST_REFUSED);
    expect_reg(FLAGS, 32'hFFFFFFFF, 0, "flags after clearing mbist_refused");
    if (irq !== 1'b0)
      error("irq high with no flag set");

    note("spi: short and long frames");
    write_reg(IMAGE_LINES, 32'h42);
    for (int bits = 1; bits < 40; bits += 6) begin
      spi_frame(1'b1, IMAGE_LINES, 32'hBEEF, value, bits);
      expect_reg(IMAGE_LINES, 32'hFFFF, 32'h42, $sformatf("write frame of %0d bits", bits));
    end
    spi_frame(1'b1, IMAGE_LINES, 32'hBEEF, value, 39);
    expect_reg(IMAGE_LINES, 32'hFFFF, 32'h42, "write frame of 39 bits");
    spi_bits({1'b1, IMAGE_LINES, 32'h0077, 8'hFF, 32'h0}, 48, 0);
    expect_reg(IMAGE_LINES, 32'hFFFF, 32'h77, "write frame of 48 bits");
    spi_frame(1'b0, ID, '0, value, 20);
    expect_reg(ID, 32'hFFFFFFFF, 32'h4C564331, "ID after a short read");
  endtask

  // Video clock and launch phase, through every reset
  task automatic run_video();
    longint b [4];

    deadline = 2.0e6;
    load_case("video");
    power_up();
    write_reg(IMAGE_LINES, get("image_lines"));
    start_source(0, int'(get("image_lines")), 10);
    set_control(LINK_ENABLE);
    command(PRINT_START);
    b[1] = cycle + 7200;
    b[2] = b[1] + BD_PERIOD;
    schedule_bd(b[1]);
    schedule_bd(b[2], "video.p0");

    note("video: datapath reset in the middle of a line");
    wait_until_cycle(b[2] + 12000);
    abort_allowed = 1'b1;
    command(DP_RESET);
    expect_idle_video("right after the datapath reset");
    wait_us(2.0);
    abort_allowed = 1'b0;
    if (cut_lines != 4)
      error($sformatf("%0d lines were cut by the datapath reset, expected 4", cut_lines));

    note("video: dp_hold and link reset");
    set_control(DP_HOLD);
    wait_us(5.0);
    set_control(LINK_RESET);
    wait_us(5.0);
    set_control(0);
    expect_idle_video("after dp_hold and the link reset");

    note("video: rst_n of 160 ns");
    chip_reset(160.0);
    wait_us(2.0);
    note($sformatf("video: %0d symbols checked at the vid_clk phase", monitor.symbols));
  endtask

  // Link stalled in the middle of the image
  task automatic run_underrun();
    longint b [4];
    int stall_line;
    int stall_at;

    deadline = 1.5e6;
    load_case("underrun");
    power_up();
    for (int i = 0; i < 4; i++)
      write_reg(NOMINAL_R + 7'(i), get("nominal", i));
    datapath_reset();

    note("underrun: image of 16 lines, the source stops in the middle of line 7");
    write_reg(IMAGE_LINES, get("image_lines"));
    stall_line = int'(get("stall", 0));
    stall_at = stall_line * LINE_TRANSFERS + int'(get("stall", 1));
    start_source(0, int'(get("image_lines")), 10);
    source.pause_at = stall_at;
    set_control(LINK_ENABLE);
    command(PRINT_START);
    b[1] = cycle + 7200;
    b[2] = b[1] + BD_PERIOD;
    b[3] = b[2] + BD_PERIOD;
    schedule_bd(b[1]);
    schedule_bd(b[2], "underrun.p0");
    schedule_bd(b[3], "underrun.p4");

    // Read the flags before base 4 is prepared, because its first words are fetched then
    wait_until_cycle(b[2] + 15000);
    expect_reg(FLAGS, 32'hFFF, 0, "flags while base 0 prints");
    wait_group("underrun.p0", 4);

    note("underrun: base 4 printing with line 7 open");
    wait_until_cycle(b[3] + 15000);
    if (source.position() != stall_at)
      error($sformatf("the source is at line %0d transfer %0d, expected the stall at line %0d transfer %0d",
                      source.line, source.transfer, stall_line, stall_at % LINE_TRANSFERS));
    expect_reg(WRITER_LINE, 32'hFFFF, stall_line, "writer line during the stall");

    // Stop before base 8 is prepared, whose open lines would flag every beam
    command(PRINT_STOP);
    wait_group("underrun.p4", 4);
    expect_reg(FLAGS, 32'hFFF, get("p4.flags"), "underrun of the beams that need line 7");
    expect_reg(BASE_LINE, 32'hFFFF, 4, "base line after the stop");
  endtask

  // Print one dip of the case from a datapath reset
  // The flags are cleared first, because a datapath reset keeps them.
  task automatic print_dip(string name);
    longint b [3];

    for (int i = 0; i < 4; i++)
      write_reg(NOMINAL_R + 7'(i), get({name, ".nominal"}, i));
    datapath_reset();
    clear_flags();
    write_reg(IMAGE_LINES, get("image_lines"));
    start_source(0, int'(get("image_lines")), 10);
    set_control(LINK_ENABLE);
    command(PRINT_START);
    b[1] = cycle + 7200;
    b[2] = b[1] + BD_PERIOD;
    schedule_bd(b[1]);
    schedule_bd(b[2], {"dip.", name});

    // Read the flags after the dip and before base 4 is prepared
    wait_until_cycle(b[2] + 15000);
    expect_reg(FLAGS, 32'hFFF, get("flags"), {"flags while the ", name, " dip prints"});
    wait_group({"dip.", name}, 4);
    command(PRINT_STOP);
    expect_reg(FLAGS, 32'hFFF, get("flags"), {"flags after the ", name, " dip"});
  endtask

  // Sub-scan dips around word steps, every line complete
  task automatic run_dip();
    deadline = 2.0e6;
    load_case("dip");
    power_up();

    note("dip: every beam one line lower at pixels 199 and 200, word step at 200");
    print_dip("short");

    note("dip: every beam one line lower at pixels 200 to 209, word steps at 201 and 209");
    print_dip("long");
  endtask

  // Video output clear
  // Output changes may trail their rising vid_clk edge by up to LAUNCH_NS,
  // because the final netlist has delay cells in front of the video pads.
  localparam real LAUNCH_NS = 3.0;
  localparam real RELEASE_NS = 5.0;

  bit      watch_edges = 1'b0;
  bit      watch_clear = 1'b0;
  realtime vid_rise_time = 0.0;
  int      edge_faults = 0;
  int      clear_faults = 0;
  string   edge_fault = "";
  string   clear_fault = "";
  longint  origin_cycle = 0;
  realtime origin_time = 0.0;

  always @(posedge vid_clk)
    vid_rise_time = $realtime;

  // Datapath reset hold-off
  // The dp_clear run needs the datapath reset synchronizer's output, which this
  // bench does not reach. dp_clear_tb wraps the bench: it sets hold_off_ready,
  // copies the output to datapath_reset_n and its last fall to
  // datapath_fall_time, and holds it high while hold_off_request is set.
  bit      hold_off_ready = 1'b0;
  bit      hold_off_request = 1'b0;
  bit      hold_off_held = 1'b0;
  logic    datapath_reset_n = 1'bx;
  realtime datapath_fall_time = 0.0;

  // Time output changes
  // Wait one picosecond before the check, so that a rising vid_clk edge in the
  // same time step is counted.
  always @(vid_lv or vid_data) begin : edge_watch
    realtime changed;
    logic [19:0] value;
    if (watch_edges) begin
      changed = $realtime;
      value = {vid_lv, vid_data};
      #(0.001);
      if (changed - vid_rise_time > LAUNCH_NS) begin
        if (edge_faults == 0)
          edge_fault = $sformatf("lv %b data %h at %0.3f ns, %0.3f ns after the last rising vid_clk edge",
                                 value[19:16], value[15:0], changed, changed - vid_rise_time);
        edge_faults++;
      end
    end
  end

  // Flag outputs not cleared
  always @(vid_lv or vid_data or watch_clear) begin
    if (watch_clear && (vid_lv !== 4'h0 || vid_data !== 16'h0)) begin
      if (clear_faults == 0)
        clear_fault = $sformatf("lv %b data %h at %0.3f ns", vid_lv, vid_data, $realtime);
      clear_faults++;
    end
  end

  // Core edge times
  function automatic realtime edge_time(longint number);
    return origin_time + real'(number - origin_cycle) * period;
  endfunction

  // Write dp_reset or dp_hold
  // The 40th spi_sclk edge comes 2 ns after the given core_clk edge, clear of the
  // synchronizer's sampling edge, so the write edge follows a fixed count later.
  task automatic write_clear(string what, longint sclk_cycle);
    wait_frame_start(edge_time(sclk_cycle) + 2.0);
    if (what == "dp_reset")
      command(DP_RESET);
    else
      set_control(DP_HOLD);
  endtask

  // Measure the write latency
  task automatic measure_latency(string what, output int latency);
    longint sclk_cycle;
    sclk_cycle = cycle + 600;
    datapath_fall_time = 0.0;
    write_clear(what, sclk_cycle);
    if (datapath_fall_time < edge_time(sclk_cycle)) begin
      error($sformatf("dp_clear: %s did not assert the datapath reset", what));
      latency = 4;
    end else begin
      latency = int'($floor((datapath_fall_time - edge_time(sclk_cycle)) / period + 1.0e-3));
    end
    note($sformatf("dp_clear: %s takes effect %0d core cycles after the 40th spi_sclk edge", what, latency));
    if (what == "dp_hold")
      set_control(0);
    wait_us(1.0);
  endtask

  // Hold off the datapath reset
  // Keep the synchronizer output high from half a cycle before the write edge to
  // the release. In zero-delay RTL the engines would clear at the write edge, and
  // the outputs would load 0 at the next edge even without their clear term.
  task automatic hold_off(string name, realtime write_time, realtime release_time);
    #(write_time - 0.5 * period - $realtime);
    if (datapath_reset_n !== 1'b1)
      error($sformatf("dp_clear: %s: the datapath was in reset before the write edge", name));
    hold_off_request = 1'b1;
    #(0.001);
    if (!hold_off_held)
      error($sformatf("dp_clear: %s: the datapath reset was not held off", name));
    #(release_time - $realtime);
    hold_off_request = 1'b0;
    #(0.01);
    if (hold_off_held)
      error($sformatf("dp_clear: %s: the datapath reset was not let go", name));
    if (datapath_reset_n !== 1'b0)
      error($sformatf("dp_clear: %s: the datapath reset had not asserted when the hold-off ended", name));
  endtask

  // Write in the middle of a line
  task automatic clear_in_line(string what, bit on_rising, int latency, int rising_parity);
    longint  b [2];
    longint  write_cycle;
    realtime write_time;
    realtime first_rise;
    int      cut_before;
    string   name;

    if (on_rising)
      name = {what, " written on a rising vid_div edge"};
    else
      name = {what, " written on a falling vid_div edge"};
    note({"dp_clear: ", name, ", printing"});
    edge_faults = 0;
    clear_faults = 0;
    start_source(0, int'(get("image_lines")), 0);
    set_control(LINK_ENABLE);
    command(PRINT_START);

    // Count a facet, then print
    b[0] = cycle + 200;
    b[1] = b[0] + BD_PERIOD;
    schedule_bd(b[0]);
    schedule_bd(b[1], "video.p0");

    // Place the write edge
    write_cycle = b[1] + 2500;
    if (int'(write_cycle % 2) != (on_rising ? rising_parity : 1 - rising_parity))
      write_cycle++;
    write_time = edge_time(write_cycle);
    first_rise = write_time + (on_rising ? 2.0 : 1.0) * period;
    wait_until_cycle(write_cycle - latency - 600);
    if (vid_lv !== 4'hF)
      error($sformatf("dp_clear: %s: vid_lv is %b before the write, not every beam prints", name, vid_lv));
    cut_before = cut_lines;
    abort_allowed = 1'b1;

    // Hold off and check
    fork
      hold_off(name, write_time, first_rise + RELEASE_NS);
      begin
        #(first_rise + LAUNCH_NS - $realtime);
        watch_clear = 1'b1;
      end
    join_none
    write_clear(what, write_cycle - latency);
    note($sformatf("dp_clear: write edge at %0.3f ns, first rising vid_clk edge after it at %0.3f ns",
                   write_time, first_rise));
    wait_us(2.0);
    if (what == "dp_hold") begin
      set_control(0);
      wait_us(1.0);
    end
    watch_clear = 1'b0;
    abort_allowed = 1'b0;

    // Judge the phase
    if (cut_lines - cut_before != 4)
      error($sformatf("dp_clear: %s: %0d lines were cut, expected 4", name, cut_lines - cut_before));
    if (edge_faults > 0)
      error($sformatf("dp_clear: %s: %0d output changes away from a rising vid_clk edge, first %s",
                      name, edge_faults, edge_fault));
    if (clear_faults > 0)
      error($sformatf("dp_clear: %s: outputs not 0 from the first rising vid_clk edge after the write, first %s",
                      name, clear_fault));
    if (edge_faults == 0 && clear_faults == 0 && cut_lines - cut_before == 4)
      $display("dp_clear: %s: PASS", name);
    else
      $display("dp_clear: %s: FAIL", name);
  endtask

  // Datapath reset and hold at both phases of vid_div
  task automatic run_dp_clear();
    int reset_latency;
    int hold_latency;
    int rising_parity;

    deadline = 2.0e6;
    load_case("video");
    power_up();
    write_reg(IMAGE_LINES, get("image_lines"));

    // Stop without the hold-off
    // The wrapper sets hold_off_ready at time 0, so look only once time has passed.
    if (!hold_off_ready) begin
      error("dp_clear: no bench holds off the datapath reset; the run needs dp_clear_tb as its top");
      return;
    end

    // Number the core_clk edges
    @(negedge core_clk);
    origin_cycle = cycle;
    origin_time = $realtime - 0.5 * period;
    rising_parity = vid_clk ? int'(cycle % 2) : int'((cycle + 1) % 2);
    watch_edges = 1'b1;

    measure_latency("dp_reset", reset_latency);
    measure_latency("dp_hold", hold_latency);
    clear_in_line("dp_reset", 1'b1, reset_latency, rising_parity);
    clear_in_line("dp_reset", 1'b0, reset_latency, rising_parity);
    clear_in_line("dp_hold", 1'b1, hold_latency, rising_parity);
    clear_in_line("dp_hold", 1'b0, hold_latency, rising_parity);
    watch_edges = 1'b0;
    note($sformatf("dp_clear: %0d lines cut, %0d symbols checked at the vid_clk phase", cut_lines, monitor.symbols));
  endtask

  // Expect the words that an initialization writes
  task automatic expect_initialized(int set, int first, int last, string what);
    for (int word = first; word <= last; word++)
      expect_store(16 * set + word, get("set", word), what);
  endtask

  // Abort a memory test by clearing dp_hold
  // The 40th spi_sclk edges of the start and of the clear lie a set number of
  // core cycles apart, so the abort falls at the same element of the test in
  // every build. The 40th edge of the next frame comes 498 cycles after the
  // start's at the earliest.
  task automatic abort_mbist(string when, int after_cycles, logic [31:0] release_value);
    realtime start_edge;
    logic [31:0] value;
    int polls;

    note($sformatf("mbist_abort: %s abort, dp_hold cleared %0d core cycles after mbist_start", when, after_cycles));
    set_control(DP_HOLD);
    expect_reg(STATUS, LINK_READY | PRINTING, 0, {when, " abort: link_ready and printing under dp_hold"});
    start_edge = $realtime + 5000.0;
    wait_frame_start(start_edge);
    command(MBIST_START);
    if (after_cycles > 1500)
      expect_reg(STATUS, MBIST_BUSY | MBIST_DONE | MBIST_PASS, MBIST_BUSY, {when, " abort: status of a running test"});
    wait_frame_start(start_edge + real'(after_cycles) * period);
    set_control(release_value);

    // Wait for the end of the test and the initialization
    value = '0;
    polls = 0;
    while ((value & (MBIST_BUSY | COEFF_READY)) != COEFF_READY && polls < 8) begin
      read_reg(STATUS, value);
      polls++;
    end
    if ((value & (MBIST_BUSY | MBIST_DONE | MBIST_PASS | COEFF_READY)) != (MBIST_DONE | COEFF_READY))
      error($sformatf("mbist_abort: %s abort: STATUS %08h, expected mbist_done and coeff_ready without mbist_pass",
                      when, value));
  endtask

  // Memory test aborted early, in the middle and late, then facet 0 printed
  task automatic run_mbist_abort();
    longint b [3];
    int image_lines;

    deadline = 2.0e6;
    load_case("mbist_abort");
    power_up();
    image_lines = int'(get("image_lines"));
    for (int i = 0; i < 4; i++)
      write_reg(NOMINAL_R + 7'(i), get("nominal", i));
    write_reg(COV_INIT, get("cov_init"));
    write_reg(IMAGE_LINES, 32'(image_lines));
    datapath_reset();

    // Abort in the second element of the solid pass, at the end of that pass in
    // the middle of the test, and in the last element of the checkerboard pass,
    // which ends about 10,245 cycles after the start. The middle abort also sets
    // link_enable, so link_ready may rise as the test ends.
    abort_mbist("early", 520, 0);
    expect_initialized(0, 0, 3, "early abort: set 0");
    expect_initialized(1, 0, 3, "early abort");
    expect_initialized(31, 0, 3, "early abort");

    abort_mbist("middle", 5000, LINK_ENABLE);
    expect_initialized(0, 0, 3, "middle abort: set 0");
    expect_initialized(9, 0, 3, "middle abort");
    expect_initialized(16, 0, 3, "middle abort");

    // Print facet 0 from the sets that the late abort leaves, and read the store
    // while the source fills the lines and the beams print
    abort_mbist("late", 10200, 0);
    note("mbist_abort: printing facet 0 with the sets left by the late abort");
    clear_flags();
    start_source(0, image_lines, 0);
    set_control(LINK_ENABLE);
    command(PRINT_START);
    b[1] = cycle + 2200;
    b[2] = b[1] + BD_PERIOD;
    schedule_index(b[1] - 2000);
    schedule_bd(b[1]);
    schedule_bd(b[2], "mbist_abort.p0");
    expect_initialized(0, 0, 15, "late abort: set 0");
    expect_initialized(7, 0, 4, "late abort");
    expect_initialized(24, 0, 4, "late abort");
    wait_group("mbist_abort.p0", 4);
    command(PRINT_STOP);
    expect_reg(FLAGS, 32'hFFF, get("flags"), "flags after facet 0");
  endtask

  // Wide registers
  localparam int WIDE_COUNT = 32;

  function automatic logic [6:0] wide_address(int index);
    if (index < 3)
      return LAMBDA + 7'(index);
    if (index < 7)
      return NOMINAL_R + 7'(index - 3);
    if (index < 23)
      return PHI + 7'(index - 7);
    if (index < 27)
      return T_NOM0 + 7'(index - 23);
    if (index < 31)
      return BEAM_OFFSET0 + 7'(index - 27);
    return IMAGE_LINES;
  endfunction

  function automatic logic [31:0] wide_value(int index, int round);
    logic [31:0] value;
    if (wide_address(index) == IMAGE_LINES && round == 0)
      return 32'h2407;
    value = 32'(index) * 32'h9E3779B1 + 32'(round) * 32'h7F4A7C15 + 32'h6A09E667;
    value = value ^ (value >> 13);
    value = value * 32'h5BD1E995;
    return (value ^ (value >> 15)) & writable(wide_address(index));
  endfunction

  // Toggle scan_en at random times
  bit toggling = 1'b0;
  int toggles = 0;

  task automatic toggle_scan_enable();
    fork
      begin
        while (toggling) begin
          #(real'($urandom_range(3000, 20)));
          if (toggling) begin
            scan_en = ~scan_en;
            toggles++;
          end
        end
      end
    join_none
  endtask

  // Write wide registers with other writes among them, then read them back
  task automatic wide_round(int first, int last, int round, string what);
    for (int index = first; index <= last; index++) begin
      write_reg(wide_address(index), wide_value(index, round));
      if (index % 4 == 3) begin
        case (index / 4 % 3)
          0: write_reg(MARKS_PER_REV, 32'(index + round));
          1: write_reg(COEF_ADDR, 32'(16 * index + round));
          default: write_reg(IRQ_MASK, 32'(index + 2 * round));
        endcase
      end
    end
    for (int index = first; index <= last; index++)
      expect_reg(wide_address(index), 32'hFFFFFFFF, wide_value(index, round), what);
  endtask

  // scan_en high and toggling with test_mode low
  // The estimator registers take their rounds while the image prints, because
  // with est_enable at 0 nothing reads them then. The printing registers take
  // theirs before print_start.
  task automatic run_scan_enable();
    longint b [3];
    int image_lines;
    logic [31:0] value;

    deadline = 1.5e6;
    load_case("scan_enable");
    power_up();
    value = '0;
    for (int poll = 0; poll < 4 && (value & CAL_DONE) == 0; poll++)
      read_reg(STATUS, value);
    if ((value & CAL_DONE) == 0)
      error("cal_done did not rise after the power-up reset");

    note("scan_enable: scan_en held high with test_mode low");
    scan_en = 1'b1;
    image_lines = int'(get("image_lines"));
    for (int i = 0; i < 4; i++)
      write_reg(NOMINAL_R + 7'(i), get("nominal", i));
    datapath_reset();
    start_source(0, image_lines, 0);
    set_control(LINK_ENABLE);
    wide_round(27, 31, 0, "register with scan_en high");
    for (int beam = 0; beam < 4; beam++)
      write_reg(BEAM_OFFSET0 + 7'(beam), 0);
    write_reg(IMAGE_LINES, 32'(image_lines));

    note("scan_enable: printing an image, first with scan_en high");
    clear_flags();
    command(PRINT_START);
    b[1] = cycle + 200;
    b[2] = b[1] + BD_PERIOD;
    schedule_bd(b[1]);
    schedule_bd(b[2], "scan_enable.p0");
    wide_round(0, 26, 0, "register with scan_en high");
    expect_reg(MARKS_PER_REV, 32'hFFFFFFFF, 32'd15, "MARKS_PER_REV with scan_en high");
    expect_reg(COEF_ADDR, 32'hFFFFFFFF, 32'd304, "COEF_ADDR with scan_en high");
    expect_reg(IRQ_MASK, 32'hFFFFFFFF, 32'd23, "IRQ_MASK with scan_en high");

    note("scan_enable: scan_en toggling at random times");
    toggling = 1'b1;
    toggle_scan_enable();
    wide_round(0, 26, 1, "register with scan_en toggling");
    wait_group("scan_enable.p0", 4);
    command(PRINT_STOP);
    expect_reg(FLAGS, 32'hFFF, 0, "flags after the image");
    expect_reg(IMAGE_LINES, 32'hFFFFFFFF, 32'(image_lines), "IMAGE_LINES after the image");
    for (int beam = 0; beam < 4; beam++)
      expect_reg(BEAM_OFFSET0 + 7'(beam), 32'hFFFFFFFF, 0, "BEAM_OFFSET after the image");
    wide_round(27, 31, 1, "register with scan_en toggling");
    toggling = 1'b0;
    scan_en = 1'b0;
    note($sformatf("scan_enable: scan_en toggled %0d times", toggles));
  endtask

  // Link reset hooks
  // The link_clear run needs the line writer's state and the line store's flags,
  // which this bench does not reach. link_clear_tb wraps the bench: it sets
  // link_clear_ready, makes the writer's FIFO inputs random in every cycle in
  // which link_reset is 1, and fills in the records below.
  localparam int BANKS = 12;
  localparam int LAST_WORD = 479;

  bit      link_clear_ready = 1'b0;
  int      requests = 0;
  realtime request_time = 0.0;
  int      request_word = 0;
  int      request_line = 0;
  bit      request_active = 1'b0;
  int      forced_cycles = 0;
  realtime last_word_time = 0.0;
  logic [BANKS-1:0]       store_complete = '0;
  logic [BANKS-1:0][15:0] store_line = '0;

  // Time the last transfer of each line
  realtime last_transfer_time = 0.0;

  always @(source.accepted)
    if (source.accept_transfer == LINE_TRANSFERS - 1)
      last_transfer_time = source.accept_time;

  function automatic bit line_complete(int line);
    return store_complete[line % BANKS] && store_line[line % BANKS] == 16'(line);
  endfunction

  // Check that lines up to a limit are complete and the next one is not
  task automatic expect_complete(int next_line, string what);
    for (int line = next_line - BANKS + 1; line < next_line; line++)
      if (line >= 0 && !line_complete(line))
        error($sformatf("link_clear: %s: line %0d is not complete in bank %0d (flag %b, tag %0d)",
                        what, line, line % BANKS, store_complete[line % BANKS], store_line[line % BANKS]));
    if (line_complete(next_line))
      error($sformatf("link_clear: %s: line %0d is already complete", what, next_line));
  endtask

  // Link reset and recovery
  // Write link_reset with its 40th spi_sclk edge at a given time, clear it, read
  // WRITER_LINE, restart the source at that line and set link_enable.
  task automatic link_clear(string what, realtime fortieth_edge, int expected_line, int pause_line,
                            output int restart_line);
    logic [31:0] value;
    int before_requests;
    int before_forced;
    string state;

    before_requests = requests;
    before_forced = forced_cycles;
    wait_frame_start(fortieth_edge);
    set_control(LINK_RESET);
    set_control(0);
    read_reg(WRITER_LINE, value);
    restart_line = int'(value[15:0]);
    state = request_active ? "" : ", idle,";
    note($sformatf("link_clear: %s: writer at line %0d word %0d%s at the request, WRITER_LINE reads %0d",
                   what, request_line, request_word, state, restart_line));
    if (requests != before_requests + 1)
      error($sformatf("link_clear: %s: %0d link reset requests seen, expected 1", what, requests - before_requests));
    if (forced_cycles - before_forced < 100)
      error($sformatf("link_clear: %s: the FIFO inputs were random in %0d cycles only", what,
                      forced_cycles - before_forced));
    if (restart_line != expected_line)
      error($sformatf("link_clear: %s: WRITER_LINE reads %0d, expected %0d", what, restart_line, expected_line));
    expect_complete(restart_line, what);

    // Restart the source, paused before the last transfer of a line if asked
    source.pause_at = pause_line >= 0 ? pause_line * LINE_TRANSFERS + LINE_TRANSFERS - 1 : -1;
    source.restart(restart_line);
    set_control(LINK_ENABLE);
  endtask

  // Wait until the source has offered every transfer before its pause
  task automatic wait_pause(int line);
    wait_source_line(line, 200.0);
    while (source.position() < line * LINE_TRANSFERS + LINE_TRANSFERS - 1)
      #(200.0);
    wait_us(1.0);
  endtask

  // Wait until the source is past a transfer of a line
  task automatic wait_transfer(int line, int transfer);
    realtime limit;
    limit = $realtime + 200000.0;
    while ((source.line < line || (source.line == line && source.transfer < transfer)) && $realtime < limit)
      #(50.0);
    if (source.line != line || source.transfer < transfer)
      error($sformatf("link_clear: the source is at line %0d transfer %0d, not at transfer %0d of line %0d",
                      source.line, source.transfer, transfer, line));
  endtask

  // Link resets while the writer fills lines, then three facets printed
  task automatic run_link_clear();
    longint  b [5];
    realtime fortieth;
    realtime accept_at;
    real     latency;
    real     pop_delay;
    int      line;
    int      next_line;
    int      hits;
    int      attempts;
    int      offset;

    deadline = 3.0e6;
    load_case("link_clear");
    power_up();
    if (!link_clear_ready) begin
      error("link_clear: no bench makes the FIFO inputs random; the run needs link_clear_tb as its top");
      return;
    end
    write_reg(IMAGE_LINES, get("image_lines"));

    // Number the core_clk edges
    @(negedge core_clk);
    origin_cycle = cycle;
    origin_time = $realtime - 0.5 * period;

    note("link_clear: line 0 at full rate");
    start_source(0, 14, 0);
    set_control(LINK_ENABLE);
    wait_transfer(1, 120);
    pop_delay = last_word_time - last_transfer_time;
    note($sformatf("link_clear: word 479 of line 0 popped %0.2f core cycles after its last transfer",
                   pop_delay / period));
    expect_complete(1, "line 0 sent");

    // Measure the request latency on the first reset
    note("link_clear: reset early in line 1");
    fortieth = edge_time(cycle + 600) + 2.0;
    link_clear("early in line 1", fortieth, 1, -1, next_line);
    latency = request_time - fortieth;
    note($sformatf("link_clear: link_reset rises %0.2f core cycles after the 40th spi_sclk edge", latency / period));

    note("link_clear: reset in the middle of line 2 and late in line 3");
    wait_transfer(2, 960);
    link_clear("middle of line 2", edge_time(cycle + 600) + 2.0, 2, -1, next_line);
    wait_transfer(3, 1600);
    link_clear("late in line 3", edge_time(cycle + 600) + 2.0, 3, 3, next_line);

    // The source holds the last transfer back, so word 479 never comes
    note("link_clear: resets with the writer waiting for word 479 of line 3");
    for (int round = 0; round < 4; round++) begin
      wait_pause(3);
      link_clear($sformatf("writer waiting for word 479 of line 3, round %0d", round), edge_time(cycle + 600) + 2.0,
                 3, 3, next_line);
    end

    // Let the last transfer go so that word 479 reaches the FIFO just before the
    // request, and count the resets that meet the writer still at word 479 after
    // the transfer was taken. The pop is aimed 2, 3 and 1 cycles after the
    // request, because the measured pop delay is good to about one cycle and the
    // earliest aim lets some pops win the race.
    note("link_clear: resets racing the pop of word 479");
    hits = 0;
    attempts = 0;
    line = 3;
    while (hits < 3 && attempts < 10) begin
      int expected;
      wait_pause(line);
      fortieth = edge_time(cycle + 600) + 2.0;
      offset = 1 + (attempts + 1) % 3;
      accept_at = source.edge_after(fortieth + latency + real'(offset) * period - pop_delay - 10.0);
      fork
        begin
          #(accept_at - 38.0 - $realtime);
          source.pause_at = -1;
        end
      join_none
      wait_frame_start(fortieth);
      set_control(LINK_RESET);
      if (last_transfer_time != accept_at)
        error($sformatf("link_clear: the last transfer of line %0d was not taken at %0.1f ns", line, accept_at));

      // The writer either popped word 479 before the request or must not pop it at all
      expected = request_line;
      set_control(0);
      attempts++;
      if (request_active && request_word == LAST_WORD && last_transfer_time < request_time) begin
        hits++;
        note($sformatf("link_clear: request %0.2f core cycles after the last transfer of line %0d, writer at word 479",
                       (request_time - last_transfer_time) / period, line));
      end else begin
        note($sformatf("link_clear: request %0.2f core cycles after the last transfer of line %0d, writer at line %0d word %0d",
                       (request_time - last_transfer_time) / period, line, request_line, request_word));
      end
      begin
        logic [31:0] value;
        read_reg(WRITER_LINE, value);
        next_line = int'(value[15:0]);
      end
      if (next_line != expected)
        error($sformatf("link_clear: race at the end of line %0d: WRITER_LINE reads %0d, expected %0d",
                        line, next_line, expected));
      expect_complete(next_line, $sformatf("race at the end of line %0d", line));
      line = next_line;
      source.pause_at = line * LINE_TRANSFERS + LINE_TRANSFERS - 1;
      source.restart(line);
      set_control(LINK_ENABLE);
    end
    if (hits < 3)
      error($sformatf("link_clear: %0d of %0d resets met the writer at word 479 after the last transfer, expected 3",
                      hits, attempts));

    note("link_clear: filling lines up to 9");
    source.pause_at = -1;
    wait_source_line(10, 600.0);
    wait_us(2.0);
    expect_complete(10, "lines 0 to 9 sent");

    note("link_clear: printing bases 0, 4 and 8");
    command(PRINT_START);
    b[1] = cycle + 200;
    for (int k = 2; k <= 4; k++)
      b[k] = b[k - 1] + BD_PERIOD;
    schedule_bd(b[1]);
    schedule_bd(b[2], "link_clear.p0");
    schedule_bd(b[3], "link_clear.p4");
    schedule_bd(b[4], "link_clear.p8");
    wait_group("link_clear.p0", 4);

    // Printing goes on through a link reset
    note("link_clear: reset in the middle of line 11 while base 4 prints");
    wait_transfer(11, 600);
    link_clear("middle of line 11", edge_time(cycle + 600) + 2.0, 11, -1, next_line);
    wait_group("link_clear.p4", 4);

    // Stop before base 12 is prepared, whose lines 14 and 15 are never sent
    wait_until_cycle(b[4] + 15000);
    command(PRINT_STOP);
    wait_group("link_clear.p8", 4);
    expect_reg(FLAGS, 32'hFFF, 0, "flags after printing");
    expect_reg(WRITER_LINE, 32'hFFFF, 14, "writer line at the end");
    expect_complete(14, "lines up to 13 sent");
    note($sformatf("link_clear: %0d link reset requests, FIFO inputs random in %0d cycles", requests, forced_cycles));
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    note({"run ", test_name});
    case (test_name)
      "workload": run_workload();
      "reset": run_reset();
      "bd": run_bd();
      "estimator": run_estimator();
      "mbist": run_mbist();
      "spi": run_spi();
      "start": run_start();
      "video": run_video();
      "underrun": run_underrun();
      "dip": run_dip();
      "dp_clear": run_dp_clear();
      "mbist_abort": run_mbist_abort();
      "scan_enable": run_scan_enable();
      "link_clear": run_link_clear();
      default: error({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
