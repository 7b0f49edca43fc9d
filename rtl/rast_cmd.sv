// ============================================================================
// rast_cmd.sv    Segment stream decoder and piece preparation
// ============================================================================

module rast_cmd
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

  input  logic         band_taken,
  output logic         band_start,
  output logic [5:0]   band_index,
  output logic         band_first,
  output logic         band_last,
  output logic [6:0]   band_tiles_x,
  output logic [15:0]  packet_groups,
  output logic         group_start,

  output logic         piece_valid,
  output logic         piece_end,
  output logic         piece_error,
  output logic         piece_store,
  output logic         piece_west,
  output logic         piece_new_path,
  output logic [3:0]   piece_paint,
  output logic         piece_cubic,
  output logic         piece_negative,
  output logic [3:0]   piece_first_row,
  output logic [3:0]   piece_last_row,
  output logic [6:0]   piece_first_tile,
  output logic [6:0]   piece_last_tile,
  output logic         points_valid,
  output logic [127:0] piece_points,
  input  logic         piece_take
);

  // ---------------------------------------------------------------------------
  // Encodings
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    AT_BAND   = 2'd0,
    AT_HEADER = 2'd1,
    AT_FIRST  = 2'd2,
    AT_SECOND = 2'd3
  } position_t;

  typedef enum logic [1:0] {
    TOKEN_FIRST  = 2'd0,
    TOKEN_SECOND = 2'd1,
    TOKEN_END    = 2'd2
  } token_t;

  localparam int          BUFFER_DEPTH = 3;
  localparam logic [31:0] ROUNDING     = 32'h5555_8000;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic [64:0]  buffer [BUFFER_DEPTH];
  logic [1:0]   buffer_count;
  logic [1:0]   buffer_left;
  logic         push;
  logic         keep;
  logic         frame_head;
  logic         synced;
  logic         boundary;
  logic [1:0]   pops;
  logic         waiting;
  logic         waiting_next;
  logic         in_packet;
  logic [1:0]   group_phase;

  logic         head_valid;
  logic [63:0]  head;
  logic         head_last;
  logic         head_band;
  logic         head_piece;
  logic         next_valid;
  logic [20:0]  next_fields;
  logic         next_header;

  position_t      position;
  logic         axis;
  logic         dropping;
  logic         closing;
  logic [20:0]  header_fields;
  logic [31:0]  middle;
  logic         stall;
  logic         advance;

  logic         token_valid;
  token_t       token_kind;
  logic         token_error;
  logic         pop_header;
  logic [15:0]  low_word;
  logic [15:0]  high_word;
  logic [15:0]  middle_word;
  logic [15:0]  minuend;

  logic         operand_valid;
  token_t       operand_kind;
  logic         operand_axis;
  logic         operand_cubic;
  logic         operand_error;
  logic [16:0]  operand_value;
  logic [15:0]  operand_base;

  logic [16:0]  offset_value;
  logic [31:0]  term [11];
  logic [31:0]  level1 [8];
  logic [31:0]  level2 [6];
  logic [31:0]  level3 [4];
  logic [31:0]  level4 [3];
  logic [31:0]  tree_sum;
  logic [31:0]  tree_carry;

  logic         product_valid;
  token_t       product_kind;
  logic         product_axis;
  logic         product_cubic;
  logic         product_error;
  logic [15:0]  product_value;
  logic [15:0]  product_base;
  logic [31:0]  product_sum;
  logic [31:0]  product_carry;

  logic [15:0]  elevated;
  logic         elevate;

  logic [15:0]  result;

  logic         slot_full;
  logic [15:0]  point_x [4];
  logic [15:0]  point_y [4];
  logic [15:0]  slot_tag;
  logic [3:0]   slot_paint;
  logic         slot_cubic;
  logic [12:0]  row_start;
  logic [12:0]  row_end;
  logic         slot_negative;
  logic         slot_flat;
  logic [6:0]   pair_low;
  logic [6:0]   pair_high;
  logic         pair_west;
  logic         pair_east;
  logic [6:0]   tail_low;
  logic [6:0]   tail_high;
  logic         slot_west;
  logic         slot_east;

  logic [6:0]   last_column;
  logic [6:0]   column [4];
  logic         east_of [4];
  logic [15:0]  y_end;
  logic [12:0]  end_row;
  logic [12:0]  start_row;

  logic         write_first;
  logic         write_second;
  logic         end_moves;
  logic         output_free;
  logic         slot_moves;
  logic         first_piece;
  logic [15:0]  last_tag;

  logic [12:0]  rows_low;
  logic [12:0]  rows_high;
  logic [3:0]   first_row;
  logic [3:0]   last_row;
  logic         rows_empty;
  logic         discard;
  logic [6:0]   tile_low;
  logic [6:0]   tile_high;

  // ---------------------------------------------------------------------------
  // Frame resynchronisation
  // ---------------------------------------------------------------------------

  // The source is not reset with this domain and can resume in mid-band. Beats
  // are accepted and dropped here up to the first TLAST, then packet by packet
  // until one opens with a first-band BAND beat. Nothing dropped reaches the
  // decode, so it sets no status and counts in no DROPPED.
  assign frame_head = (s_seg_tdata[63:60] == OP_BAND) & s_seg_tdata[8];
  assign keep       = push & (synced | (boundary & frame_head));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced   <= 1'b0;
      boundary <= 1'b0;
    end else if (push && !synced) begin
      synced   <= boundary & frame_head;
      boundary <= s_seg_tlast;
    end
  end

  // ---------------------------------------------------------------------------
  // Input buffer
  // ---------------------------------------------------------------------------

  // Three entries keep s_seg_tready a register output and still feed a new
  // header beat in the cycle that the last beat of a piece leaves.
  assign push         = s_seg_tvalid & s_seg_tready;
  assign buffer_left  = buffer_count - pops;
  assign waiting_next = (waiting & ~band_taken) | (keep & s_seg_tlast);

  // Every transfer is written, and only a kept beat is counted, so the write
  // enables never wait on the data test. Until the resync the buffer is
  // empty, and a dropped beat lands in entry 0, where it is never read.
  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (push && buffer_left == 2'(i)) begin
        buffer[i] <= {s_seg_tlast, s_seg_tdata};
      end else if (pops == 2'd1 && i < BUFFER_DEPTH - 1) begin
        buffer[i] <= buffer[i + 1];
      end else if (pops == 2'd2 && i < BUFFER_DEPTH - 2) begin
        buffer[i] <= buffer[i + 2];
      end
    end
  end

  // s_seg_tready counts every transfer as kept, so it never depends on
  // s_seg_tdata. Before the resync that only costs an idle cycle after each
  // dropped TLAST beat, because the buffer is empty.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= '0;
      waiting      <= 1'b0;
      s_seg_tready <= 1'b0;
    end else begin
      buffer_count <= buffer_left + 2'(keep);
      waiting      <= waiting_next;
      s_seg_tready <= ~(waiting & ~band_taken) & ~(push & s_seg_tlast)
                    & (buffer_left + 2'(push) < 2'(BUFFER_DEPTH));
    end
  end

  // First-band BAND beat accepted. It is registered so that the data test
  // does not reach the paint table's clock gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_opened <= 1'b0;
    end else begin
      frame_opened <= keep & ~in_packet & frame_head;
    end
  end

  // Started groups of three beats after the BAND beat. packet_groups counts
  // them modulo 2^16: the binner uses only its difference from the pieces
  // that it has decided, which the input buffer and the piece pipeline bound
  // to a few groups. group_start marks the beat that starts a group.
  assign group_start = keep & in_packet & (group_phase == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet     <= 1'b0;
      group_phase   <= '0;
      packet_groups <= '0;
    end else if (keep) begin
      in_packet <= ~s_seg_tlast;
      if (!in_packet) begin
        group_phase   <= 2'd0;
        packet_groups <= '0;
      end else begin
        group_phase <= (group_phase == 2'd2) ? 2'd0 : group_phase + 2'd1;
        if (group_start) begin
          packet_groups <= packet_groups + 16'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat decode
  // ---------------------------------------------------------------------------

  assign head_valid  = buffer_count != 2'd0;
  assign head        = buffer[0][63:0];
  assign head_last   = buffer[0][64];
  assign head_band   = head[63:60] == OP_BAND;
  assign head_piece  = head[63:60] == OP_PIECE;
  assign next_valid  = buffer_count >= 2'd2;
  assign next_fields = {buffer[1][59], buffer[1][55:52], buffer[1][15:0]};
  assign next_header = next_valid & ~buffer[1][64] & (buffer[1][63:60] == OP_PIECE);

  assign low_word    = axis ? head[31:16] : head[15:0];
  assign high_word   = axis ? head[63:48] : head[47:32];
  assign middle_word = axis ? middle[31:16] : middle[15:0];
  assign minuend     = (position == AT_FIRST) ? high_word : middle_word;

  always_comb begin
    token_valid = 1'b0;
    token_kind  = TOKEN_END;
    token_error = 1'b0;
    pops        = 2'd0;
    pop_header  = 1'b0;
    band_start  = 1'b0;

    if (closing) begin
      token_valid = 1'b1;
    end else if (head_valid) begin
      if (dropping) begin
        pops        = 2'd1;
        token_valid = head_last;
        token_error = 1'b1;
      end else begin
        case (position)
          AT_BAND: begin
            pops        = 2'd1;
            band_start  = 1'b1;
            token_valid = head_last;
            token_error = ~head_band;
          end
          AT_HEADER: begin
            pops        = 2'd1;
            pop_header  = head_piece & ~head_last;
            token_valid = head_last;
            token_error = 1'b1;
          end
          AT_FIRST: begin
            token_valid = 1'b1;
            token_error = head_last;
            pops        = (head_last | axis) ? 2'd1 : 2'd0;
            if (!head_last) begin
              token_kind = TOKEN_FIRST;
            end
          end
          default: begin
            token_valid = 1'b1;
            token_kind  = TOKEN_SECOND;
            if (axis) begin
              pops = (!head_last && next_header) ? 2'd2 : 2'd1;
            end
          end
        endcase
      end
    end

    // Nothing leaves the buffer while the pipeline is frozen
    if (stall) begin
      pops       = 2'd0;
      pop_header = 1'b0;
      band_start = 1'b0;
    end
  end

  assign advance = ~stall;

  // ---------------------------------------------------------------------------
  // Packet position
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= AT_BAND;
      axis     <= 1'b0;
      dropping <= 1'b0;
      closing  <= 1'b0;
    end else if (advance) begin
      if (closing) begin
        closing  <= 1'b0;
        position <= AT_BAND;
      end else if (head_valid) begin
        if (dropping) begin
          dropping <= ~head_last;
          if (head_last) begin
            position <= AT_BAND;
          end
        end else begin
          case (position)
            AT_BAND: begin
              if (!head_last) begin
                position <= AT_HEADER;
                dropping <= ~head_band;
              end
            end
            AT_HEADER: begin
              if (head_last) begin
                position <= AT_BAND;
              end else if (head_piece) begin
                position <= AT_FIRST;
              end else begin
                dropping <= 1'b1;
              end
            end
            AT_FIRST: begin
              if (head_last) begin
                position <= AT_BAND;
                axis     <= 1'b0;
              end else begin
                axis <= ~axis;
                if (axis) begin
                  position <= AT_SECOND;
                end
              end
            end
            default: begin
              axis <= ~axis;
              if (axis) begin
                if (head_last) begin
                  closing <= 1'b1;
                end else if (next_header) begin
                  position <= AT_FIRST;
                end else begin
                  position <= AT_HEADER;
                end
              end
            end
          endcase
        end
      end
    end
  end

  // Header and middle point of the piece in flight
  always_ff @(posedge clk) begin
    if (pop_header) begin
      header_fields <= {head[59], head[55:52], head[15:0]};
    end else if (pops == 2'd2) begin
      header_fields <= next_fields;
    end
    if (advance && head_valid && position == AT_FIRST) begin
      middle <= head[63:32];
    end
  end

  // ---------------------------------------------------------------------------
  // Operand stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else if (advance) begin
      operand_valid <= token_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      operand_kind  <= token_kind;
      operand_axis  <= axis;
      operand_cubic <= header_fields[20];
      operand_error <= token_error;
      operand_base  <= low_word;
      if (header_fields[20]) begin
        operand_value <= {high_word[15], high_word};
      end else begin
        operand_value <= {minuend[15], minuend} - {low_word[15], low_word};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Elevation product
  // ---------------------------------------------------------------------------

  // The difference v is carried offset by 2^16 so that every partial product
  // is unsigned. ROUNDING is the offset correction plus the 32768 of e(v), and
  // the base point enters the upper half as one more term.
  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] sum;
    logic [31:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  assign offset_value = {~operand_value[16], operand_value[15:0]};

  always_comb begin
    term[0]  = 32'(offset_value) << 15;
    term[1]  = 32'(offset_value) << 13;
    term[2]  = 32'(offset_value) << 11;
    term[3]  = 32'(offset_value) << 9;
    term[4]  = 32'(offset_value) << 7;
    term[5]  = 32'(offset_value) << 5;
    term[6]  = 32'(offset_value) << 3;
    term[7]  = 32'(offset_value) << 1;
    term[8]  = 32'(offset_value);
    term[9]  = ROUNDING;
    term[10] = {operand_base, 16'd0};

    {level1[1], level1[0]} = compress(term[0], term[1], term[2]);
    {level1[3], level1[2]} = compress(term[3], term[4], term[5]);
    {level1[5], level1[4]} = compress(term[6], term[7], term[8]);
    level1[6]              = term[9];
    level1[7]              = term[10];

    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    level2[4]              = level1[6];
    level2[5]              = level1[7];

    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);

    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2]              = level3[3];

    {tree_carry, tree_sum} = compress(level4[0], level4[1], level4[2]);
  end

  // ---------------------------------------------------------------------------
  // Product stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else if (advance) begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      product_kind  <= operand_kind;
      product_axis  <= operand_axis;
      product_cubic <= operand_cubic;
      product_error <= operand_error;
      product_value <= operand_value[15:0];
      product_base  <= operand_base;
      product_sum   <= tree_sum;
      product_carry <= tree_carry;
    end
  end

  // Final add, upper half
  assign elevated = 16'((product_sum + product_carry) >> 16);
  assign elevate  = (product_kind != TOKEN_END) & ~product_cubic;

  always_comb begin
    if (elevate) begin
      result = elevated;
    end else begin
      result = product_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Piece assembly
  // ---------------------------------------------------------------------------

  // The output register must be empty, not just being taken, so that the
  // binner's slot count is settled when the points are written.
  assign output_free  = ~piece_valid;
  assign slot_moves   = slot_full & output_free;
  assign write_first  = product_valid & (product_kind == TOKEN_FIRST);
  assign write_second = product_valid & (product_kind == TOKEN_SECOND);
  assign end_moves    = product_valid & (product_kind == TOKEN_END) & ~slot_full & output_free;
  assign points_valid = slot_moves;

  // The points leave for the segment store when the piece moves to the output
  // register, and the next piece may reuse the assembly registers from then on.
  assign stall = product_valid & (((product_kind == TOKEN_FIRST) & ~product_axis & slot_full & ~slot_moves)
                                | ((product_kind == TOKEN_END) & ~end_moves));

  // The header register is read two stages after the decode. It still holds
  // this piece then, because the next header is popped with the last y
  // operand at the earliest, and that is decoded after the first x point is
  // written.
  always_ff @(posedge clk) begin
    if (advance && write_first) begin
      if (product_axis) begin
        point_y[0] <= product_base;
        point_y[1] <= result;
      end else begin
        point_x[0] <= product_base;
        point_x[1] <= result;
        slot_tag   <= header_fields[15:0];
        slot_paint <= header_fields[19:16];
        slot_cubic <= header_fields[20];
      end
    end
    if (advance && write_second) begin
      if (product_axis) begin
        point_y[2] <= product_cubic ? product_base : result;
        point_y[3] <= product_cubic ? result : product_base;
      end else begin
        point_x[2] <= product_cubic ? product_base : result;
        point_x[3] <= product_cubic ? result : product_base;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= 1'b0;
    end else if (slot_moves) begin
      slot_full <= 1'b0;
    end else if (advance && write_second && product_axis) begin
      slot_full <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Piece spans
  // ---------------------------------------------------------------------------

  // Tile columns clamped to the band
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      east_of[k] = ~point_x[k][15] & (point_x[k][14:8] > last_column);
      if (point_x[k][15]) begin
        column[k] = '0;
      end else if (east_of[k]) begin
        column[k] = last_column;
      end else begin
        column[k] = point_x[k][14:8];
      end
    end
  end

  assign y_end     = product_cubic ? product_value : product_base;
  assign end_row   = 13'(($signed(y_end) + 17'sd7) >>> 4);
  assign start_row = 13'(($signed(point_y[0]) + 17'sd7) >>> 4);

  always_ff @(posedge clk) begin
    if (advance && write_second && !product_axis) begin
      pair_low  <= (column[0] < column[1]) ? column[0] : column[1];
      pair_high <= (column[0] < column[1]) ? column[1] : column[0];
      pair_west <= point_x[0][15] & point_x[1][15];
      pair_east <= east_of[0] & east_of[1];
      row_start <= start_row;
    end
    if (advance && write_second && product_axis) begin
      tail_low      <= (column[2] < column[3]) ? column[2] : column[3];
      tail_high     <= (column[2] < column[3]) ? column[3] : column[2];
      slot_west     <= pair_west & point_x[2][15] & point_x[3][15];
      slot_east     <= pair_east & east_of[2] & east_of[3];
      row_end       <= end_row;
      slot_negative <= $signed(y_end) < $signed(point_y[0]);
      slot_flat     <= y_end == point_y[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Piece classification
  // ---------------------------------------------------------------------------

  assign rows_low  = slot_negative ? row_end : row_start;
  assign rows_high = (slot_negative ? row_start : row_end) - 13'd1;

  always_comb begin
    if (rows_low[12]) begin
      first_row = 4'd0;
    end else if (rows_low[11:4] != '0) begin
      first_row = 4'd15;
    end else begin
      first_row = rows_low[3:0];
    end
    if (rows_high[12]) begin
      last_row = 4'd0;
    end else if (rows_high[11:4] != '0) begin
      last_row = 4'd15;
    end else begin
      last_row = rows_high[3:0];
    end
  end

  // The row range is tested before the clamp, so that a sliver between two
  // row centres is discarded instead of being given row 0 or row 15.
  assign rows_empty = slot_flat | ($signed(rows_low) > $signed(rows_high)) | ($signed(rows_low) > 13'sd15) | rows_high[12];
  assign discard    = rows_empty | (~slot_west & slot_east);

  assign tile_low  = (pair_low < tail_low) ? pair_low : tail_low;
  assign tile_high = (pair_high < tail_high) ? tail_high : pair_high;

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      piece_valid <= 1'b0;
    end else if (slot_moves || (advance && end_moves)) begin
      piece_valid <= 1'b1;
    end else if (piece_take) begin
      piece_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_moves) begin
      piece_end        <= 1'b0;
      piece_error      <= 1'b0;
      piece_store      <= ~discard & ~slot_west;
      piece_west       <= ~rows_empty & slot_west;
      piece_new_path   <= first_piece | (slot_tag != last_tag);
      piece_paint      <= slot_paint;
      piece_cubic      <= slot_cubic;
      piece_negative   <= slot_negative;
      piece_first_row  <= first_row;
      piece_last_row   <= last_row;
      piece_first_tile <= tile_low;
      piece_last_tile  <= tile_high;
      last_tag         <= slot_tag;
    end else if (advance && end_moves) begin
      piece_end   <= 1'b1;
      piece_error <= product_error;
      piece_store <= 1'b0;
      piece_west  <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_piece <= 1'b0;
    end else if (band_start) begin
      first_piece <= 1'b1;
    end else if (slot_moves) begin
      first_piece <= 1'b0;
    end
  end

  assign piece_points = {point_y[3], point_x[3], point_y[2], point_x[2],
                         point_y[1], point_x[1], point_y[0], point_x[0]};

  // ---------------------------------------------------------------------------
  // Band fields
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_index   <= '0;
      band_first   <= 1'b0;
      band_last    <= 1'b0;
      band_tiles_x <= 7'(MAX_TILES_X);
      last_column  <= 7'(MAX_TILES_X - 1);
    end else if (band_start) begin
      // A packet with no BAND beat renders as band 0, and a TILES_X outside
      // 1 to 120 is clamped into range.
      band_index <= head_band ? head[5:0] : 6'd0;
      band_first <= head_band & head[8];
      band_last  <= head_band & head[9];
      if (tiles_x == 7'd0) begin
        band_tiles_x <= 7'd1;
        last_column  <= 7'd0;
      end else if (tiles_x > 7'(MAX_TILES_X)) begin
        band_tiles_x <= 7'(MAX_TILES_X);
        last_column  <= 7'(MAX_TILES_X - 1);
      end else begin
        band_tiles_x <= tiles_x;
        last_column  <= tiles_x - 7'd1;
      end
    end
  end

endmodule
