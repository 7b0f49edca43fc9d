// ============================================================================
// rast_tb.sv    Self-checking top-level testbench of rast_top
// ============================================================================

module rast_tb;

  import rast_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  localparam realtime PCLK_PERIOD     = 20.0ns;
  localparam realtime TEST_CLK_PERIOD = 40.0ns;

  real  ref_period;
  logic ref_clk    = 1'b0;
  logic pclk       = 1'b0;
  logic test_clk   = 1'b0;
  logic presetn    = 1'b0;
  logic rst_pix_n  = 1'b0;

  // +period_ns is the first clock of the level under test: ref_clk for the
  // top, but the lane's clk_pix when the lane is signed off through this
  // bench. A period below that of pclk can only be clk_pix, so ref_clk is
  // then derived from it at the reset divider setting (40 / (3 x 4)).
  function automatic real reference_period();
    real period;

    if (!$value$plusargs("period_ns=%f", period)) return 37.037;
    return (period < 20.0) ? period * 40.0 / 12.0 : period;
  endfunction

  initial begin
    ref_period = reference_period();
    forever #(ref_period * 0.5ns) ref_clk = ~ref_clk;
  end

  always #(PCLK_PERIOD / 2) pclk = ~pclk;
  always #(TEST_CLK_PERIOD / 2) test_clk = ~test_clk;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic [63:0]  s_seg_tdata;
  logic         s_seg_tvalid;
  logic         s_seg_tready;
  logic         s_seg_tlast;
  logic [127:0] m_pix_tdata;
  logic         m_pix_tvalid;
  logic         m_pix_tready;
  logic         m_pix_tlast;
  logic         m_pix_tuser;
  logic         clk_pix_out;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic [7:0]   scan_out;

  rast_top dut (
    .s_seg_tdata  (s_seg_tdata),
    .s_seg_tvalid (s_seg_tvalid),
    .s_seg_tready (s_seg_tready),
    .s_seg_tlast  (s_seg_tlast),
    .m_pix_tdata  (m_pix_tdata),
    .m_pix_tvalid (m_pix_tvalid),
    .m_pix_tready (m_pix_tready),
    .m_pix_tlast  (m_pix_tlast),
    .m_pix_tuser  (m_pix_tuser),
    .clk_pix_out  (clk_pix_out),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq),
    .ref_clk      (ref_clk),
    .pclk         (pclk),
    .presetn      (presetn),
    .rst_pix_n    (rst_pix_n),
    .test_clk     (test_clk),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Bus agents
  // ---------------------------------------------------------------------------

  rast_tb_apb u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .paddr   (apb_paddr),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  rast_tb_source u_source (
    .clk    (clk_pix_out),
    .tdata  (s_seg_tdata),
    .tvalid (s_seg_tvalid),
    .tlast  (s_seg_tlast),
    .tready (s_seg_tready)
  );

  rast_tb_sink u_sink (
    .clk    (clk_pix_out),
    .tdata  (m_pix_tdata),
    .tvalid (m_pix_tvalid),
    .tready (m_pix_tready),
    .tlast  (m_pix_tlast),
    .tuser  (m_pix_tuser)
  );

  // ---------------------------------------------------------------------------
  // Ports held in reset
  // ---------------------------------------------------------------------------

  // Set only while the clk_pix domain is known to be in reset
  bit hold_check;
  bit hold_check_pclk;

  function automatic void check_held(string when);
    if (s_seg_tready !== 1'b0) fail($sformatf("s_seg_tready is %b in clk_pix reset (%s)", s_seg_tready, when));
    if (m_pix_tvalid !== 1'b0) fail($sformatf("m_pix_tvalid is %b in clk_pix reset (%s)", m_pix_tvalid, when));
  endfunction

  int held_edges;

  always @(posedge clk_pix_out) begin
    if (hold_check) begin
      check_held("clk_pix edge");
      held_edges++;
    end
  end

  always @(posedge pclk) if (hold_check && hold_check_pclk) check_held("pclk edge");

  function automatic void open_hold(bit on_pclk);
    hold_check      = 1'b1;
    hold_check_pclk = on_pclk;
    held_edges      = 0;
  endfunction

  function automatic void close_hold(string why);
    hold_check = 1'b0;
    $display("%s: ports held over %0d clk_pix edges in reset", why, held_edges);
  endfunction

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------

  bit irq_watch;
  bit irq_allowed;

  always @(posedge pclk) begin
    if (irq_watch && !irq_allowed && irq !== 1'b0) fail($sformatf("irq is %b with no enabled cause", irq));
  end

  task automatic wait_irq(logic level, string why);
    for (int i = 0; i < 16; i++) begin
      if (irq === level) return;
      @(posedge pclk);
    end
    fail($sformatf("irq not %b within 16 pclk cycles (%s)", level, why));
  endtask

  // ---------------------------------------------------------------------------
  // clk_pix period
  // ---------------------------------------------------------------------------

  // A divider change reaches the PLL only while it is stopped, so the period
  // may differ only across a gap in clk_pix.
  realtime clk_pix_last;
  realtime clk_pix_step;
  realtime clk_pix_now;
  int      clk_pix_edges;

  always @(posedge clk_pix_out) begin
    clk_pix_edges++;
    clk_pix_now = $realtime - clk_pix_last;
    if (clk_pix_last > 0 && clk_pix_step > 0 && clk_pix_now < 2.0 * clk_pix_step && clk_pix_now > 0.5 * clk_pix_step
        && (clk_pix_now > 1.01 * clk_pix_step || clk_pix_now < 0.99 * clk_pix_step))
      fail($sformatf("clk_pix period moved from %.3f to %.3f ns while the PLL ran", clk_pix_step, clk_pix_now));
    if (clk_pix_last > 0) clk_pix_step = clk_pix_now;
    clk_pix_last = $realtime;
  end

  task automatic check_clk_pix_period(real expected, string why);
    realtime start;
    real     measured;

    @(posedge clk_pix_out);
    start = $realtime;
    repeat (64) @(posedge clk_pix_out);
    measured = ($realtime - start) / 64.0;
    if (measured > 1.01 * expected || measured < 0.99 * expected)
      fail($sformatf("clk_pix period %.3f ns, expected %.3f ns (%s)", measured, expected, why));
    $display("clk_pix period %.3f ns (%s)", measured, why);
    @(posedge pclk);
  endtask

  task automatic expect_clk_pix_stopped(int pclk_cycles, string why);
    int edges_before;

    edges_before = clk_pix_edges;
    repeat (pclk_cycles) @(posedge pclk);
    if (clk_pix_edges != edges_before)
      fail($sformatf("clk_pix ran %0d cycles while the PLL should be stopped (%s)", clk_pix_edges - edges_before, why));
  endtask

  // ---------------------------------------------------------------------------
  // PLL dividers
  // ---------------------------------------------------------------------------

  // The PLL's pins lie inside the design, so the check works at the ports.
  // The model starts clk_pix_out on the edge at which enable rises, and a
  // PLL_CTRL write takes effect one pclk cycle before the edge that
  // completes it. A write that changes a divider must see no clk_pix_out
  // edge in that cycle, so that enable rises on dividers a cycle old.
  localparam logic [31:0] DIVIDER_FIELDS = 32'h0FFF_3F00;

  logic [31:0] pll_dividers;
  int          divider_changes;

  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      pll_dividers = pll_word(0, 3, 40, 4) & DIVIDER_FIELDS;
    end else if (apb_psel && apb_penable && apb_pwrite && apb_paddr == REG_PLL_CTRL && apb_pready === 1'b1
                 && apb_pslverr === 1'b0 && (apb_pwdata & DIVIDER_FIELDS) != pll_dividers) begin
      if (clk_pix_last > $realtime - PCLK_PERIOD - 1ps)
        fail($sformatf("clk_pix_out edge %.3f ns after a PLL_CTRL write changed the dividers, within a pclk cycle",
                       clk_pix_last - ($realtime - PCLK_PERIOD)));
      pll_dividers = apb_pwdata & DIVIDER_FIELDS;
      divider_changes++;
    end
  end

  // ---------------------------------------------------------------------------
  // PLL start after presetn
  // ---------------------------------------------------------------------------

  // Hardware sets EN on the second pclk edge after presetn rises, and the
  // enable rises with it, so the model's first clk_pix_out edge must follow
  // that pclk edge by no more than the clock path's delay. Half a pclk cycle
  // allows for that path and still fails an enable one cycle late.
  bit      pll_start_armed;
  realtime pll_start_first;

  always @(posedge clk_pix_out) begin
    if (pll_start_armed) begin
      pll_start_armed = 1'b0;
      pll_start_first = $realtime;
    end
  end

  initial begin
    realtime en_edge;

    forever begin
      @(posedge presetn);
      pll_start_armed = 1'b1;
      repeat (2) @(posedge pclk);
      en_edge = $realtime;

      // Judged between pclk edges, clear of the edge a late enable would take
      #(1.5 * PCLK_PERIOD);
      if (presetn !== 1'b1) continue;
      if (pll_start_armed)
        fail("no clk_pix_out edge within 1.5 pclk cycles of EN being set after presetn");
      else if (pll_start_first < en_edge)
        fail($sformatf("clk_pix_out edge %.3f ns before EN was set after presetn", en_edge - pll_start_first));
      else if (pll_start_first - en_edge >= PCLK_PERIOD / 2)
        fail($sformatf("first clk_pix_out edge %.3f ns after the pclk edge that sets EN after presetn, not on it",
                       pll_start_first - en_edge));
      $display("PLL start after presetn: first clk_pix_out edge %.3f ns after the second pclk edge",
               pll_start_first - en_edge);
    end
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  // Ends a run that stops moving: no beat on either stream and no APB
  // access for 500 us, longer than any tile of the cases takes.
  int progress;
  int progress_seen;

  always @(posedge pclk) progress = u_source.sent + u_sink.received + u_apb.completed;

  initial begin
    progress_seen = -1;
    forever begin
      #500us;
      if (progress == progress_seen) fail($sformatf("watchdog: no progress for 500 us at %0t", $time));
      progress_seen = progress;
    end
  end

  initial begin
    #20ms;
    fail("watchdog: run longer than 20 ms");
  end

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    u_apb.access(1'b1, address, data, 4'hF);
    if (u_apb.error || u_apb.abandoned) fail($sformatf("write of %08h to 0x%03h refused", data, address));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    u_apb.access(1'b0, address, '0, 4'h0);
    if (u_apb.error || u_apb.abandoned) fail($sformatf("read of 0x%03h refused", address));
    data = u_apb.read_data;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value, logic [31:0] mask = '1);
    logic [31:0] data;

    read_register(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("0x%03h reads %08h, expected %08h (mask %08h)", address, data, value, mask));
  endtask

  // Completes with PSLVERR and read data zero; at_once also asks for no wait state
  task automatic expect_refused(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobes,
                                bit at_once, string why);
    u_apb.access(write, address, data, strobes);
    if (!u_apb.error)
      fail($sformatf("%s of 0x%03h not refused (%s)", write ? "write" : "read", address, why));
    if (!write && u_apb.read_data !== '0)
      fail($sformatf("refused read of 0x%03h returned %08h (%s)", address, u_apb.read_data, why));
    if (at_once && u_apb.waits != 0)
      fail($sformatf("refused access to 0x%03h took %0d wait states (%s)", address, u_apb.waits, why));
  endtask

  // Right after a reset ends a clk_pix register is served, or refused while
  // the domain is still leaving reset
  task automatic expect_served_or_refused(logic [11:0] address, logic [31:0] value, logic [31:0] mask, string why);
    u_apb.access(1'b0, address, '0, 4'h0);
    if (u_apb.error && u_apb.read_data !== '0)
      fail($sformatf("refused read of 0x%03h returned %08h (%s)", address, u_apb.read_data, why));
    if (!u_apb.error && (u_apb.read_data & mask) !== (value & mask))
      fail($sformatf("0x%03h reads %08h, expected %08h (%s)", address, u_apb.read_data, value, why));
    $display("%s: 0x%03h %s after %0d wait states", why, address, u_apb.error ? "refused" : "served", u_apb.waits);
  endtask

  task automatic wait_pll_status(logic [1:0] value, string why);
    logic [31:0] data;

    for (int i = 0; i < 400; i++) begin
      read_register(REG_PLL_STATUS, data);
      if (data[1:0] == value) return;
    end
    fail($sformatf("PLL_STATUS stayed %08h, never %02b (%s)", data, value, why));
  endtask

  task automatic wait_until(realtime moment);
    if ($realtime < moment) #(moment - $realtime);
    @(posedge pclk);
  endtask

  task automatic check_pixel_defaults(string why);
    expect_register(REG_TILES_X, TILES_X_RESET, 32'h7F);
    expect_register(REG_BACKGROUND, 32'h0);
    expect_register(REG_STATUS, 32'h0, 32'h3);
    expect_register(REG_STATUS_ENABLE, 32'h0, 32'h3);
    expect_register(REG_DROPPED, 32'h0, 32'hFFFF);
    for (int i = 0; i < 16; i++) expect_register(REG_PAINT + 12'(4 * i), 32'h0);
    expect_register(REG_FILL_RULE, 32'h0, 32'hFFFF);
    $display("clk_pix registers at reset values (%s)", why);
  endtask

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  logic [31:0] config_words [CONFIG_WORDS];
  string       active_case;

  // Set by every reset that the source shares with the block
  bit          source_reset;

  task automatic configure(string name);
    string path;
    int    file;

    path = case_file(name, "config.hex");
    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("cannot read %s", path));
    $fclose(file);
    for (int i = 0; i < CONFIG_WORDS; i++) config_words[i] = 'x;

    // Repeat and pause words, given only by some cases
    for (int i = CFG_REPEAT_FIRST; i < CONFIG_WORDS; i++) config_words[i] = '0;
    $readmemh(path, config_words);
    for (int i = 0; i <= CFG_BAND_END; i++)
      if ($isunknown(config_words[i])) fail($sformatf("%s: word %0d missing", path, i));
    active_case = name;

    // The paint table is written first, so that its read-back shows that no
    // write to another clk_pix register reaches a paint entry.
    for (int i = 0; i < 16; i++) write_register(REG_PAINT + 12'(4 * i), config_words[CFG_PAINT + i]);
    write_register(REG_TILES_X, config_words[CFG_TILES_X]);
    write_register(REG_BACKGROUND, config_words[CFG_BACKGROUND]);
    write_register(REG_STATUS, 32'h3);
    write_register(REG_STATUS_ENABLE, 32'h0);
    write_register(REG_DROPPED, 32'hFFFF_FFFF);
    write_register(REG_FILL_RULE, config_words[CFG_FILL_RULE]);

    for (int i = 0; i < 16; i++) expect_register(REG_PAINT + 12'(4 * i), config_words[CFG_PAINT + i]);
    expect_register(REG_TILES_X, config_words[CFG_TILES_X], 32'h7F);
    expect_register(REG_BACKGROUND, config_words[CFG_BACKGROUND]);
    expect_register(REG_STATUS, 32'h0, 32'h3);
    expect_register(REG_STATUS_ENABLE, 32'h0, 32'h3);
    expect_register(REG_DROPPED, 32'h0, 32'hFFFF);
    expect_register(REG_FILL_RULE, config_words[CFG_FILL_RULE], 32'hFFFF);
  endtask

  task automatic start_traffic(int gap_percent, int stall_percent);
    u_source.load(active_case, config_words[CFG_STREAM_BEATS], config_words[CFG_REPEAT_FIRST],
                  config_words[CFG_REPEAT_BEATS], config_words[CFG_REPEAT_COUNT]);
    u_sink.load(active_case, config_words[CFG_PIXEL_BEATS]);
    u_sink.reset_expected = 1'b0;
    u_sink.start(stall_percent, config_words[CFG_BAND_END]);
    u_source.start(gap_percent, source_reset);
    source_reset = 1'b0;
  endtask

  function automatic void reset_source();
    u_source.clear();
    source_reset = 1'b1;
  endfunction

  // Halfway through the segment stream, or a quarter into the pixel stream
  task automatic wait_mid_traffic(bit on_stream);
    if (on_stream) wait (u_source.sent >= u_source.count / 2);
    else wait (u_sink.received >= (u_sink.count + 3) / 4);
    @(posedge pclk);
  endtask

  function automatic void note_cut(string what);
    $display("%s in %s at stream beat %0d of %0d, pixel beat %0d of %0d", what, active_case,
             u_source.sent, u_source.count, u_sink.received, u_sink.count);
  endfunction

  task automatic finish_traffic();
    wait (!u_source.running && u_source.sent == u_source.count && u_sink.done);

    // Nothing may follow the last beat
    repeat (256) @(posedge clk_pix_out);
    @(posedge pclk);

    expect_register(REG_STATUS, config_words[CFG_STATUS], 32'h3);
    expect_register(REG_DROPPED, config_words[CFG_DROPPED], 32'hFFFF);
    $display("%s: %0d stream beats sent, %0d pixel beats matched, STATUS %0d, DROPPED %0d", active_case,
             u_source.count, u_sink.count, config_words[CFG_STATUS], config_words[CFG_DROPPED]);
  endtask

  task automatic clear_status();
    write_register(REG_STATUS, 32'h3);
    write_register(REG_DROPPED, 32'h1234);
    expect_register(REG_STATUS, 32'h0, 32'h3);
    expect_register(REG_DROPPED, 32'h0, 32'hFFFF);
  endtask

  task automatic run_case(string name, int gap_percent, int stall_percent);
    configure(name);
    start_traffic(gap_percent, stall_percent);
    finish_traffic();
    clear_status();
  endtask

  // ---------------------------------------------------------------------------
  // Start-up
  // ---------------------------------------------------------------------------

  task automatic start_up(bit check_in_reset);
    presetn      = 1'b0;
    rst_pix_n    = 1'b0;
    source_reset = 1'b1;
    repeat (8) @(posedge pclk);

    // Release on a falling edge, so the first access lands in the first cycle
    @(negedge pclk);
    presetn   = 1'b1;
    rst_pix_n = 1'b1;
    if (check_in_reset) begin
      expect_register(REG_PLL_STATUS, PLL_STATUS_RESET, 32'h3);
      expect_refused(1'b0, REG_TILES_X, '0, 4'h0, 1'b1, "clk_pix domain in reset at start-up");
      expect_refused(1'b1, REG_PAINT, 32'h0102_0304, 4'hF, 1'b1, "clk_pix domain in reset at start-up");
    end else begin
      @(posedge pclk);
    end
    irq_watch = 1'b1;
    wait_pll_status(2'b01, "lock after start-up");
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    longint cycles;
    real    per_pair;

    start_up(1'b0);
    run_case("workload", 0, 0);

    if (config_words[CFG_PAIRS] == 0 || u_sink.mark_cycle < 0)
      fail("workload: no pair count or band end in config.hex");
    cycles   = u_sink.end_cycle - u_sink.mark_cycle;
    per_pair = real'(cycles) / real'(config_words[CFG_PAIRS]);
    $display("workload: second band took %0d clk_pix cycles for %0d tile-piece pairs", cycles, config_words[CFG_PAIRS]);
    $display("FIGURE cycles_per_pair %.2f", per_pair);

    // Every tile holds a piece of each path that covers it and every pair
    // resolves in one solver pass, so the band owes one 64-cycle pass a pair.
    // A pass more, such as a PATH_END for a path with no backdrop, fails.
    if (cycles >= 64 * (config_words[CFG_PAIRS] + 1))
      fail($sformatf("workload: second band took %0d clk_pix cycles for %0d pairs, a pass more than 64 a pair",
                     cycles, config_words[CFG_PAIRS]));
  endtask

  task automatic run_basic();
    start_up(1'b1);

    // pclk registers at reset
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CTRL, 32'h0);
    expect_register(REG_PLL_CTRL, pll_word(1, 3, 40, 4));
    expect_register(REG_PLL_STATUS, PLL_STATUS_LOCK, 32'h3);
    expect_register(REG_IRQ_STATUS, 32'h0);
    expect_register(REG_IRQ_ENABLE, 32'h0);
    check_clk_pix_period(ref_period * 12.0 / 40.0, "reset setting");
    check_pixel_defaults("start-up");

    // Unmapped addresses
    expect_refused(1'b0, 12'h018, '0, 4'h0, 1'b0, "unmapped");
    expect_refused(1'b0, 12'h0FC, '0, 4'h0, 1'b0, "unmapped");
    expect_refused(1'b1, 12'h020, 32'hFFFF_FFFF, 4'hF, 1'b0, "unmapped");
    expect_refused(1'b0, 12'h114, '0, 4'h0, 1'b0, "unmapped");
    expect_refused(1'b0, 12'h184, '0, 4'h0, 1'b0, "unmapped");
    expect_refused(1'b1, 12'h13C, 32'hFFFF_FFFF, 4'hF, 1'b0, "unmapped");
    expect_refused(1'b0, 12'hFFC, '0, 4'h0, 1'b0, "unmapped");

    // Partial strobes
    expect_refused(1'b1, REG_TILES_X, 32'h5, 4'h1, 1'b0, "pstrb 4'h1");
    expect_refused(1'b1, REG_PAINT + 12'h8, 32'h1122_3344, 4'h7, 1'b0, "pstrb 4'h7");
    expect_refused(1'b1, REG_IRQ_ENABLE, 32'h1, 4'hE, 1'b0, "pstrb 4'hE");
    expect_refused(1'b1, REG_CTRL, 32'h1, 4'h0, 1'b0, "pstrb 4'h0");
    expect_register(REG_TILES_X, TILES_X_RESET, 32'h7F);
    expect_register(REG_PAINT + 12'h8, 32'h0);
    expect_register(REG_IRQ_ENABLE, 32'h0);
    expect_register(REG_CTRL, 32'h0);
    expect_register(REG_PLL_STATUS, PLL_STATUS_LOCK, 32'h3);

    // Divider writes while enabled
    expect_refused(1'b1, REG_PLL_CTRL, pll_word(1, 3, 33, 4), 4'hF, 1'b0, "FBDIV change while enabled");
    expect_refused(1'b1, REG_PLL_CTRL, pll_word(1, 2, 40, 4), 4'hF, 1'b0, "REFDIV change while enabled");
    expect_refused(1'b1, REG_PLL_CTRL, pll_word(1, 3, 40, 2), 4'hF, 1'b0, "OUTDIV change while enabled");
    expect_refused(1'b1, REG_PLL_CTRL, pll_word(0, 3, 33, 4), 4'hF, 1'b0, "divider change with EN cleared");
    expect_register(REG_PLL_CTRL, pll_word(1, 3, 40, 4));
    write_register(REG_PLL_CTRL, pll_word(1, 3, 40, 4));
    expect_register(REG_PLL_STATUS, PLL_STATUS_LOCK, 32'h3);
    check_clk_pix_period(ref_period * 12.0 / 40.0, "after refused divider writes");

    run_case("basic", 25, 25);
    run_paint_table("paint_table");
    run_paint_table("paint_window");
    run_case("two_paths", 30, 0);
  endtask

  // Wide bands, row centres and recirculating pairs
  task automatic run_wide();
    start_up(1'b0);
    run_case("wide", 0, 30);
    run_case("row_centres", 20, 20);
    run_case("recirc", 50, 50);
    run_recirc_bound();
  endtask

  // Windings beyond the 8-bit range, and the piece limit with west pieces
  task automatic run_nested();
    start_up(1'b0);
    run_case("nested", 0, 10);
    run_case("windings_wide", 10, 0);
    run_case("windings", 10, 10);
  endtask

  task automatic run_overflow();
    string names [3] = '{"overflow_pieces", "overflow_entries", "overflow_paths"};

    start_up(1'b0);
    foreach (names[i]) begin
      irq_allowed = 1'b1;
      configure(names[i]);
      write_register(REG_STATUS_ENABLE, 32'h1);
      start_traffic(15, 15);
      finish_traffic();
      if (config_words[CFG_STATUS][0]) wait_irq(1'b1, "OVERFLOW enabled");

      // W1C of the other bit leaves OVERFLOW set
      write_register(REG_STATUS, 32'h2);
      expect_register(REG_STATUS, config_words[CFG_STATUS], 32'h3);
      clear_status();
      wait_irq(1'b0, "OVERFLOW cleared");
      irq_allowed = 1'b0;
    end

    run_dropped_groups();
  endtask

  // Remainders that end on each beat of a group, at one beat a cycle. The
  // source pauses for one, two and three cycles after the overflowing piece
  // of the last three bands, so that one of them overflows on the edge that
  // starts a remainder group.
  task automatic run_dropped_groups();
    configure("dropped_groups");
    u_source.hold(config_words[CFG_PAUSE_BEATS]);
    start_traffic(0, 0);
    for (int i = 0; i < 3; i++) begin
      wait_source_held();
      repeat (i + 1) @(negedge clk_pix_out);
      u_source.hold((i < 2) ? config_words[CFG_PAUSE_BEATS + i + 1] : -1);
    end
    finish_traffic();
    clear_status();
  endtask

  // Format errors, then two frames
  task automatic run_format_error();
    irq_allowed = 1'b1;
    configure("format_error");
    write_register(REG_STATUS_ENABLE, 32'h2);
    start_traffic(15, 15);
    finish_traffic();
    if (config_words[CFG_STATUS][1]) wait_irq(1'b1, "FORMAT_ERROR enabled");
    write_register(REG_STATUS, 32'h1);
    expect_register(REG_STATUS, config_words[CFG_STATUS], 32'h3);
    clear_status();
    wait_irq(1'b0, "FORMAT_ERROR cleared");
    irq_allowed = 1'b0;

    configure("frames");
    write_register(REG_STATUS_ENABLE, 32'h3);
    start_traffic(15, 15);
    finish_traffic();
    clear_status();
  endtask

  // presetn alone, with a non-default divider locked and a clk_pix access
  // in flight
  task automatic run_presetn();
    realtime released;

    start_up(1'b0);

    // Lock at FBDIV 33, 74.25 MHz
    write_register(REG_PLL_CTRL, pll_word(0, 3, 40, 4));
    wait_pll_status(2'b10, "EN cleared");
    write_register(REG_PLL_CTRL, pll_word(1, 3, 33, 4));
    wait_pll_status(2'b01, "lock at FBDIV 33");
    check_clk_pix_period(ref_period * 12.0 / 33.0, "FBDIV 33");
    expect_refused(1'b1, REG_PLL_CTRL, pll_word(1, 3, 40, 4), 4'hF, 1'b0, "FBDIV change while enabled");
    expect_register(REG_PLL_CTRL, pll_word(1, 3, 33, 4));

    configure("basic");
    start_traffic(20, 20);
    wait_mid_traffic(1'b1);

    // Odd number of bridge accesses before presetn
    if (u_apb.bridge_accesses % 2 == 0) expect_register(REG_TILES_X, config_words[CFG_TILES_X], 32'h7F);

    // presetn during a write to PAINT[1]
    note_cut("presetn");
    u_sink.reset_expected = 1'b1;
    fork
      u_apb.access(1'b1, REG_PAINT + 12'h4, 32'hA5A5_5A5A, 4'hF);
    join_none
    repeat (2) @(posedge pclk);
    #1ns;
    if (!u_apb.busy) fail("write to PAINT[1] completed before presetn could cut it");
    presetn = 1'b0;
    wait (!u_apb.busy);
    if (!u_apb.abandoned) fail("write to PAINT[1] completed while presetn was low");

    repeat (2) @(posedge pclk);
    u_source.stop();
    u_sink.abort();
    open_hold(1'b0);
    u_source.offer();
    expect_clk_pix_stopped(12, "presetn low");

    // Release, with accesses in the first cycles after
    @(negedge pclk);
    presetn = 1'b1;
    released = $realtime;
    expect_register(REG_PLL_CTRL, pll_word(0, 3, 40, 4), 32'h0FFF_3F00);
    expect_refused(1'b0, REG_TILES_X, '0, 4'h0, 1'b1, "clk_pix domain in reset after presetn");
    expect_register(REG_PLL_CTRL, pll_word(1, 3, 40, 4));
    expect_register(REG_IRQ_ENABLE, 32'h0);
    expect_register(REG_IRQ_STATUS, 32'h0);
    expect_register(REG_CTRL, 32'h0);
    expect_register(REG_PLL_STATUS, PLL_STATUS_RESET, 32'h3);

    // Lock comes 64 reference cycles after EN at the earliest
    wait_until(released + 32 * ref_period * 1ns);
    reset_source();
    close_hold("presetn");

    wait_pll_status(2'b01, "relock after presetn");
    check_clk_pix_period(ref_period * 12.0 / 40.0, "restart after presetn");
    check_pixel_defaults("after presetn");
    run_case("two_paths", 20, 20);
    run_resync("resync_presetn", "presetn", 20, 20);
  endtask

  // rst_pix_n alone: held low, then one clk_pix cycle during an access
  task automatic run_rst_pix_n();
    logic [31:0] data;

    start_up(1'b0);
    write_register(REG_IRQ_ENABLE, 32'h1);
    configure("basic");
    start_traffic(20, 20);
    wait_mid_traffic(1'b0);

    // Held low
    note_cut("rst_pix_n low");
    u_sink.reset_expected = 1'b1;
    @(negedge pclk);
    rst_pix_n = 1'b0;
    wait_pll_status(2'b11, "rst_pix_n low");
    u_source.stop();
    u_sink.abort();
    open_hold(1'b1);
    u_source.offer();
    expect_refused(1'b0, REG_TILES_X, '0, 4'h0, 1'b1, "rst_pix_n low");
    expect_refused(1'b1, REG_BACKGROUND, 32'h0102_0304, 4'hF, 1'b1, "rst_pix_n low");
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_IRQ_ENABLE, 32'h1);
    repeat (40) @(posedge pclk);

    // Release, with an access in the first cycle after
    reset_source();
    close_hold("rst_pix_n");
    @(negedge pclk);
    rst_pix_n = 1'b1;
    expect_served_or_refused(REG_TILES_X, TILES_X_RESET, 32'h7F, "first cycle after rst_pix_n");
    wait_pll_status(2'b01, "rst_pix_n released");
    check_pixel_defaults("after rst_pix_n");
    expect_register(REG_IRQ_ENABLE, 32'h1);

    // One-cycle pulse while a write to BACKGROUND waits on the bridge
    configure("two_paths");
    start_traffic(20, 20);
    wait_mid_traffic(1'b1);
    note_cut("rst_pix_n pulse");
    u_sink.reset_expected = 1'b1;
    fork
      u_apb.access(1'b1, REG_BACKGROUND, 32'hDEAD_BEEF, 4'hF);
    join_none
    repeat (2) @(posedge pclk);
    @(posedge clk_pix_out);
    #1ns;
    if (!u_apb.busy) fail("write to BACKGROUND completed before the rst_pix_n pulse");
    rst_pix_n = 1'b0;
    reset_source();
    u_sink.abort();
    #1ns;
    check_held("rst_pix_n pulse");
    @(posedge clk_pix_out);
    #1ns;
    check_held("rst_pix_n pulse");
    rst_pix_n = 1'b1;
    wait (!u_apb.busy);
    @(posedge pclk);
    $display("write to BACKGROUND cut by the rst_pix_n pulse: %s after %0d wait states",
             u_apb.error ? "PSLVERR" : "OKAY", u_apb.waits);

    wait_pll_status(2'b01, "rst_pix_n pulse over");
    expect_register(REG_TILES_X, TILES_X_RESET, 32'h7F);
    read_register(REG_BACKGROUND, data);
    if (data !== 32'h0 && data !== 32'hDEAD_BEEF)
      fail($sformatf("BACKGROUND reads %08h after the pulse, neither reset value nor the write", data));

    // A replayed write would spoil the background of this case
    run_case("basic", 20, 20);
    expect_register(REG_BACKGROUND, config_words[CFG_BACKGROUND]);
    run_resync("resync_pixel_reset", "rst_pix_n", 20, 20);
    run_stream_resync("rst_pix_n");
  endtask

  // PLL lock lost in mid-traffic: EN cleared, then set again. Then lock lost
  // with EN set, which the PLL model gives on request.
  task automatic run_lock_loss();
    realtime released;

    start_up(1'b0);
    write_register(REG_IRQ_ENABLE, 32'h1);
    configure("wide");
    start_traffic(20, 20);
    wait_mid_traffic(1'b1);

    note_cut("EN cleared");
    u_sink.reset_expected = 1'b1;
    write_register(REG_PLL_CTRL, pll_word(0, 3, 40, 4));
    wait_pll_status(2'b10, "EN cleared");
    u_source.stop();
    u_sink.abort();
    open_hold(1'b0);
    u_source.offer();
    expect_clk_pix_stopped(8, "EN cleared");
    expect_refused(1'b0, REG_TILES_X, '0, 4'h0, 1'b1, "PLL stopped");
    expect_refused(1'b1, REG_PAINT + 12'h8, 32'h0102_0304, 4'hF, 1'b1, "PLL stopped");

    // Lock fell after EN did, so it is not LOCK_LOST
    expect_register(REG_IRQ_STATUS, 32'h0);

    // EN set again; the domain waits for lock
    write_register(REG_PLL_CTRL, pll_word(1, 3, 40, 4));
    released = $realtime;
    expect_refused(1'b0, REG_TILES_X, '0, 4'h0, 1'b1, "first cycle after EN set");
    wait_until(released + 32 * ref_period * 1ns);
    reset_source();
    close_hold("lock loss");

    wait_pll_status(2'b01, "relock");
    expect_register(REG_TILES_X, TILES_X_RESET, 32'h7F);
    check_pixel_defaults("after lock loss");
    expect_register(REG_IRQ_STATUS, 32'h0);
    expect_register(REG_IRQ_ENABLE, 32'h1);
    run_case("wide", 20, 20);
    run_stream_resync("lock loss");
  endtask

  // EN cleared, then set by the write that changes OUTDIV
  task automatic run_pll_dividers();
    int changes;

    start_up(1'b0);
    check_clk_pix_period(ref_period * 12.0 / 40.0, "reset setting");

    changes = divider_changes;
    write_register(REG_PLL_CTRL, pll_word(0, 3, 40, 4));
    write_register(REG_PLL_CTRL, pll_word(1, 3, 40, 8));
    expect_register(REG_PLL_CTRL, pll_word(1, 3, 40, 8));
    if (divider_changes != changes + 1) fail("the OUTDIV write was not checked as a divider change");
    reset_source();

    wait_pll_status(2'b01, "relock at OUTDIV 8");
    expect_register(REG_PLL_CTRL, pll_word(1, 3, 40, 8));
    check_clk_pix_period(ref_period * 24.0 / 40.0, "OUTDIV 8");
    check_pixel_defaults("after the restart at OUTDIV 8");
    run_case("two_paths", 20, 20);
  endtask

  // Software reset written twice while held, then as a short pulse
  task automatic run_soft_reset();
    start_up(1'b0);
    configure("basic");
    start_traffic(20, 20);
    wait_mid_traffic(1'b0);

    // Held by CTRL.SOFT_RESET, written twice
    note_cut("SOFT_RESET");
    u_sink.reset_expected = 1'b1;
    write_register(REG_CTRL, 32'h1);
    wait_pll_status(2'b11, "SOFT_RESET set");
    u_source.stop();
    u_sink.abort();
    open_hold(1'b1);
    u_source.offer();
    expect_refused(1'b0, REG_TILES_X, '0, 4'h0, 1'b1, "SOFT_RESET set");
    expect_register(REG_CTRL, 32'h1);
    write_register(REG_CTRL, 32'h1);
    repeat (40) @(posedge pclk);
    expect_refused(1'b1, REG_FILL_RULE, 32'h0000_FFFF, 4'hF, 1'b1, "SOFT_RESET set twice");

    // Cleared, with an access in the first cycle after
    reset_source();
    close_hold("SOFT_RESET");
    write_register(REG_CTRL, 32'h0);
    expect_served_or_refused(REG_TILES_X, TILES_X_RESET, 32'h7F, "first cycle after SOFT_RESET");
    wait_pll_status(2'b01, "SOFT_RESET cleared");
    check_pixel_defaults("after SOFT_RESET");

    // Short pulse of two pclk cycles in mid-traffic
    configure("two_paths");
    start_traffic(20, 20);
    wait_mid_traffic(1'b0);
    u_sink.reset_expected = 1'b1;
    u_source.stop();
    wait (!u_source.running);
    source_reset = 1'b1;
    @(posedge pclk);
    note_cut("SOFT_RESET pulse");
    write_register(REG_CTRL, 32'h1);
    write_register(REG_CTRL, 32'h0);
    expect_served_or_refused(REG_TILES_X, TILES_X_RESET, 32'h7F, "first cycle after SOFT_RESET pulse");

    // The reset has acted by now, so any later beat is stale
    u_sink.abort();
    wait_pll_status(2'b01, "SOFT_RESET pulse over");
    check_pixel_defaults("after SOFT_RESET pulse");
    expect_register(REG_CTRL, 32'h0);

    run_case("wide", 20, 20);
    run_resync("resync_soft_reset", "SOFT_RESET", 20, 20);
  endtask

  // ---------------------------------------------------------------------------
  // Resynchronisation, paint table, recirculation bound
  // ---------------------------------------------------------------------------

  task automatic wait_source_held();
    wait (u_source.running && !u_source.lead_in && u_source.sent == u_source.hold_beat && s_seg_tvalid !== 1'b1);
  endtask

  // A reset of the clk_pix domain alone, with the source held in mid-band.
  // The source is not reset and resumes at the held beat, so the block must
  // drop beats up to the first TLAST and then whole packets until a first
  // band, with no pixel, status bit or DROPPED count for any of them.
  task automatic run_resync(string name, string kind, int gap_percent, int stall_percent);
    realtime released;

    configure(name);
    u_source.hold(config_words[CFG_RESET_BEAT]);
    start_traffic(gap_percent, stall_percent);
    wait_source_held();
    @(posedge pclk);
    note_cut({kind, " with the source held"});
    u_sink.reset_expected = 1'b1;

    case (kind)
      "rst_pix_n": begin
        @(negedge pclk);
        rst_pix_n = 1'b0;
        wait_pll_status(2'b11, "rst_pix_n low");
      end
      "SOFT_RESET": begin
        write_register(REG_CTRL, 32'h1);
        wait_pll_status(2'b11, "SOFT_RESET set");
      end
      default: begin
        @(negedge pclk);
        presetn = 1'b0;
        repeat (16) @(posedge pclk);
      end
    endcase

    // The held beat goes on offer while the domain is in reset
    u_sink.abort();
    open_hold(kind != "presetn");
    u_source.hold(config_words[CFG_RESUME_BEAT]);
    repeat (8) @(posedge pclk);

    case (kind)
      "rst_pix_n": begin
        close_hold("rst_pix_n, source held");
        @(negedge pclk);
        rst_pix_n = 1'b1;
      end
      "SOFT_RESET": begin
        close_hold("SOFT_RESET, source held");
        write_register(REG_CTRL, 32'h0);
      end
      default: begin
        @(negedge pclk);
        presetn = 1'b1;
        released = $realtime;
        wait_until(released + 32 * ref_period * 1ns);
        close_hold("presetn, source held");
      end
    endcase
    wait_pll_status(2'b01, {kind, " released"});

    // Dropped beats, up to the next first band
    wait_source_held();
    repeat (8) @(posedge clk_pix_out);
    @(posedge pclk);
    expect_register(REG_STATUS, 32'h0, 32'h3);
    expect_register(REG_DROPPED, 32'h0, 32'hFFFF);
    $display("%s: %0d beats dropped after %s, resuming at stream beat %0d", name,
             config_words[CFG_RESUME_BEAT] - config_words[CFG_RESET_BEAT], kind, config_words[CFG_RESUME_BEAT]);

    configure(name);
    u_sink.reset_expected = 1'b0;
    u_sink.start(stall_percent, -1, config_words[CFG_RESUME_PIXEL]);
    u_source.hold(-1);
    finish_traffic();
    clear_status();
  endtask

  // Beat at which the block resumes after a reset with the given beat on
  // offer: past the first TLAST, then whole packets up to a first band
  function automatic int resume_beat(int position);
    while (position < u_source.count && !u_source.beats[position][64]) position++;
    position++;
    while (position < u_source.count) begin
      if (u_source.beats[position][63:60] == 4'h1 && u_source.beats[position][8]) return position;
      while (position < u_source.count && !u_source.beats[position][64]) position++;
      position++;
    end
    return position;
  endfunction

  // First pixel beat of the frame that opens at a stream beat: frame starts
  // in the stream pair up with TUSER beats in the expected pixels.
  function automatic int frame_pixel(int beat);
    int frames;
    int seen;

    frames = 0;
    for (int i = 0; i < beat; i++)
      if ((i == 0 || u_source.beats[i - 1][64]) && u_source.beats[i][63:60] == 4'h1 && u_source.beats[i][8])
        frames++;
    seen = 0;
    for (int i = 0; i < u_sink.count; i++) begin
      if (u_sink.expected[i][129]) begin
        if (seen == frames) return i;
        seen++;
      end
    end
    return -1;
  endfunction

  // A clk_pix reset with the source streaming on. The reset lands at a
  // random beat of the first half of the stream, the source keeps its beat on
  // offer through it, and the resume point follows from that beat.
  task automatic run_stream_resync(string kind);
    int unsigned random_state;
    int          length;
    int          cut;
    int          offered;
    int          resume;
    int          resume_pixel;
    realtime     released;

    configure("resync_stream");
    length       = config_words[CFG_STREAM_BEATS];
    random_state = xorshift(seed_state(32'h0000_C077));
    cut          = length / 4 + int'(random_state % (length / 4));
    start_traffic(20, 20);
    wait (u_source.sent >= cut);
    @(posedge pclk);
    note_cut({kind, " with the source streaming"});
    u_sink.reset_expected = 1'b1;

    if (kind == "rst_pix_n") begin
      @(negedge pclk);
      rst_pix_n = 1'b0;
      wait_pll_status(2'b11, "rst_pix_n low");
    end else begin
      irq_allowed = 1'b1;
      fork
        u_apb.access(1'b1, REG_PAINT + 12'h20, 32'h5A5A_A5A5, 4'hF);
      join_none
      repeat (2) @(posedge pclk);
      #1ns;
      if (!u_apb.busy) fail("write to PAINT[8] completed before the lock could fall");
      disp_pll_control::hold_unlocked = 1'b1;
      wait (!u_apb.busy);
      @(posedge pclk);
      $display("write to PAINT[8] cut by the loss of lock: %s after %0d wait states",
               u_apb.error ? "PSLVERR" : "OKAY", u_apb.waits);
      wait_pll_status(2'b10, "lock lost with EN set");
    end
    u_sink.abort();
    open_hold(1'b1);

    // No beat is taken in reset, so the beat on offer is fixed by now
    offered      = u_source.sent;
    resume       = resume_beat(offered);
    resume_pixel = (resume < length) ? frame_pixel(resume) : -1;
    if (resume_pixel < 0) fail($sformatf("resync_stream: no frame left after a reset at stream beat %0d", offered));
    u_source.hold(resume);

    if (kind != "rst_pix_n") begin
      wait_irq(1'b1, "LOCK_LOST enabled");
      expect_register(REG_IRQ_STATUS, 32'h1);
      expect_register(REG_PLL_CTRL, pll_word(1, 3, 40, 4));
    end
    expect_refused(1'b0, REG_TILES_X, '0, 4'h0, 1'b1, {kind, ", source streaming"});
    expect_refused(1'b1, REG_PAINT + 12'h3C, 32'h0A0B_0C0D, 4'hF, 1'b1, {kind, ", source streaming"});
    repeat (40) @(posedge pclk);
    if (u_source.sent != offered)
      fail($sformatf("%0d segment beats taken in clk_pix reset", u_source.sent - offered));

    // Lock returns 64 reference cycles after the detector is released, so the
    // domain stays in reset for at least 32 of them.
    if (kind == "rst_pix_n") begin
      close_hold("rst_pix_n, source streaming");
      @(negedge pclk);
      rst_pix_n = 1'b1;
      expect_served_or_refused(REG_TILES_X, TILES_X_RESET, 32'h7F, "first cycle after rst_pix_n, source streaming");
    end else begin
      disp_pll_control::hold_unlocked = 1'b0;
      released = $realtime;
      expect_refused(1'b0, REG_TILES_X, '0, 4'h0, 1'b1, "first cycle after the lock detector is released");
      wait_until(released + 32 * ref_period * 1ns);
      close_hold("lock loss, source streaming");
    end
    wait_pll_status(2'b01, {kind, " over, source streaming"});

    // LOCK_LOST holds until written, and PAINT[8] reads 0 unless the cut
    // write was replayed
    if (kind != "rst_pix_n") begin
      expect_register(REG_IRQ_STATUS, 32'h1);
      write_register(REG_IRQ_STATUS, 32'h1);
      expect_register(REG_IRQ_STATUS, 32'h0);
      wait_irq(1'b0, "LOCK_LOST cleared");
      irq_allowed = 1'b0;
    end
    check_pixel_defaults({"after ", kind, ", source streaming"});

    // Dropped beats, up to the next first band
    wait_source_held();
    repeat (8) @(posedge clk_pix_out);
    @(posedge pclk);
    expect_register(REG_STATUS, 32'h0, 32'h3);
    expect_register(REG_DROPPED, 32'h0, 32'hFFFF);
    $display("resync_stream: reset at stream beat %0d, %0d beats dropped after %s, resuming at stream beat %0d",
             offered, resume - offered, kind, resume);

    configure("resync_stream");
    u_sink.reset_expected = 1'b0;
    u_sink.start(20, -1, resume_pixel);
    u_source.hold(-1);
    finish_traffic();
    clear_status();
  endtask

  // The paint table is written after the TLAST of a frame's last band while
  // that band, or a band ahead of it, still waits or renders. The writes must
  // reach only the next frame.
  task automatic run_paint_table(string name);
    logic [43:0] writes [MAX_WRITES];
    string       path;
    int          count;

    configure(name);
    path = case_file(name, "writes.hex");
    count = config_words[CFG_WRITES];
    if (count < 1 || count > MAX_WRITES) fail($sformatf("%0d writes for %s", count, path));
    $readmemh(path, writes, 0, count - 1);

    u_source.hold(config_words[CFG_WRITE_BEAT]);
    start_traffic(10, 10);
    wait_source_held();
    for (int i = 0; i < count; i++) write_register(writes[i][43:32], writes[i][31:0]);

    // Unless the bands ahead of the writes are still to come, the case proves
    // nothing
    if (u_sink.received > config_words[CFG_WRITE_LIMIT])
      fail($sformatf("%s: writes done at pixel beat %0d, after beat %0d", name, u_sink.received,
                     config_words[CFG_WRITE_LIMIT]));
    $display("%s: %0d writes done at pixel beat %0d, limit %0d", name, count, u_sink.received,
             config_words[CFG_WRITE_LIMIT]);

    for (int i = 0; i < count; i++) expect_register(writes[i][43:32], writes[i][31:0]);
    u_source.hold(-1);
    finish_traffic();
    clear_status();
  endtask

  // Every pair of this case ends in its first solver pass, so each pass
  // takes 64 cycles. A pair that recirculates lengthens its pass.
  task automatic run_recirc_bound();
    longint cycles;

    configure("recirc_bound");
    start_traffic(0, 0);
    finish_traffic();
    cycles = u_sink.end_cycle - u_sink.first_cycle;
    $display("recirc_bound: %0d clk_pix cycles from the first pixel beat to the last, limit %0d", cycles,
             config_words[CFG_CYCLE_LIMIT]);
    if (config_words[CFG_CYCLE_LIMIT] == 0 || cycles >= config_words[CFG_CYCLE_LIMIT])
      fail($sformatf("recirc_bound: %0d cycles from the first pixel beat to the last, limit %0d", cycles,
                     config_words[CFG_CYCLE_LIMIT]));
    clear_status();
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Packets longer than the 16-bit counters are sent at one beat a cycle
  // and take a run each: 66,001 pieces dropped, one dropped after a path of
  // 65,600 east pieces, and a path of 65,857 pieces dropped whole.
  task automatic run_test(string test);
    case (test)
      "workload":         run_workload();
      "basic":            run_basic();
      "wide":             run_wide();
      "overflow":         begin run_overflow(); run_format_error(); end
      "dropped_saturate": begin start_up(1'b0); run_case("dropped_saturate", 0, 0); end
      "dropped_wrap":     begin start_up(1'b0); run_case("dropped_wrap", 0, 0); end
      "dropped_path":     begin start_up(1'b0); run_case("dropped_path", 0, 0); end
      "near_bound":       begin start_up(1'b0); run_case("near_bound", 20, 20); end
      "nested":           run_nested();
      "presetn":          run_presetn();
      "rst_pix_n":        run_rst_pix_n();
      "lock_loss":        run_lock_loss();
      "pll_dividers":     run_pll_dividers();
      "soft_reset":       run_soft_reset();
      default:            fail($sformatf("unknown test %s", test));
    endcase
  endtask

  // +then names a second test for the same run. The sign-off takes at most
  // twelve runs, so two short tests can share one.
  initial begin
    string test;
    string next;

    if (!$value$plusargs("test=%s", test)) test = "basic";
    $display("run %s, ref_clk period %.3f ns", test, reference_period());
    run_test(test);

    if ($value$plusargs("then=%s", next)) begin
      $display("run %s, then %s", test, next);
      run_test(next);
    end

    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
