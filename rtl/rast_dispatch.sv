// ============================================================================
// rast_dispatch.sv    Tile walk and record broadcast to the lanes
// ============================================================================

module rast_dispatch
  import rast_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Closed band from the binner
  input  logic         band_ready,
  input  logic         band_half,
  input  logic [5:0]   band_index,
  input  logic         band_first,
  input  logic         band_last,
  input  logic [6:0]   band_tiles_x,
  input  logic [9:0]   band_entries,
  input  logic [6:0]   band_paths,
  input  logic [63:0]  band_nonzero,
  output logic         band_take,

  // Segment store, header and tile list, port 1
  output logic         seg_en1,
  output logic [8:0]   seg_addr1,
  input  logic [127:0] seg_rdata1,
  output logic         hdr_en1,
  output logic [8:0]   hdr_addr1,
  input  logic [31:0]  hdr_rdata1,
  output logic         list_en1,
  output logic [8:0]   list_addr1,
  input  logic [31:0]  list_rdata1,

  // Backdrop SRAM of the band being rendered
  output logic         disp_half,
  output logic         bd_en0,
  output logic         bd_we0,
  output logic [8:0]   bd_addr0,
  output logic [31:0]  bd_wdata0,
  output logic         bd_en1,
  output logic [8:0]   bd_addr1,
  input  logic [31:0]  bd_rdata1,

  // Pending paint table
  input  logic [511:0] pending_paint,
  input  logic [15:0]  pending_fill,
  input  logic [31:0]  pending_background,

  // Records to the broadcast registers
  output logic         rec_valid,
  output logic [159:0] rec_data,
  input  logic [3:0]   seg_credit,
  input  logic [3:0]   end_credit,

  // Tile descriptors to the packer
  output logic         tile_valid,
  output logic         tile_first,
  input  logic         tile_ready
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  typedef enum logic [3:0] {
    IDLE       = 4'd0,
    BACKGROUND = 4'd1,
    SETTLE     = 4'd2,
    DECIDE     = 4'd3,
    SEGMENT    = 4'd4,
    END_WIND   = 4'd5,
    END_PAINT  = 4'd6,
    TILE       = 4'd7,
    FLUSH      = 4'd8
  } state_t;

  state_t          state;
  state_t          state_next;

  logic [5:0]      band_index_q;
  logic            band_last_q;
  logic [6:0]      tiles_x_q;
  logic [9:0]      entries_q;
  logic [63:0]     path_exists;

  logic [6:0]      tile_q;
  logic            tile_started_q;
  logic            frame_tile_q;
  logic            last_tile;
  logic            advance;
  logic [6:0]      visit_q;
  logic [63:0]     unvisited;
  logic            own_found;
  logic [5:0]      own_index;
  logic [5:0]      path_q;
  logic            own_pass_q;

  logic [9:0]      entry_q;
  logic            entries_left;
  logic            word_wait_q;
  logic            word_valid_q;
  logic            piece_wait_q;
  logic            piece_valid_q;
  logic            piece_empty;
  logic            fetch;
  logic [6:0]      piece_tile_q;

  logic            head_known;
  logic            head_here;
  logic            head_match;
  logic            head_first;
  logic [5:0]      head_path;

  logic [3:0][1:0] seg_count_q;
  logic [3:0][1:0] end_count_q;
  logic            seg_ok;
  logic            end_ok;
  logic            tile_ok;

  logic            send_background;
  logic            send_segment;
  logic            send_wind;
  logic            send_paint;
  logic            send_tile;
  logic            send_flush;
  logic            seg_take;
  logic            first_send;

  logic            wind_start;
  logic            wind_done;
  logic [63:0]     nonzero;
  logic [127:0]    windings;
  logic [31:0]     windings_high;
  logic [3:0]      paint_index;
  logic [32:0]     aux_q;

  logic            table_copy;
  logic            table_clk;
  logic [511:0]    active_paint;
  logic [15:0]     active_fill;
  logic [31:0]     active_background;

  logic [2:0]      kind;
  logic            record_first;
  logic            record_own;
  logic            record_path;
  logic            record_segment;
  logic            record_windings;

  // ---------------------------------------------------------------------------
  // Band registers
  // ---------------------------------------------------------------------------

  assign band_take = (state == IDLE) & band_ready;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      path_exists[i] = 7'(i) < band_paths;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_half    <= 1'b0;
      band_index_q <= '0;
      band_last_q  <= 1'b0;
      tiles_x_q    <= '0;
      entries_q    <= '0;
    end else if (band_take) begin
      disp_half    <= band_half;
      band_index_q <= band_index;
      band_last_q  <= band_last;
      tiles_x_q    <= band_tiles_x;
      entries_q    <= band_entries;
    end
  end

  // ---------------------------------------------------------------------------
  // Tile list words
  // ---------------------------------------------------------------------------

  assign entries_left = entry_q != entries_q;

  assign list_en1   = entries_left & ~word_valid_q & ~word_wait_q;
  assign list_addr1 = {disp_half, entry_q[8:1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_wait_q  <= 1'b0;
      word_valid_q <= 1'b0;
    end else begin
      word_wait_q <= list_en1;
      if (band_take || (fetch && entry_q[0])) begin
        word_valid_q <= 1'b0;
      end else if (word_wait_q) begin
        word_valid_q <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Piece fetch
  // ---------------------------------------------------------------------------

  // The record and header of the next listed piece are read as soon as the
  // previous SEG has left, and stay in the SRAM output registers until their
  // own SEG is sent.
  assign piece_empty = ~piece_wait_q & ~piece_valid_q;
  assign fetch       = word_valid_q & entries_left & piece_empty;

  assign seg_en1   = fetch;
  assign hdr_en1   = fetch;
  assign seg_addr1 = {disp_half, entry_q[0] ? list_rdata1[23:16] : list_rdata1[7:0]};
  assign hdr_addr1 = seg_addr1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_q       <= '0;
      piece_wait_q  <= 1'b0;
      piece_valid_q <= 1'b0;
      piece_tile_q  <= '0;
    end else begin
      piece_wait_q <= fetch;
      if (band_take) begin
        entry_q <= '0;
      end else if (fetch) begin
        entry_q <= entry_q + 10'd1;
      end
      if (fetch) begin
        piece_tile_q <= entry_q[0] ? list_rdata1[30:24] : list_rdata1[14:8];
      end
      if (send_segment) begin
        piece_valid_q <= 1'b0;
      end else if (piece_wait_q) begin
        piece_valid_q <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head of the piece stream
  // ---------------------------------------------------------------------------

  assign head_path  = hdr_rdata1[5:0];
  assign head_known = piece_valid_q | (piece_empty & ~entries_left);
  assign head_here  = piece_valid_q & (piece_tile_q == tile_q);
  assign head_match = head_here & (head_path == path_q);
  assign head_first = head_here & (~own_found | (head_path <= own_index));

  // ---------------------------------------------------------------------------
  // Lane credits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        seg_count_q[lane] <= 2'(SEG_SLOTS);
        end_count_q[lane] <= 2'(END_SLOTS);
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        seg_count_q[lane] <= seg_count_q[lane] + 2'(seg_credit[lane]) - 2'(seg_take);
        end_count_q[lane] <= end_count_q[lane] + 2'(end_credit[lane]) - 2'(send_wind);
      end
    end
  end

  always_comb begin
    seg_ok = 1'b1;
    end_ok = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      seg_ok &= seg_count_q[lane] != 2'd0;
      end_ok &= end_count_q[lane] != 2'd0;
    end
  end

  assign tile_ok = tile_started_q | tile_ready;

  // ---------------------------------------------------------------------------
  // Record sends
  // ---------------------------------------------------------------------------

  assign send_background = (state == BACKGROUND) & seg_ok;
  assign send_segment    = (state == SEGMENT) & head_match & seg_ok & tile_ok;
  assign send_wind       = (state == END_WIND) & wind_done & end_ok & tile_ok;
  assign send_paint      = state == END_PAINT;
  assign send_tile       = (state == TILE) & seg_ok & tile_ready;
  assign send_flush      = (state == FLUSH) & seg_ok;

  assign seg_take   = send_background | send_segment | send_tile | send_flush;
  assign first_send = (send_segment | send_wind | send_tile) & ~tile_started_q;
  assign rec_valid  = seg_take | send_wind | send_paint;

  // Descriptor goes out a cycle after the first record of its tile. Tile
  // starts are at least three cycles apart, so tile_ready has caught up.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
      tile_first <= 1'b0;
    end else begin
      tile_valid <= first_send;
      tile_first <= frame_tile_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Tile walk
  // ---------------------------------------------------------------------------

  assign last_tile = (tile_q + 7'd1) == tiles_x_q;

  always_comb begin
    state_next = state;
    wind_start = 1'b0;
    advance    = 1'b0;
    case (state)
      IDLE: begin
        if (band_ready) state_next = BACKGROUND;
      end
      BACKGROUND: begin
        if (send_background) state_next = DECIDE;
      end
      SETTLE: begin
        state_next = DECIDE;
      end
      DECIDE: begin
        if (head_known) begin
          if (head_first) begin
            state_next = SEGMENT;
          end else if (own_found) begin
            state_next = END_WIND;
            wind_start = 1'b1;
          end else if (!tile_started_q) begin
            state_next = TILE;
          end else if (!last_tile) begin
            state_next = SETTLE;
            advance    = 1'b1;
          end else if (band_last_q) begin
            state_next = FLUSH;
          end else begin
            state_next = IDLE;
          end
        end
      end
      SEGMENT: begin
        if (head_known && !head_match) begin
          state_next = END_WIND;
          wind_start = 1'b1;
        end
      end
      END_WIND: begin
        if (send_wind) state_next = END_PAINT;
      end
      END_PAINT: begin
        state_next = DECIDE;
      end
      TILE: begin
        if (send_tile) state_next = DECIDE;
      end
      FLUSH: begin
        if (send_flush) state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Path in hand and own pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_q     <= '0;
      own_pass_q <= 1'b0;
    end else if (state == DECIDE) begin
      path_q     <= head_first ? head_path : own_index;
      own_pass_q <= ~head_first;
    end
  end

  // Tile position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_q         <= '0;
      tile_started_q <= 1'b0;
      frame_tile_q   <= 1'b0;
    end else if (band_take) begin
      tile_q         <= '0;
      tile_started_q <= 1'b0;
      frame_tile_q   <= band_first;
    end else if (advance) begin
      tile_q         <= tile_q + 7'd1;
      tile_started_q <= 1'b0;
      frame_tile_q   <= 1'b0;
    end else if (first_send) begin
      tile_started_q <= 1'b1;
    end
  end

  // Paths are visited in slot order and a write-back only changes a visited
  // path, so the nonzero paths still due in this tile are the mask bits at
  // or above the visit pointer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit_q <= '0;
    end else if (band_take || advance) begin
      visit_q <= '0;
    end else if (send_wind) begin
      visit_q <= {1'b0, path_q} + 7'd1;
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      unvisited[i] = nonzero[i] && 7'(i) >= visit_q;
    end
  end

  // The search result lags the pointer and the mask by one cycle, so every
  // change is followed by a cycle outside DECIDE.
  rast_dispatch_lowest u_lowest (
    .clk   (clk),
    .rst_n (rst_n),
    .paths (unvisited),
    .found (own_found),
    .index (own_index)
  );

  // ---------------------------------------------------------------------------
  // Windings
  // ---------------------------------------------------------------------------

  rast_dispatch_wind u_wind (
    .clk           (clk),
    .rst_n         (rst_n),
    .load          (band_take),
    .load_mask     (band_nonzero & path_exists),
    .nonzero       (nonzero),
    .add_valid     (send_segment && hdr_rdata1[30:24] == tile_q),
    .add_negative  (hdr_rdata1[7]),
    .add_first_row (hdr_rdata1[11:8]),
    .add_last_row  (hdr_rdata1[15:12]),
    .start         (wind_start),
    .path          (path_q),
    .done          (wind_done),
    .windings      (windings),
    .windings_high (windings_high),
    .paint_index   (paint_index),
    .bd_en0        (bd_en0),
    .bd_we0        (bd_we0),
    .bd_addr0      (bd_addr0),
    .bd_wdata0     (bd_wdata0),
    .bd_en1        (bd_en1),
    .bd_addr1      (bd_addr1),
    .bd_rdata1     (bd_rdata1)
  );

  // ---------------------------------------------------------------------------
  // Active paint table
  // ---------------------------------------------------------------------------

  // The pending table was sampled when this band's BAND beat was accepted, so
  // a write after the TLAST of a frame's last band reaches only the next
  // frame, however long that band waits here. The gate also opens while
  // rst_n is low, since a reset held low from power-up has no falling edge
  // and the table's flops would otherwise keep their start-up values.
  assign table_copy = band_take & band_first;

  rast_clk_gate u_table_gate (
    .clk         (clk),
    .enable      (~rst_n | table_copy),
    .test_enable (test_mode),
    .gclk        (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_paint      <= '0;
      active_fill       <= '0;
      active_background <= '0;
    end else begin
      active_paint      <= pending_paint;
      active_fill       <= pending_fill;
      active_background <= pending_background;
    end
  end

  // ---------------------------------------------------------------------------
  // Record payload and header
  // ---------------------------------------------------------------------------

  // BACKGROUND of a first band takes the pending value, which the active
  // table only holds from the same edge. Paint is looked up when PE_WIND
  // leaves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aux_q <= '0;
    end else if (band_take) begin
      aux_q <= {1'b0, band_first ? pending_background : active_background};
    end else if (send_wind) begin
      aux_q <= {active_fill[paint_index], active_paint[32*paint_index +: 32]};
    end else if (send_background || send_paint) begin
      aux_q <= '0;
    end
  end

  always_comb begin
    case (state)
      SEGMENT:    kind = REC_SEG;
      END_WIND:   kind = REC_PE_WIND;
      END_PAINT:  kind = REC_PE_PAINT;
      TILE:       kind = REC_TILE;
      FLUSH:      kind = REC_FLUSH;
      default:    kind = REC_BACKGROUND;
    endcase
  end

  assign record_segment  = state == SEGMENT;
  assign record_windings = state == END_WIND;
  assign record_path     = record_segment | record_windings | (state == END_PAINT);
  assign record_own      = (record_windings | (state == END_PAINT)) & own_pass_q;
  assign record_first    = ((record_segment | record_windings | (state == TILE)) & ~tile_started_q)
                         | (state == FLUSH);

  assign rec_data[159:157] = kind;
  assign rec_data[156]     = record_first;
  assign rec_data[155]     = record_own;
  assign rec_data[154:148] = tile_q;
  assign rec_data[147:142] = band_index_q;
  assign rec_data[141:136] = record_path ? path_q : 6'd0;
  assign rec_data[135:128] = 8'd0;
  assign rec_data[127:0]   = record_segment  ? seg_rdata1
                           : record_windings ? windings
                           : {32'd0, (state == END_PAINT) ? windings_high : 32'd0, 31'd0, aux_q};

endmodule
