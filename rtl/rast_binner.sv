// ============================================================================
// rast_binner.sv    Band binner: piece store, backdrops and tile lists
// ============================================================================

module rast_binner
  import rast_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [63:0]  s_seg_tdata,
  input  logic         s_seg_tvalid,
  input  logic         s_seg_tlast,
  output logic         s_seg_tready,

  input  logic [6:0]   tiles_x,
  output logic         frame_opened,
  output logic         overflow_set,
  output logic         format_error_set,
  output logic         dropped_valid,
  output logic [8:0]   dropped_add,

  output logic         seg_en0,
  output logic         seg_we0,
  output logic [8:0]   seg_addr0,
  output logic [127:0] seg_wdata0,

  output logic         hdr_en0,
  output logic         hdr_we0,
  output logic [8:0]   hdr_addr0,
  output logic [31:0]  hdr_wdata0,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  hdr_rdata0,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         list_en0,
  output logic         list_we0,
  output logic [3:0]   list_wmask0,
  output logic [8:0]   list_addr0,
  output logic [31:0]  list_wdata0,

  output logic         bd_en0,
  output logic         bd_we0,
  output logic [8:0]   bd_addr0,
  output logic [31:0]  bd_wdata0,
  // The starting backdrops are written from registers and never read back
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  bd_rdata0,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         bin_half,

  output logic         band_ready,
  output logic         band_half,
  output logic [5:0]   band_index,
  output logic         band_first,
  output logic         band_last,
  output logic [6:0]   band_tiles_x,
  output logic [9:0]   band_entries,
  output logic [6:0]   band_paths,
  output logic [63:0]  band_nonzero,
  input  logic         band_take
);

  // ---------------------------------------------------------------------------
  // Encodings
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    STATE_IDLE  = 3'd0,
    STATE_OPEN  = 3'd1,
    STATE_DROP  = 3'd2,
    STATE_SORT  = 3'd3,
    STATE_READY = 3'd4
  } state_t;

  localparam int          WINDING_BITS = 10;
  localparam logic [9:0]  WINDING_MAX  = 10'sd511;
  localparam logic [9:0]  WINDING_MIN  = -10'sd512;
  localparam logic [15:0] COUNT_MAX    = 16'hFFFF;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  state_t       state;
  logic         band_taken;
  logic         band_start;
  logic [15:0]  packet_groups;
  logic         group_start;

  logic         piece_valid;
  logic         piece_end;
  logic         piece_error;
  logic         piece_store;
  logic         piece_west;
  logic         piece_new_path;
  logic [3:0]   piece_paint;
  logic         piece_cubic;
  logic         piece_negative;
  logic [3:0]   piece_first_row;
  logic [3:0]   piece_last_row;
  logic [6:0]   piece_first_tile;
  logic [6:0]   piece_last_tile;
  logic         points_valid;
  logic [127:0] piece_points;
  logic         piece_take;

  logic         sort_ready;
  logic         sort_start;
  logic         sort_done;
  logic         sort_finished;
  logic         sort_add;
  logic         sort_read_en;
  logic [8:0]   sort_read_addr;

  logic         decide;
  logic         close_now;
  logic         header_write;
  logic [9:0]   span;
  logic [9:0]   entries_after;
  logic         overflow;

  logic [8:0]   pieces;
  logic [8:0]   tally;
  logic [8:0]   keep;
  logic [9:0]   entries;
  logic [6:0]   paths;
  logic [8:0]   pieces_base;
  logic [9:0]   entries_base;
  logic [6:0]   paths_base;
  logic [15:0]  received;
  logic         decided;
  logic [15:0]  path_count;
  logic         path_first;
  logic         path_more;
  logic [15:0]  path_pieces;
  logic         group_started;
  logic [15:0]  drop_lead;
  logic [17:0]  drop_start;
  logic [15:0]  drop_count;
  logic [15:0]  drop_pending;
  logic [15:0]  drop_added;
  logic [8:0]   drop_chunk;

  logic         path_open;
  logic [5:0]   path_index;
  logic [5:0]   path_field;
  logic [3:0]   path_paint;
  logic         path_fresh;
  logic [WINDING_BITS-1:0] winding [16];
  logic         winding_nonzero;
  logic         update_start;
  logic         update_busy;
  logic [1:0]   update_group;
  logic [3:0]   update_first;
  logic [3:0]   update_last;
  logic         update_negative;
  logic         update_fresh;
  logic [1:0]   row_group;
  logic [WINDING_BITS-1:0] group_row [4];
  logic [WINDING_BITS-1:0] group_next [4];

  logic         flush_start;
  logic         flush_active;
  logic [2:0]   flush_word;
  logic [31:0]  high_bits;
  logic [5:0]   flush_path;
  logic [3:0]   flush_paint;
  logic         flush_fresh;
  logic [31:0]  word_data;

  // ---------------------------------------------------------------------------
  // Command processor
  // ---------------------------------------------------------------------------

  rast_cmd u_cmd (
    .clk              (clk),
    .rst_n            (rst_n),
    .s_seg_tdata      (s_seg_tdata),
    .s_seg_tvalid     (s_seg_tvalid),
    .s_seg_tlast      (s_seg_tlast),
    .s_seg_tready     (s_seg_tready),
    .tiles_x          (tiles_x),
    .frame_opened     (frame_opened),
    .band_taken       (band_taken),
    .band_start       (band_start),
    .band_index       (band_index),
    .band_first       (band_first),
    .band_last        (band_last),
    .band_tiles_x     (band_tiles_x),
    .packet_groups    (packet_groups),
    .group_start      (group_start),
    .piece_valid      (piece_valid),
    .piece_end        (piece_end),
    .piece_error      (piece_error),
    .piece_store      (piece_store),
    .piece_west       (piece_west),
    .piece_new_path   (piece_new_path),
    .piece_paint      (piece_paint),
    .piece_cubic      (piece_cubic),
    .piece_negative   (piece_negative),
    .piece_first_row  (piece_first_row),
    .piece_last_row   (piece_last_row),
    .piece_first_tile (piece_first_tile),
    .piece_last_tile  (piece_last_tile),
    .points_valid     (points_valid),
    .piece_points     (piece_points),
    .piece_take       (piece_take)
  );

  // ---------------------------------------------------------------------------
  // Piece decision
  // ---------------------------------------------------------------------------

  // A west piece waits while a backdrop is written out or rows are updated,
  // because both walk the same row registers.
  assign flush_start = (state == STATE_OPEN) & piece_valid & path_open & ~flush_active & ~update_busy
                     & (piece_end ? ~piece_error : piece_new_path);
  assign decide      = (state == STATE_OPEN) & piece_valid & ~piece_end & sort_ready & ~update_busy
                     & ~(piece_new_path & path_open & flush_active)
                     & ~(piece_west & (flush_active | (piece_new_path & path_open)));
  assign close_now   = (state == STATE_OPEN) & piece_valid & piece_end & sort_ready & ~flush_active & ~update_busy;
  assign piece_take  = decide | close_now | ((state == STATE_DROP) & piece_valid);

  // West pieces count toward the piece limit like stored ones, which keeps
  // every row winding of a path within 256 either way.
  assign span          = 10'(piece_last_tile) - 10'(piece_first_tile) + 10'd1;
  assign entries_after = entries + span;
  assign overflow      = (piece_new_path & paths[6])
                       | ((piece_store | piece_west) & tally[8])
                       | (piece_store & (entries_after > 10'(MAX_ENTRIES)));
  assign sort_add      = decide & piece_store & ~overflow;
  assign path_field    = piece_new_path ? paths[5:0] : path_index;

  // Every piece goes to the next free slot and only a stored one keeps it.
  // No piece is decided between the points write and the header write, so
  // both use the same slot.
  assign header_write = decide & ~pieces[8];

  assign seg_en0    = points_valid & ~pieces[8];
  assign seg_we0    = seg_en0;
  assign seg_addr0  = {bin_half, pieces[7:0]};
  assign seg_wdata0 = piece_points;

  assign hdr_en0    = header_write | sort_read_en;
  assign hdr_we0    = header_write;
  assign hdr_addr0  = header_write ? {bin_half, pieces[7:0]} : sort_read_addr;
  assign hdr_wdata0 = {1'b0, piece_last_tile, 1'b0, piece_first_tile, piece_last_row, piece_first_row,
                       piece_negative, piece_cubic, path_field};

  // ---------------------------------------------------------------------------
  // Band state
  // ---------------------------------------------------------------------------

  assign band_taken = (state == STATE_READY) & band_take;

  // At an overflow the dropped pieces so far are the groups started in the
  // packet and not yet decided (drop_lead, exact in the counters' modulo
  // 2^16 difference, since it is a few groups at most) and those of the
  // path decided before the overflowing piece. After it, each started group
  // of the remainder adds one, whatever it holds, until the packet ends; no
  // beat of the next packet is accepted before the band is taken. The count
  // saturates only at its end.
  //
  // The counters take their increments a cycle late, from registers, since
  // decide arrives late in the cycle and must not reach their carry chains.
  // received + decided and path_pieces are the counts as of this edge, and
  // a group that starts on the overflow's edge is added on the next.
  assign path_pieces = path_first ? 16'd1
                     : (path_more && path_count != COUNT_MAX) ? path_count + 16'd1 : path_count;
  assign drop_lead   = packet_groups - received - 16'(decided);
  assign drop_start  = 18'(drop_lead) + 18'(piece_new_path ? 16'd0 : path_pieces);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= STATE_IDLE;
      bin_half         <= 1'b0;
      pieces           <= '0;
      tally            <= '0;
      keep             <= '0;
      entries          <= '0;
      paths            <= '0;
      pieces_base      <= '0;
      entries_base     <= '0;
      paths_base       <= '0;
      received         <= '0;
      drop_count       <= '0;
      path_open        <= 1'b0;
      path_index       <= '0;
      path_paint       <= '0;
      path_fresh       <= 1'b1;
      sort_start       <= 1'b0;
      sort_finished    <= 1'b0;
      overflow_set     <= 1'b0;
      format_error_set <= 1'b0;
    end else begin
      sort_start       <= 1'b0;
      overflow_set     <= 1'b0;
      format_error_set <= 1'b0;
      if (sort_done) begin
        sort_finished <= 1'b1;
      end
      if (flush_start) begin
        path_open <= 1'b0;
      end
      received <= received + 16'(decided);

      case (state)
        STATE_IDLE: begin
          if (band_start) begin
            state     <= STATE_OPEN;
            pieces    <= '0;
            tally     <= '0;
            entries   <= '0;
            paths     <= '0;
            received  <= '0;
            path_open <= 1'b0;
          end
        end

        STATE_OPEN: begin
          if (close_now) begin
            if (piece_error) begin
              state            <= STATE_READY;
              format_error_set <= 1'b1;
              entries          <= '0;
              paths            <= '0;
            end else begin
              state         <= STATE_SORT;
              keep          <= pieces;
              sort_start    <= 1'b1;
              sort_finished <= 1'b0;
            end
          end else if (decide) begin
            if (piece_new_path) begin
              pieces_base  <= pieces;
              entries_base <= entries;
              paths_base   <= paths;
            end
            if (overflow) begin
              state      <= STATE_DROP;
              path_open  <= 1'b0;
              keep       <= piece_new_path ? pieces : pieces_base;
              entries    <= piece_new_path ? entries : entries_base;
              paths      <= piece_new_path ? paths : paths_base;
              drop_count <= (drop_start > 18'(COUNT_MAX)) ? COUNT_MAX : drop_start[15:0];
            end else begin
              path_open <= 1'b1;
              if (piece_new_path) begin
                paths      <= paths + 7'd1;
                path_index <= paths[5:0];
                path_paint <= piece_paint;
                path_fresh <= ~piece_west;
              end else if (piece_west) begin
                path_fresh <= 1'b0;
              end
              if (piece_store) begin
                pieces  <= pieces + 9'd1;
                entries <= entries_after;
              end
              if (piece_store || piece_west) begin
                tally <= tally + 9'd1;
              end
            end
          end
        end

        // The rest of the packet is not checked after an overflow
        STATE_DROP: begin
          if (group_started && drop_count != COUNT_MAX) begin
            drop_count <= drop_count + 16'd1;
          end
          if (piece_valid && piece_end) begin
            state         <= STATE_SORT;
            sort_start    <= 1'b1;
            sort_finished <= 1'b0;
            overflow_set  <= 1'b1;
          end
        end

        STATE_SORT: begin
          if (sort_finished && !flush_active) begin
            state <= STATE_READY;
          end
        end

        default: begin
          if (band_take) begin
            state    <= STATE_IDLE;
            bin_half <= ~bin_half;
          end
        end
      endcase
    end
  end

  assign band_ready   = state == STATE_READY;
  assign band_half    = bin_half;
  assign band_entries = entries;
  assign band_paths   = paths;

  // Increments of the piece counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided       <= 1'b0;
      path_first    <= 1'b0;
      path_more     <= 1'b0;
      path_count    <= '0;
      group_started <= 1'b0;
    end else begin
      decided       <= decide;
      path_first    <= decide & piece_new_path;
      path_more     <= decide & ~piece_new_path;
      path_count    <= path_pieces;
      group_started <= group_start;
    end
  end

  // ---------------------------------------------------------------------------
  // Dropped pieces
  // ---------------------------------------------------------------------------

  // Drained 511 at a time, because a path of unlisted pieces has no bound
  assign drop_chunk = (drop_pending > 16'd511) ? 9'd511 : drop_pending[8:0];
  assign drop_added = (state == STATE_DROP && piece_valid && piece_end) ? drop_count : 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pending  <= '0;
      dropped_valid <= 1'b0;
      dropped_add   <= '0;
    end else begin
      dropped_valid <= drop_chunk != 9'd0;
      dropped_add   <= drop_chunk;
      if ({1'b0, drop_pending} - 17'(drop_chunk) + 17'(drop_added) > 17'(COUNT_MAX)) begin
        drop_pending <= COUNT_MAX;
      end else begin
        drop_pending <= drop_pending - 16'(drop_chunk) + drop_added;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Starting backdrop of the open path
  // ---------------------------------------------------------------------------

  // A west piece updates four rows a cycle, the flush reads four a cycle, and
  // a path's first west piece zeroes the rows it does not cover. The piece
  // limit keeps every sum within 256, so the saturation never acts.
  assign update_start = decide & piece_west & ~overflow;
  assign row_group    = flush_active ? flush_word[1:0] : update_group;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      group_row[i]  = winding[{row_group, 2'(i)}];
      group_next[i] = update_fresh ? '0 : group_row[i];
      if ({row_group, 2'(i)} >= update_first && {row_group, 2'(i)} <= update_last) begin
        if (update_negative) begin
          if (group_next[i] != WINDING_MIN) begin
            group_next[i] = group_next[i] - 10'd1;
          end
        end else if (group_next[i] != WINDING_MAX) begin
          group_next[i] = group_next[i] + 10'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_busy  <= 1'b0;
      update_group <= '0;
    end else if (update_start) begin
      update_busy  <= 1'b1;
      update_group <= '0;
    end else if (update_busy) begin
      update_group <= update_group + 2'd1;
      update_busy  <= update_group != 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (update_start) begin
      update_first    <= piece_first_row;
      update_last     <= piece_last_row;
      update_negative <= piece_negative;
      update_fresh    <= piece_new_path | path_fresh;
    end
    for (int g = 0; g < 4; g++) begin
      if (update_busy && update_group == 2'(g)) begin
        for (int i = 0; i < 4; i++) begin
          winding[4 * g + i] <= group_next[i];
        end
      end
    end
  end

  always_comb begin
    winding_nonzero = 1'b0;
    for (int r = 0; r < 16; r++) begin
      winding_nonzero = winding_nonzero | (winding[r] != '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Backdrop flush
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
      flush_word   <= '0;
      flush_path   <= '0;
      flush_paint  <= '0;
      flush_fresh  <= 1'b1;
      band_nonzero <= '0;
    end else begin
      if (band_start || (close_now && piece_error)) begin
        band_nonzero <= '0;
      end
      if (flush_start) begin
        flush_active <= 1'b1;
        flush_word   <= '0;
        flush_path   <= path_index;
        flush_paint  <= path_paint;
        flush_fresh  <= path_fresh;
      end else if (flush_active) begin
        flush_word <= flush_word + 3'd1;
        if (flush_word == 3'd5) begin
          flush_active             <= 1'b0;
          band_nonzero[flush_path] <= ~flush_fresh & winding_nonzero;
        end
      end
    end
  end

  // Words 0 to 3 hold bits 7:0 of four rows each, word 4 bits 9:8 of all
  // sixteen and word 5 the paint index.
  always_comb begin
    for (int r = 0; r < 16; r++) begin
      high_bits[2*r +: 2] = winding[r][9:8];
    end
  end

  always_comb begin
    word_data = '0;
    if (flush_word == 3'd5) begin
      word_data[3:0] = flush_paint;
    end else if (!flush_fresh) begin
      if (flush_word == 3'd4) begin
        word_data = high_bits;
      end else begin
        for (int i = 0; i < 4; i++) begin
          word_data[8*i +: 8] = group_row[i][7:0];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bd_en0    <= 1'b0;
      bd_addr0  <= '0;
      bd_wdata0 <= '0;
    end else begin
      bd_en0 <= flush_active;
      if (flush_active) begin
        bd_addr0  <= {flush_path, flush_word};
        bd_wdata0 <= word_data;
      end
    end
  end

  assign bd_we0 = bd_en0;

  // ---------------------------------------------------------------------------
  // Tile list
  // ---------------------------------------------------------------------------

  rast_binner_sort u_sort (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (band_start),
    .add_valid  (sort_add),
    .add_first  (piece_first_tile),
    .add_last   (piece_last_tile),
    .add_ready  (sort_ready),
    .start      (sort_start),
    .keep       (keep),
    .stored     (pieces),
    .tiles      (band_tiles_x),
    .half       (bin_half),
    .done       (sort_done),
    .read_en    (sort_read_en),
    .read_addr  (sort_read_addr),
    .read_first (hdr_rdata0[22:16]),
    .read_last  (hdr_rdata0[30:24]),
    .list_en    (list_en0),
    .list_wmask (list_wmask0),
    .list_addr  (list_addr0),
    .list_wdata (list_wdata0)
  );

  assign list_we0 = list_en0;

endmodule
