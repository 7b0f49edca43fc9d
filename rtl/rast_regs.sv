// ============================================================================
// rast_regs.sv    clk_pix registers and bridge acknowledge side
// ============================================================================

module rast_regs
  import rast_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         bridge_request,
  input  logic [7:2]   bridge_addr,
  input  logic         bridge_write,
  input  logic [31:0]  bridge_wdata,
  output logic         bridge_acknowledge,
  output logic [31:0]  bridge_rdata,

  input  logic         overflow_set,
  input  logic         format_error_set,
  input  logic         dropped_valid,
  input  logic [8:0]   dropped_add,
  input  logic         frame_opened,

  output logic [6:0]   tiles_x,
  output logic [31:0]  pending_background,
  output logic [511:0] pending_paint,
  output logic [15:0]  pending_fill,
  output logic         pix_irq
);

  localparam logic [7:2] WORD_TILES_X       = ADDR_TILES_X[7:2];
  localparam logic [7:2] WORD_BACKGROUND    = ADDR_BACKGROUND[7:2];
  localparam logic [7:2] WORD_STATUS        = ADDR_STATUS[7:2];
  localparam logic [7:2] WORD_STATUS_ENABLE = ADDR_STATUS_ENABLE[7:2];
  localparam logic [7:2] WORD_DROPPED       = ADDR_DROPPED[7:2];
  localparam logic [7:2] WORD_FILL_RULE     = ADDR_FILL_RULE[7:2];

  logic        request_seen;
  logic        access;
  logic        write;
  logic        paint_hit;
  logic [3:0]  paint_index;
  logic [31:0] read_value;
  logic [31:0] paint [16];

  logic [511:0] staged_paint;
  logic [31:0]  background;
  logic [15:0]  fill_rule;
  logic         pending_clk;

  logic [1:0]  status;
  logic [1:0]  status_enable;
  logic [15:0] dropped;
  logic [15:0] dropped_base;
  logic [16:0] dropped_sum;

  // ---------------------------------------------------------------------------
  // Bridge request
  // ---------------------------------------------------------------------------

  rast_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bridge_request),
    .q     (request_seen)
  );

  // The pclk side holds address and data from the edge that toggled its
  // request, so they have settled by the time the toggle is seen here.
  assign access      = request_seen ^ bridge_acknowledge;
  assign write       = access & bridge_write;
  assign paint_hit   = bridge_addr[7:6] == ADDR_PAINT[7:6];
  assign paint_index = bridge_addr[5:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_acknowledge <= 1'b0;
    end else if (access) begin
      bridge_acknowledge <= ~bridge_acknowledge;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_comb begin
    read_value = '0;
    if (paint_hit) begin
      read_value = paint[paint_index];
    end else begin
      case (bridge_addr)
        WORD_TILES_X:       read_value = {25'd0, tiles_x};
        WORD_BACKGROUND:    read_value = background;
        WORD_STATUS:        read_value = {30'd0, status};
        WORD_STATUS_ENABLE: read_value = {30'd0, status_enable};
        WORD_DROPPED:       read_value = {16'd0, dropped};
        WORD_FILL_RULE:     read_value = {16'd0, fill_rule};
        default:            read_value = '0;
      endcase
    end
  end

  // No reset here, so read data on their way to pclk survive a clk_pix
  // reset that follows the read.
  always_ff @(posedge clk) begin
    if (access & ~bridge_write) begin
      bridge_rdata <= read_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Render settings
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tiles_x       <= 7'(MAX_TILES_X);
      background    <= '0;
      status_enable <= '0;
      fill_rule     <= '0;
    end else if (write) begin
      if (bridge_addr == WORD_TILES_X) begin
        tiles_x <= bridge_wdata[6:0];
      end
      if (bridge_addr == WORD_BACKGROUND) begin
        background <= bridge_wdata;
      end
      if (bridge_addr == WORD_STATUS_ENABLE) begin
        status_enable <= bridge_wdata[1:0];
      end
      if (bridge_addr == WORD_FILL_RULE) begin
        fill_rule <= bridge_wdata[15:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Staged paint table
  // ---------------------------------------------------------------------------

  // One clock gate a word replaces the hold muxes of 512 flops that change
  // only when software writes them. The gates also open while rst_n is low,
  // because a reset held low from power-up has no falling edge, and in
  // simulation the flops would keep their start-up values until written.
  for (genvar i = 0; i < 16; i++) begin : g_paint
    logic        paint_clk;
    logic [31:0] paint_word;

    rast_clk_gate u_paint_gate (
      .clk         (clk),
      .enable      (~rst_n | (write & paint_hit & (paint_index == 4'(i)))),
      .test_enable (test_mode),
      .gclk        (paint_clk)
    );

    always_ff @(posedge paint_clk or negedge rst_n) begin
      if (!rst_n) begin
        paint_word <= '0;
      end else begin
        paint_word <= bridge_wdata;
      end
    end

    assign paint[i]                 = paint_word;
    assign staged_paint[32*i +: 32] = paint_word;
  end

  // ---------------------------------------------------------------------------
  // Pending paint table
  // ---------------------------------------------------------------------------

  // The staged table is sampled one cycle after a first-band BAND beat is
  // accepted and held until the dispatcher takes that band. One copy is
  // enough because no beat of the next packet is accepted before then. The
  // gate opens in reset for the same reason as the staged table's.
  rast_clk_gate u_pending_gate (
    .clk         (clk),
    .enable      (~rst_n | frame_opened),
    .test_enable (test_mode),
    .gclk        (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_paint      <= '0;
      pending_fill       <= '0;
      pending_background <= '0;
    end else begin
      pending_paint      <= staged_paint;
      pending_fill       <= fill_rule;
      pending_background <= background;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  // A binner event in the cycle of a clearing write stays set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else if (write & (bridge_addr == WORD_STATUS)) begin
      status <= (status & ~bridge_wdata[1:0]) | {format_error_set, overflow_set};
    end else begin
      status <= status | {format_error_set, overflow_set};
    end
  end

  // A write clears the count before the same cycle's drops are added, so no
  // dropped piece goes uncounted.
  assign dropped_base = (write & (bridge_addr == WORD_DROPPED)) ? 16'd0 : dropped;
  assign dropped_sum  = {1'b0, dropped_base} + (dropped_valid ? 17'(dropped_add) : 17'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
    end else if (dropped_sum[16]) begin
      dropped <= 16'hFFFF;
    end else begin
      dropped <= dropped_sum[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_irq <= 1'b0;
    end else begin
      pix_irq <= |(status & status_enable);
    end
  end

endmodule
