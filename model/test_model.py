# ============================================================================
# test_model.py    Hand-worked checks of the reference model
# ============================================================================

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import rast_model as model

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_NAMES = ["workload", "basic", "two_paths", "wide", "recirc", "overflow_pieces",
              "overflow_entries", "overflow_paths", "nested", "format_error", "frames",
              "recirc_bound", "resync_pixel_reset", "resync_soft_reset", "resync_presetn",
              "paint_table", "row_centres", "windings_wide", "windings", "resync_stream", "paint_window",
              "near_bound"]

# Long packets for DROPPED, written and checked against the model by
# tests/gen_dropped_cases.py
DROPPED_NAMES = ["dropped_saturate", "dropped_wrap", "dropped_path", "dropped_groups"]

BLACK = 0xFF000000
WHITE = 0xFFFFFFFF

# ----------------------------------------------------------------------------
# Stream helpers
# ----------------------------------------------------------------------------


def band_beat(index=0, first=True, last=True):
    return 1 << 60 | index | int(first) << 8 | int(last) << 9


def word(points):
    value = 0
    for k, (x, y) in enumerate(points):
        value |= (x & 0xFFFF) << (32 * k) | (y & 0xFFFF) << (32 * k + 16)
    return value


def piece(points, tag, paint=1):
    cubic = len(points) == 4
    header = 2 << 60 | int(cubic) << 59 | paint << 52 | tag
    rest = points[2:] if cubic else [points[2]]
    return [header, word(points[:2]), word(rest)]


def vertical(x, y0=0, y3=256):
    return [(x, y0), (x, (2 * y0 + y3) // 3), (x, (y0 + 2 * y3) // 3), (x, y3)]


def packet(beats):
    return [(data, k == len(beats) - 1) for k, data in enumerate(beats)]


# A source that starts with the block sends one packet before its first frame
LEAD_IN = packet([band_beat()])


def render(stream, registers):
    return model.render(LEAD_IN + stream, registers)


def rectangle(x_west, x_east, tag, paint=1):
    return piece(vertical(x_east), tag, paint) + piece(vertical(x_west)[::-1], tag, paint)


def pixel(result, tile, row, column):
    beat = result.beats[64 * tile + 4 * row + column // 4]
    return (beat.data >> (32 * (column % 4))) & 0xFFFFFFFF


def registers(tiles_x=4, fill_rule=0):
    paint = [0] * 16
    paint[1] = WHITE
    return model.Registers(tiles_x, BLACK, paint, fill_rule)

# ----------------------------------------------------------------------------
# Piece preparation
# ----------------------------------------------------------------------------


@pytest.mark.parametrize("v, expected", [(0, 0), (1, 1), (-1, -1), (3, 2), (-3, -2), (30, 20), (-30, -20),
                                         (-60, -40), (32768, 21846), (-32768, -21845), (65535, 43690),
                                         (-65536, -43691)])
def test_elevation_rounding(v, expected):
    assert model.elevation(v) == expected


def test_quadratic_elevation():
    cubic = model.quadratic_to_cubic((0, 0), (30, 30), (60, 90))
    assert cubic == ((0, 0), (20, 20), (40, 50), (60, 90))


def test_header_rows_and_tiles():
    header = model.piece_header(((-300, 8), (0, 12), (300, 20), (600, 24)))
    assert (header.direction, header.first_row, header.last_row) == (1, 0, 0)
    assert (header.first_tile, header.last_tile) == (-2, 2)

    header = model.piece_header(vertical(100, 256, 0))
    assert (header.direction, header.first_row, header.last_row) == (-1, 0, 15)


def test_header_discards():
    assert model.piece_header(((0, 40), (10, 50), (20, 60), (30, 40))) is None
    assert model.piece_header(vertical(100, 20, 22)) is None
    assert model.piece_header(vertical(100, 0, 5)) is None
    assert model.piece_header(vertical(100, 250, 256)) is None

# ----------------------------------------------------------------------------
# Solver
# ----------------------------------------------------------------------------


def test_compare_uses_exact_sum():
    xs, ys = model.bisect_stage((0, 8, 16, 24), (1, 0, 0, 0), 0)
    assert ys == (1, 0, 0, 0)
    assert xs == (0, 4, 8, 12)

    xs, ys = model.bisect_stage((0, 8, 16, 24), (0, 0, 0, 0), 0)
    assert xs == (12, 16, 20, 24)


def test_vertical_edge_through_pixel_centre():
    edge = vertical(16 * 5 + 8)
    assert model.crossing(edge, 3, 4) == model.Crossing(0, 0, 0, 2)
    assert model.crossing(edge, 3, 5) == model.Crossing(0, 8, 0, 3)
    assert model.crossing(edge, 3, 6) == model.Crossing(1, 0, 0, 1)

    falling = vertical(16 * 5 + 8, 256, 0)
    assert model.crossing(falling, 3, 5) == model.Crossing(0, -8, 0, 3)
    assert model.crossing(falling, 3, 6) == model.Crossing(-1, 0, 0, 1)


def test_vertical_edge_on_pixel_boundary():
    edge = vertical(16 * 5)
    assert model.crossing(edge, 0, 4) == model.Crossing(0, 0, 0, 2)
    assert model.crossing(edge, 0, 5) == model.Crossing(1, 0, 0, 1)


def test_quarter_pixel_edge():
    result = model.crossing(vertical(16 * 5 + 4), 7, 5)
    assert result == model.Crossing(1, -4, 0, 3)
    assert model.coverage(result.inc, result.dist, False) == 12


def test_row_outside_piece():
    edge = vertical(88, 24, 56)
    assert model.crossing(edge, 0, 5).case == 0
    assert model.crossing(edge, 1, 5).case == 3
    assert model.crossing(edge, 2, 5).case == 3
    assert model.crossing(edge, 3, 5).case == 0


def test_recirculation_once():
    line = ((-30720, 120), (-10240, 130), (10240, 140), (30720, 150))
    result = model.crossing(line, 8, 128, stages=8)
    assert (result.recirculations, result.case) == (1, 3)

    shallow = ((0, 16), (1024, 96), (2048, 176), (3072, 256))
    assert model.crossing(shallow, 8, 96, stages=8) == model.Crossing(1, -1, 1, 3)


def test_recirculation_limit():
    line = ((-30720, 120), (-10240, 130), (10240, 140), (30720, 150))
    result = model.crossing(line, 8, 128, stages=2)
    assert result == model.Crossing(1, 0, model.MAX_RECIRC, 3)
    assert model.MAX_RECIRC == 3


# The diagonal of a one-tile band spans 1023 after one pass on row 3, and 1024 on row 4
def test_resolved_span_bound():
    diagonal = model.quadratic_to_cubic((0, 0), (128, 128), (256, 256))
    spans = []
    for row in (3, 4):
        xs, _ = model.solver_pass_result(diagonal, 16 * row + 8, 1, model.SUBDIV_STAGES)
        spans.append(max(xs) - min(xs))
    assert spans == [model.RESOLVED_SPAN - 1, model.RESOLVED_SPAN]
    assert model.crossing(diagonal, 3, 3) == model.Crossing(0, 6, 0, 3)
    assert model.crossing(diagonal, 4, 4) == model.Crossing(1, -8, 1, 3)


def test_trace_ends_on_solver_result():
    shallow = ((0, 16), (1024, 96), (2048, 176), (3072, 256))
    steps = model.trace_pair(shallow, 8, 96, stages=8)
    assert len(steps) == 16
    assert steps[-1][3] == (393228, 393232, 393236, 393240)
    assert steps[-1][2] == 0

# ----------------------------------------------------------------------------
# Resolve and blend
# ----------------------------------------------------------------------------


@pytest.mark.parametrize("f, even_odd, expected", [(-20, False, 16), (8, False, 8), (40, True, 8),
                                                   (24, True, 8), (16, True, 16), (32, True, 0)])
def test_coverage(f, even_odd, expected):
    assert model.coverage(0, f, even_odd) == expected


def test_even_odd_beyond_eight_bits():
    assert model.coverage(128, 0, True) == 0
    assert model.coverage(127, 0, True) == 16
    assert model.coverage(-129, 0, True) == 16
    assert model.coverage(-256, 0, True) == 0
    assert model.coverage(128, 0, False) == 16
    assert model.coverage(0, 160, True) == 0


def test_scale_and_blend():
    assert model.scale(255, 255) == 255
    assert model.scale(255, 128) == 128
    assert model.scale(200, 0) == 0
    assert model.blend(0xFF0000FF, model.alpha_of(8), BLACK) == 0xFE000080
    assert model.blend(0xFF0000FF, model.alpha_of(16), BLACK) == 0xFF0000FF
    assert model.blend(0x800000FF, model.alpha_of(16), WHITE) == 0xFE7E7EFE


def test_resolve_sums_backdrop_at_full_width():
    assert model.resolve(127, 5, 0, WHITE, True, BLACK) == BLACK
    assert model.resolve(127, 0, 0, WHITE, True, BLACK) == WHITE
    assert model.resolve(-128, -1, 0, WHITE, True, BLACK) == WHITE
    assert model.resolve(256, -256, 0, WHITE, False, BLACK) == BLACK

# ----------------------------------------------------------------------------
# Binner limits
# ----------------------------------------------------------------------------


def test_piece_overflow_cuts_back_to_last_path():
    beats = [band_beat()] + rectangle(24, 40, 0x10)
    beats += sum((piece(vertical(24 + (k % 2) * 8, 0, 256 - 16 * (k % 8)), 0x11) for k in range(255)), [])
    beats += rectangle(8, 20, 0x12) + [2 << 60 | 0x12]
    band = model.bin_packet(beats, 4)
    assert band.overflow
    assert len(band.pieces) == 2 and len(band.paths) == 1
    assert band.removed == 254
    assert band.dropped == 255 + 3


def test_entry_overflow():
    wide = [(-100, 0), (-100, 100), (1100, 156), (1100, 256)]
    beats = [band_beat()] + rectangle(24, 40, 0x20)
    beats += sum((piece(wide, 0x21) for _ in range(127)), [])
    beats += piece([(300, 0), (350, 85), (400, 170), (600, 256)], 0x21) + piece(vertical(600), 0x21)
    band = model.bin_packet(beats, 4)
    assert band.overflow
    assert len(band.pieces) == 2
    assert band.removed == 128
    assert band.dropped == 129

    band = model.bin_packet(beats[:-3], 4)
    assert not band.overflow
    assert band.entries() == model.MAX_ENTRIES


def test_path_overflow_counts_unstored_paths():
    beats = [band_beat()]
    for tag in range(63):
        beats += piece(vertical(4000 + tag), tag)
    beats += piece(vertical(-200), 63)
    beats += rectangle(24, 40, 64) + rectangle(8, 12, 65)
    band = model.bin_packet(beats, 4)
    assert band.overflow
    assert len(band.paths) == 64
    assert band.pieces == []
    assert band.start_windings(63) == [1] * 16
    assert band.dropped == 4


# Each row's 10-bit winding as the two PATH_END records carry it
def packed_windings(records):
    ends = [record.pack() for record in records if record.kind in (model.PE_WIND, model.PE_PAINT)]
    rows = []
    for wind, paint in zip(ends[0::2], ends[1::2]):
        payload = paint & (2 ** 128 - 1)
        assert payload >> 96 == 0 and payload >> 33 & (2 ** 31 - 1) == 0
        rows.append([model.to_signed((paint >> (64 + 2 * row) & 3) << 8 | (wind >> (8 * row) & 0xFF), 10)
                     for row in range(16)])
    return rows


def test_starting_backdrop_is_ten_bits():
    beats = [band_beat()] + sum((piece(vertical(-300), 0x30) for _ in range(130)), [])
    band = model.bin_packet(beats, 4)
    assert band.start_windings(0) == [130] * 16
    records = model.dispatch_band(band, registers())
    assert packed_windings(records) == [[130] * 16] * 4

    beats = [band_beat()] + sum((piece(vertical(-300, 256, 0), 0x30) for _ in range(256)), [])
    band = model.bin_packet(beats, 4)
    assert not band.overflow and band.start_windings(0) == [-256] * 16
    assert packed_windings(model.dispatch_band(band, registers())) == [[-256] * 16] * 4


def test_east_and_west_pieces():
    beats = [band_beat()]
    beats += piece(vertical(4 * 256 + 10), 0x60)
    beats += piece(vertical(-1), 0x60)
    beats += piece([(-20, 0), (0, 0), (0, 256), (20, 256)], 0x60)
    band = model.bin_packet(beats, 4)
    assert [(stored.first, stored.last) for stored in band.pieces] == [(0, 0)]
    assert band.start_windings(0) == [1] * 16


def test_format_errors():
    good = [band_beat()] + rectangle(24, 40, 1)
    assert not model.bin_packet(good, 4).format_error
    assert model.bin_packet(good[1:], 4).format_error
    assert model.bin_packet(good[:-1], 4).format_error
    assert model.bin_packet(good[:4] + [3 << 60] + good[4:], 4).format_error

# ----------------------------------------------------------------------------
# Dispatcher and packer
# ----------------------------------------------------------------------------


def test_record_order_with_interior_tiles():
    beats = [band_beat()] + rectangle(16 * 8, 16 * 56, 0x40)
    band = model.bin_packet(beats, 4)
    records = model.dispatch_band(band, registers())
    kinds = [(record.kind, record.column, record.first, record.own) for record in records]
    assert kinds == [
        (model.BACKGROUND, 0, False, False),
        (model.SEG, 0, True, False), (model.PE_WIND, 0, False, False), (model.PE_PAINT, 0, False, False),
        (model.PE_WIND, 1, True, True), (model.PE_PAINT, 1, False, True),
        (model.PE_WIND, 2, True, True), (model.PE_PAINT, 2, False, True),
        (model.SEG, 3, True, False), (model.PE_WIND, 3, False, False), (model.PE_PAINT, 3, False, False),
        (model.FLUSH, 3, True, False),
    ]
    assert [record.payload for record in records if record.kind == model.PE_WIND][1] == tuple([-1] * 16)


def test_backdrop_added_after_last_tile():
    beats = [band_beat()] + piece([(128, 0), (298, 85), (469, 171), (640, 256)], 0x41)
    beats += piece(vertical(960, 256, 0), 0x41)
    band = model.bin_packet(beats, 4)
    records = model.dispatch_band(band, registers())
    windings = [(record.column, record.payload[0]) for record in records if record.kind == model.PE_WIND]
    assert windings == [(0, 0), (1, 0), (2, 0), (3, 1)]


def test_write_back_is_ten_bits():
    beats = [band_beat()] + sum((piece(vertical(0), 0x42) for _ in range(130)), [])
    band = model.bin_packet(beats, 4)
    records = model.dispatch_band(band, registers())
    assert packed_windings(records)[1:] == [[130] * 16] * 3


def test_empty_band_records():
    band = model.bin_packet([band_beat(last=False)], 4)
    records = model.dispatch_band(band, registers())
    assert [record.kind for record in records] == [model.BACKGROUND] + [model.TILE] * 4


def test_half_covered_pixels_and_beat_order():
    result = render(packet([band_beat()] + rectangle(16 * 5 + 8, 16 * 9 + 8, 0x50)), registers())
    assert len(result.beats) == 4 * 64
    assert pixel(result, 0, 0, 4) == BLACK
    assert pixel(result, 0, 0, 5) == 0xFE808080
    assert pixel(result, 0, 15, 6) == WHITE
    assert pixel(result, 0, 9, 9) == 0xFE808080
    assert pixel(result, 0, 9, 10) == BLACK
    assert [index for index, beat in enumerate(result.beats) if beat.user] == [0]
    assert [index for index, beat in enumerate(result.beats) if beat.last] == [63, 127, 191, 255]


def test_lane_winding_accumulator_beyond_127():
    beats = [band_beat()] + sum((piece(vertical(-100, 256, 0), 0x70) for _ in range(5)), [])
    beats += sum((piece(vertical(0), 0x70) for _ in range(130)), [])
    result = render(packet(beats), registers(fill_rule=1 << 1))
    assert pixel(result, 0, 0, 5) == WHITE

    beats = [band_beat()] + sum((piece(vertical(0), 0x70) for _ in range(128)), [])
    result = render(packet(beats), registers(fill_rule=1 << 1))
    assert pixel(result, 0, 0, 5) == BLACK
    assert pixel(result, 1, 0, 5) == BLACK


def test_lane_distance_accumulator_beyond_127():
    beats = [band_beat()] + sum((piece(vertical(88), 0x71) for _ in range(20)), [])
    result = render(packet(beats), registers(fill_rule=1 << 1))
    assert pixel(result, 0, 0, 5) == BLACK
    assert pixel(result, 0, 0, 4) == BLACK

    result = render(packet(beats), registers())
    assert pixel(result, 0, 0, 5) == WHITE


def test_flush_closes_tile():
    frame = [band_beat()] + rectangle(24, 40, 0x72)
    result = render(packet(frame) + packet(frame), registers())
    assert len(result.beats) == 2 * 4 * 64
    assert [index for index, beat in enumerate(result.beats) if beat.user] == [0, 4 * 64]


def test_tile_without_flush_is_held():
    result = render(packet([band_beat(last=False)]), registers())
    assert len(result.beats) == 3 * 64

# ----------------------------------------------------------------------------
# Degenerate pair
# ----------------------------------------------------------------------------


def degenerate(column, row, direction):
    xc = 16 * column + 8
    yc = 16 * row + 8
    points = ((xc - 1, yc - 1), (xc - 1, yc - 1), (xc, yc), (xc + 1, yc + 1))
    return points if direction > 0 else points[::-1]


# One LSB of Q12.4 is 256 in the solver, so these points span 512 < 1024 and
# rule 3 ends the pair after its first pass, whatever the stage count.
@pytest.mark.parametrize("stages", [1, 2, 6, 8, 10])
@pytest.mark.parametrize("direction", [1, -1])
def test_degenerate_pair_ends_in_first_pass(stages, direction):
    result = model.crossing(degenerate(5, 3, direction), 3, 5, stages=stages)
    assert (result.recirculations, result.case) == (0, 3)
    assert result.inc in (0, direction)
    assert abs(16 * result.inc + result.dist) in (7, 8)

    xs, _ = model.solver_pass_result(model.orient(degenerate(5, 3, direction))[0], 56, 1, stages)
    assert max(xs) - min(xs) < 512


def test_degenerate_pair_at_design_stages():
    assert model.crossing(degenerate(5, 3, 1), 3, 5) == model.Crossing(1, -8, 0, 3)
    assert model.crossing(degenerate(5, 3, -1), 3, 5) == model.Crossing(-1, 8, 0, 3)
    assert model.crossing(degenerate(5, 3, 1), 3, 4).case == 2
    assert model.crossing(degenerate(5, 3, 1), 3, 6) == model.Crossing(1, 0, 0, 1)
    assert model.crossing(degenerate(5, 3, 1), 2, 5).case == 0


def test_degenerate_band_needs_no_recirculation():
    beats = [band_beat()]
    for k in range(32):
        column = 16 * (k % 4) + k % 13
        beats += piece(degenerate(column, k % 16, 1 - 2 * (k % 2)), 0x80 + k // 8)
    result = render(packet(beats), registers())
    assert len(result.beats) == 4 * 64
    assert set(result.bands[0].recirculations) == {0}

# ----------------------------------------------------------------------------
# Resynchronisation after a reset
# ----------------------------------------------------------------------------


def resync_stream():
    broken = [band_beat(2, False, False)] + rectangle(16, 48, 2) + [7 << 60]
    flooded = [band_beat(1, False, False)] + sum((piece(vertical(40 + k % 9, 0, 256), 3) for k in range(257)), [])
    return (packet([band_beat(0, True, False)] + rectangle(16, 48, 1)),
            packet(flooded), packet(broken),
            packet([band_beat(0, True, True)] + rectangle(80, 112, 4)))


def test_first_packet_after_reset_is_dropped():
    frame = packet([band_beat()] + rectangle(16, 48, 1))
    assert model.render(frame, registers()).beats == []
    assert len(model.render(LEAD_IN + frame, registers()).beats) == 4 * 64
    assert len(model.render(packet([band_beat(5, False, False)]) + frame, registers()).beats) == 4 * 64


def test_resync_in_mid_band_takes_next_first_band():
    first, flooded, broken, next_frame = resync_stream()
    stream = first + flooded + broken + next_frame
    wanted = render(next_frame, registers())
    assert len(wanted.beats) == 4 * 64
    for start in range(0, len(first) + len(flooded) + len(broken)):
        result = model.render(stream[start:], registers())
        assert result.beats == wanted.beats
        assert (result.status, result.dropped) == (0, 0)

    # Without the reset the dropped packets would flag both errors
    assert render(stream, registers()).status == model.STATUS_OVERFLOW | model.STATUS_FORMAT_ERROR


def test_resync_drops_first_band_at_reset():
    first, _, _, next_frame = resync_stream()
    assert model.render(next_frame + first + next_frame, registers()).beats == render(first + next_frame,
                                                                                         registers()).beats
    assert model.render(next_frame, registers()).beats == []


def test_writes_pass_resync():
    first, flooded, _, next_frame = resync_stream()
    red = 0xFF0000FF
    stream = first[3:] + [model.Write(model.ADDR_PAINT + 4, red)] + flooded + next_frame
    result = model.render(stream, registers())
    assert pixel(result, 0, 8, 6) == red

# ----------------------------------------------------------------------------
# Paint table for the next frame
# ----------------------------------------------------------------------------


def two_band_frame():
    return (packet([band_beat(0, True, False)] + rectangle(16, 64, 1, paint=2)) +
            packet([band_beat(1, False, True)] + rectangle(16, 64, 1, paint=2)))


def test_paint_write_lands_in_next_frame():
    frame = two_band_frame()
    red = 0xFF0000FF
    grey = 0xFF404040
    table = registers()
    table.paint[2] = WHITE
    writes = [model.Write(model.ADDR_PAINT + 8, red), model.Write(model.ADDR_BACKGROUND, grey)]
    result = render(frame + writes + frame, table)
    assert [pixel(result, tile, 8, 2) for tile in (0, 4, 8, 12)] == [WHITE, WHITE, red, red]
    assert [pixel(result, tile, 8, 10) for tile in (0, 4, 8, 12)] == [BLACK, BLACK, grey, grey]


def test_paint_write_between_bands_waits_for_next_frame():
    frame = two_band_frame()
    table = registers()
    table.paint[2] = WHITE
    writes = [model.Write(model.ADDR_PAINT + 8, 0xFF0000FF), model.Write(model.ADDR_FILL_RULE, 1 << 2)]
    between = frame[:len(frame) // 2] + writes + frame[len(frame) // 2:]
    result = render(between + frame, table)
    assert [pixel(result, tile, 8, 2) for tile in (0, 4, 8, 12)] == [WHITE, WHITE, 0xFF0000FF, 0xFF0000FF]

    # Even-odd now applies to the paint, so a doubled rectangle is empty
    doubled = packet([band_beat()] + rectangle(16, 64, 1, paint=2) + rectangle(16, 64, 1, paint=2))
    result = render(doubled + writes + doubled, table)
    assert [pixel(result, tile, 8, 2) for tile in (0, 4)] == [WHITE, BLACK]

# ----------------------------------------------------------------------------
# Row centres
# ----------------------------------------------------------------------------


def test_binner_rows_match_lane_crossings():
    ys = range(-24, 289, 8)
    for y0 in ys:
        for y3 in ys:
            edge = vertical(100, y0, y3)
            header = model.piece_header(edge)
            binner = set(range(header.first_row, header.last_row + 1)) if header else set()
            lane = {row for row in range(16) if model.crossing(edge, row, 6).case}
            assert binner == lane, (y0, y3)


def test_apex_on_row_centre():
    # A path down from y = 2 to 4.5 pixels and back, its apex on row 4's centre
    beats = [band_beat()]
    beats += piece([(-320, 32), (0, 45), (300, 59), (600, 72)], 0x90)
    beats += piece([(600, 72), (830, 59), (1060, 45), (1290, 32)], 0x90)
    beats += piece(vertical(1290, 32, 200), 0x90)
    beats += piece(vertical(-320, 200, 32), 0x90)
    band = model.bin_packet(beats, 6)
    assert band.start_windings(0) == [0, 0] + [-1] * 10 + [0] * 4
    assert [(stored.header.first_row, stored.header.last_row) for stored in band.pieces[:2]] == [(2, 3), (2, 3)]

    result = render(packet(beats), registers(tiles_x=6))
    # Pixel 80 is 2 LSB west of the east edge, so f = -16 + 6 and alpha is 160
    row_4 = [pixel(result, column // 16, 4, column % 16) for column in range(96)]
    assert row_4 == [WHITE] * 80 + [0xFEA0A0A0] + [BLACK] * 15
    assert pixel(result, 2, 3, 5) == BLACK
    assert pixel(result, 0, 3, 5) == WHITE

# ----------------------------------------------------------------------------
# Ten-bit windings and the piece limit
# ----------------------------------------------------------------------------


def test_nonzero_windings_return_to_zero():
    beats = [band_beat()] + sum((piece(vertical(-40 - k), 0xA0) for k in range(128)), [])
    beats += sum((piece(vertical(300 + k // 2, 256, 0), 0xA0) for k in range(128)), [])
    result = render(packet(beats), registers())
    assert [pixel(result, tile, 7, 9) for tile in range(4)] == [WHITE, BLACK, BLACK, BLACK]


def test_piece_limit_counts_west_pieces():
    west = sum((piece(vertical(-40 - k, *((0, 256) if k % 2 else (256, 0))), 0xB0) for k in range(200)), [])
    stored = sum((piece(vertical(40 + k % 200, 0, 64), 0xB0) for k in range(56)), [])
    uncounted = sum((piece(vertical(2000 + k), 0xB1) for k in range(30)), [])
    uncounted += sum((piece(vertical(100 + k, 0, 5), 0xB1) for k in range(30)), [])
    full = [band_beat()] + west + stored + uncounted
    band = model.bin_packet(full, 4)
    assert not band.overflow and len(band.pieces) == 56

    band = model.bin_packet(full + piece(vertical(-500), 0xB2) + piece(vertical(8), 0xB3), 4)
    assert band.overflow and len(band.paths) == 2 and len(band.pieces) == 56
    assert band.dropped == 2

    band = model.bin_packet([band_beat()] + west + stored + piece(vertical(8), 0xB0), 4)
    assert band.overflow and band.paths == [] and band.dropped == 257

# ----------------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------------


def read_hex(path):
    return [line.strip() for line in path.read_text().splitlines() if line.strip() and not line.startswith("//")]


def test_case_set_is_complete():
    assert sorted(path.name for path in CASES_DIR.iterdir()) == sorted(CASE_NAMES + DROPPED_NAMES)


def case_result(stream, config, writes):
    registers = model.Registers(config[2], config[3], config[4:20], config[20])
    items = stream[:config[28]] + writes + stream[config[28]:]
    if not config[25]:
        return model.render(LEAD_IN + items, registers), None
    return model.render(LEAD_IN + items, registers), model.render(stream[config[25]:], registers)


@pytest.mark.parametrize("name", CASE_NAMES)
def test_committed_case_matches_model(name):
    directory = CASES_DIR / name
    config = [int(value, 16) for value in read_hex(directory / "config.hex")]
    stream = [(int(line[1:], 16), line[0] == "1") for line in read_hex(directory / "stream.hex")]
    expected = read_hex(directory / "expected.hex")
    writes = []
    if config[28]:
        writes = [model.Write(int(line[:3], 16), int(line[3:], 16)) for line in read_hex(directory / "writes.hex")]
        assert len(writes) == config[31]
    assert len(config) == 32 and config[0] == len(stream) and config[1] == len(expected)

    result, resumed = case_result(stream, config, writes)
    final = resumed or result
    beats = result.beats + (resumed.beats if resumed else [])
    assert [f"{int(beat.user) << 1 | int(beat.last):01x}{beat.data:032x}" for beat in beats] == expected
    assert (final.status, final.dropped) == (config[21], config[22])
    if resumed:
        assert config[27] == len(result.beats)
