// ============================================================================
// rast_tb_pkg.sv    Testbench constants, verdict and random numbers
// ============================================================================

package rast_tb_pkg;

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  localparam int MAX_STREAM_BEATS = 65536;
  localparam int MAX_PIXEL_BEATS  = 524288;
  localparam int CONFIG_WORDS     = 38;

  localparam int CFG_STREAM_BEATS = 0;
  localparam int CFG_PIXEL_BEATS  = 1;
  localparam int CFG_TILES_X      = 2;
  localparam int CFG_BACKGROUND   = 3;
  localparam int CFG_PAINT        = 4;
  localparam int CFG_FILL_RULE    = 20;
  localparam int CFG_STATUS       = 21;
  localparam int CFG_DROPPED      = 22;
  localparam int CFG_PAIRS        = 23;
  localparam int CFG_BAND_END     = 24;
  localparam int CFG_RESET_BEAT   = 25;
  localparam int CFG_RESUME_BEAT  = 26;
  localparam int CFG_RESUME_PIXEL = 27;
  localparam int CFG_WRITE_BEAT   = 28;
  localparam int CFG_CYCLE_LIMIT  = 29;
  localparam int CFG_WRITE_LIMIT  = 30;
  localparam int CFG_WRITES       = 31;
  localparam int CFG_REPEAT_FIRST = 32;
  localparam int CFG_REPEAT_BEATS = 33;
  localparam int CFG_REPEAT_COUNT = 34;
  localparam int CFG_PAUSE_BEATS  = 35;

  localparam int MAX_WRITES       = 32;

  function automatic string case_file(string name, string file);
    return {"tests/cases/", name, "/", file};
  endfunction

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_PLL_CTRL      = 12'h008;
  localparam logic [11:0] REG_PLL_STATUS    = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h014;
  localparam logic [11:0] REG_TILES_X       = 12'h100;
  localparam logic [11:0] REG_BACKGROUND    = 12'h104;
  localparam logic [11:0] REG_STATUS        = 12'h108;
  localparam logic [11:0] REG_STATUS_ENABLE = 12'h10C;
  localparam logic [11:0] REG_DROPPED       = 12'h110;
  localparam logic [11:0] REG_PAINT         = 12'h140;
  localparam logic [11:0] REG_FILL_RULE     = 12'h180;

  localparam logic [31:0] ID_VALUE          = 32'h5241_5354;
  localparam logic [31:0] TILES_X_RESET     = 32'd120;

  localparam logic [31:0] PLL_STATUS_LOCK   = 32'h1;
  localparam logic [31:0] PLL_STATUS_RESET  = 32'h2;

  function automatic logic [31:0] pll_word(bit enable, int refdiv, int fbdiv, int outdiv);
    return {4'd0, 4'(outdiv), 8'(fbdiv), 2'd0, 6'(refdiv), 7'd0, enable};
  endfunction

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  bit failed;

  // Print only the first failure, so that the log ends on the cause
  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", message);
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  function automatic int unsigned seed_state(int unsigned salt);
    int unsigned seed;
    int unsigned state;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    state = (seed * 32'h9E37_79B9) ^ salt ^ 32'h5EED_0001;
    return (state == 0) ? 32'h1 : state;
  endfunction

  function automatic int unsigned xorshift(int unsigned value);
    int unsigned next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    return next ^ (next << 5);
  endfunction

endpackage
