#!/usr/bin/env python3
# ============================================================================
# gen_cases.py    Test case generator for the top-level testbench
# ============================================================================

import math
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import rast_model as model

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
GENERATOR = "model/gen_cases.py"

# ----------------------------------------------------------------------------
# Curve geometry in pixels
# ----------------------------------------------------------------------------


def mix(a, b, t):
    return (a[0] + (b[0] - a[0]) * t, a[1] + (b[1] - a[1]) * t)


def split_curve(points, t):
    left = [points[0]]
    right = [points[-1]]
    level = list(points)
    while len(level) > 1:
        level = [mix(level[k], level[k + 1], t) for k in range(len(level) - 1)]
        left.append(level[0])
        right.append(level[-1])
    return left, right[::-1]


def point_at(points, t):
    return split_curve(points, t)[0][-1]


def sub_curve(points, t0, t1):
    if t0 > 0:
        points = split_curve(points, t0)[1]
        t1 = (t1 - t0) / (1 - t0)
    if t1 < 1:
        points = split_curve(points, t1)[0]
    return points


def y_turns(points):
    ys = [point[1] for point in points]
    if len(points) == 3:
        denominator = ys[0] - 2 * ys[1] + ys[2]
        roots = [(ys[0] - ys[1]) / denominator] if denominator else []
    else:
        a = -ys[0] + 3 * ys[1] - 3 * ys[2] + ys[3]
        b = 2 * (ys[0] - 2 * ys[1] + ys[2])
        c = ys[1] - ys[0]
        if abs(a) < 1e-12:
            roots = [-c / b] if b else []
        else:
            discriminant = b * b - 4 * a * c
            if discriminant < 0:
                roots = []
            else:
                root = math.sqrt(discriminant)
                roots = [(-b - root) / (2 * a), (-b + root) / (2 * a)]
    return sorted(t for t in roots if 1e-9 < t < 1 - 1e-9)


def monotone_parts(points):
    parts = []
    start = 0.0
    for t in y_turns(points) + [1.0]:
        parts.append(sub_curve(points, start, t))
        start = t
    return parts


def crossing_parameter(points, y):
    low, high = 0.0, 1.0
    rising = points[-1][1] > points[0][1]
    for _ in range(60):
        middle = (low + high) / 2
        below = point_at(points, middle)[1] < y
        if below == rising:
            low = middle
        else:
            high = middle
    return (low + high) / 2


def clip_to_rows(points, top, bottom):
    ya = points[0][1]
    yb = points[-1][1]
    if ya == yb:
        return points if top <= ya < bottom else None
    if max(ya, yb) <= top or min(ya, yb) >= bottom:
        return None

    t0, t1 = 0.0, 1.0
    rising = yb > ya
    if min(ya, yb) < top:
        t_top = crossing_parameter(points, top)
        t0, t1 = (t_top, t1) if rising else (t0, t_top)
    if max(ya, yb) > bottom:
        t_bottom = crossing_parameter(points, bottom)
        t0, t1 = (t0, t_bottom) if rising else (t_bottom, t1)

    clipped = list(sub_curve(points, t0, t1))
    if min(ya, yb) < top:
        index = 0 if rising else -1
        clipped[index] = (clipped[index][0], top)
    if max(ya, yb) > bottom:
        index = -1 if rising else 0
        clipped[index] = (clipped[index][0], bottom)
    return clipped

# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------


def line(a, b, degree=2):
    if degree == 2:
        return [a, mix(a, b, 0.5), b]
    return [a, mix(a, b, 1 / 3), mix(a, b, 2 / 3), b]


def polygon(corners, degree=2):
    return [line(corners[k], corners[(k + 1) % len(corners)], degree) for k in range(len(corners))]


def arc(cx, cy, r, start, sweep, degree):
    step = math.pi / 2 if degree == 3 else math.pi / 4
    count = max(1, round(abs(sweep) / step))
    angle = sweep / count
    segments = []
    for k in range(count):
        a0 = start + k * angle
        a1 = a0 + angle
        p0 = (cx + r * math.cos(a0), cy + r * math.sin(a0))
        p3 = (cx + r * math.cos(a1), cy + r * math.sin(a1))
        if degree == 3:
            handle = 4 / 3 * math.tan(angle / 4) * r
            p1 = (p0[0] - handle * math.sin(a0), p0[1] + handle * math.cos(a0))
            p2 = (p3[0] + handle * math.sin(a1), p3[1] - handle * math.cos(a1))
            segments.append([p0, p1, p2, p3])
        else:
            middle = a0 + angle / 2
            reach = r / math.cos(angle / 2)
            segments.append([p0, (cx + reach * math.cos(middle), cy + reach * math.sin(middle)), p3])
    return segments


def circle(cx, cy, r, degree=3, clockwise=True):
    return arc(cx, cy, r, 0.0, 2 * math.pi if clockwise else -2 * math.pi, degree)


def semicircle_disc(cx, cy, r):
    k = 4 / 3 * r
    return [
        [(cx, cy - r), (cx + k, cy - r), (cx + k, cy + r), (cx, cy + r)],
        [(cx, cy + r), (cx - k, cy + r), (cx - k, cy - r), (cx, cy - r)],
    ]


def capsule(x0, x1, cy, r, degree=3):
    return (arc(x1 - r, cy, r, -math.pi / 2, math.pi, degree)
            + [line((x1 - r, cy + r), (x0 + r, cy + r))]
            + arc(x0 + r, cy, r, math.pi / 2, math.pi, degree)
            + [line((x0 + r, cy - r), (x1 - r, cy - r))])


def stripe(x_top, width, slant, y_top, y_bottom, degree=2):
    height = y_bottom - y_top
    left_top = (x_top, y_top)
    left_bottom = (x_top + slant * height, y_bottom)
    right_bottom = (x_top + width + slant * height, y_bottom)
    right_top = (x_top + width, y_top)
    return [line(left_top, left_bottom, degree), line(left_bottom, right_bottom),
            line(right_bottom, right_top, 5 - degree), line(right_top, left_top)]


def chevron(x_top, width, lean, y_top, y_bottom, degree=2):
    y_middle = (y_top + y_bottom) / 2
    west = [(x_top, y_top), (x_top + lean, y_middle), (x_top, y_bottom)]
    east = [(x_top + width, y_bottom), (x_top + width + lean, y_middle), (x_top + width, y_top)]
    return [line(west[0], west[1], degree), line(west[1], west[2], degree), line(west[2], east[0]),
            line(east[0], east[1], 5 - degree), line(east[1], east[2], 5 - degree), line(east[2], west[0])]

# ----------------------------------------------------------------------------
# Segment stream
# ----------------------------------------------------------------------------


@dataclass
class PathShape:
    paint:    int
    contours: list = field(default_factory=list)


def rgba(red, green, blue, alpha):
    return red | green << 8 | blue << 16 | alpha << 24


def to_q4(value):
    return math.floor(value * 16 + 0.5)


def path_pieces(shape, band):
    top = 16 * band
    pieces = []
    for contour in shape.contours:
        for segment in contour:
            for part in monotone_parts(segment):
                clipped = clip_to_rows(part, top, top + 16)
                if clipped is None:
                    continue
                points = [(to_q4(x), to_q4(y - top)) for x, y in clipped]
                check_piece(points)
                pieces.append(points)
    return pieces


def check_piece(points):
    ys = [point[1] for point in points]
    if ys != sorted(ys) and ys != sorted(ys, reverse=True):
        raise ValueError(f"piece is not y-monotone: {points}")
    for x, y in points:
        if not (-32768 <= x <= 32767 and -32768 <= y <= 32767):
            raise ValueError(f"piece point out of range: {points}")


def band_beat(index, first, last):
    return model.OP_BAND << 60 | index | int(first) << 8 | int(last) << 9


def pack_point_pair(a, b):
    return (a[0] & 0xFFFF) | (a[1] & 0xFFFF) << 16 | (b[0] & 0xFFFF) << 32 | (b[1] & 0xFFFF) << 48


def piece_beats(points, paint, tag):
    cubic = len(points) == 4
    header = model.OP_PIECE << 60 | int(cubic) << 59 | paint << 52 | tag
    second = pack_point_pair(points[2], points[3]) if cubic else pack_point_pair(points[2], (0, 0))
    return [header, pack_point_pair(points[0], points[1]), second]


def band_packet(shapes, band, index, first, last):
    beats = [band_beat(index, first, last)]
    for number, shape in enumerate(shapes):
        tag = 0x100 + number
        for points in path_pieces(shape, band):
            beats += piece_beats(points, shape.paint, tag)
    return beats

# ----------------------------------------------------------------------------
# Case container
# ----------------------------------------------------------------------------


@dataclass
class Case:
    name:        str
    registers:   model.Registers
    packets:     list = field(default_factory=list)
    checks:      list = field(default_factory=list)
    writes:      list = field(default_factory=list)
    write_beat:  int = 0
    reset_beat:  int = 0
    timed:       bool = False
    resumed:     object = None
    write_limit: int = 0

    def add_frame(self, shapes, bands):
        for band in range(bands):
            self.packets.append(band_packet(shapes, band, band, band == 0, band == bands - 1))

    def stream(self):
        beats = []
        for packet in self.packets:
            beats += [(data, k == len(packet) - 1) for k, data in enumerate(packet)]
        return beats

    # Register writes sit in the stream before beat write_beat
    def items(self):
        beats = self.stream()
        return beats[:self.write_beat] + list(self.writes) + beats[self.write_beat:]


# The testbench source sends this packet after every reset of its own, before
# the case's stream, and the block drops it while it resynchronises.
LEAD_IN = (model.OP_BAND << 60 | 1 << 9 | 1 << 8, True)


def render_case(case):
    return model.render([LEAD_IN] + case.items(), case.registers)


PALETTE = [
    rgba(0, 0, 0, 0),
    rgba(230, 120, 20, 255),
    rgba(40, 200, 90, 190),
    rgba(60, 110, 240, 200),
    rgba(250, 250, 250, 140),
    rgba(220, 40, 60, 255),
    rgba(30, 220, 230, 160),
    rgba(200, 60, 210, 128),
    rgba(255, 210, 0, 255),
    rgba(90, 90, 100, 255),
    rgba(255, 255, 255, 255),
    rgba(120, 255, 120, 96),
    rgba(255, 128, 128, 230),
    rgba(10, 40, 160, 255),
    rgba(180, 180, 40, 60),
    rgba(255, 255, 255, 32),
]


def registers(tiles_x, background=rgba(16, 24, 40, 255), fill_rule=0):
    return model.Registers(tiles_x, background, list(PALETTE), fill_rule)

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------


def workload_shapes():
    # Keep each piece narrow (chevron lean 12 px, circle radius 8 px at most) so that every
    # pair resolves in one solver pass of six stages. A straight piece 16 px wide recirculates.
    hatch = PathShape(9)
    for k in range(-1, 41):
        hatch.contours.append(chevron(48 * k + 7.4, 18, 12, 0, 32, degree=2 + (k & 1)))

    discs = PathShape(8)
    rings = PathShape(6)
    bars = PathShape(4)
    for k in range(20):
        x = 96 * k
        rings.contours.append(circle(x + 66.2, 16.0, 8.0))
        rings.contours.append(circle(x + 66.2, 16.0, 4.6))
        disc_y, bar_y = (8.4, 23.6) if k % 2 == 0 else (23.6, 8.4)
        discs.contours.append(circle(x + 24.3, disc_y, 5.6))
        bars.contours.append(capsule(x + 18.2, x + 42.9, bar_y, 4.3))

    # Two paths wholly west of the frame, whose pieces cancel row by row. The
    # second one's first piece arrives while the first one's backdrop is
    # written out, and neither may cost a pass.
    offscreen = [PathShape(2, [circle(-40.3, 16.2, 9.1)]), PathShape(5, [circle(-70.7, 15.6, 12.4, degree=2)])]
    return offscreen + [hatch, discs, rings, bars]


def case_workload():
    case = Case("workload", registers(120, fill_rule=1 << 6))
    case.add_frame(workload_shapes(), 2)
    case.checks.append(check_workload)
    return case


def case_basic():
    needle = PathShape(1, [polygon([(0, 16), (47, 32), (0, 32)])])
    disc = PathShape(2, [circle(72.4, 12.3, 9.2, degree=2)])
    ring = PathShape(3, [circle(104.6, 7.8, 10.3, degree=3), circle(104.1, 8.2, 5.4, degree=3)])
    overlap = PathShape(12, [polygon([(62.5, 22.3), (118.2, 20.6), (121.7, 29.4), (66.1, 30.8)]),
                             polygon([(80.3, 17.1), (99.6, 16.6), (101.2, 31.3), (82.4, 31.9)])])
    case = Case("basic", registers(8, fill_rule=1 << 3))
    case.add_frame([needle, disc, ring, overlap], 2)
    case.checks.append(check_basic)
    return case


def case_two_paths():
    right = PathShape(6)
    left = PathShape(7)
    for k in range(-3, 6):
        right.contours.append(stripe(32 * k + 3.3, 10.5, 1.5, 0, 32))
        left.contours.append(stripe(32 * k + 60.7, 9.25, -1.5, 0, 32, degree=3))
    case = Case("two_paths", registers(8))
    case.add_frame([right, left], 2)
    case.checks.append(check_two_paths)
    return case


def case_wide():
    rectangle = PathShape(5, [polygon([(40, 2), (170, 2), (170, 10), (40, 10)])])
    inner = PathShape(8, [circle(104.3, 6.1, 4.6, degree=3)])
    bar = PathShape(4, [capsule(-30.0, 150.4, 16.3, 7.2)])
    east = PathShape(3, [circle(188.7, 23.9, 10.2, degree=2), polygon([(200.2, 20), (210.5, 21), (206, 28)])])
    case = Case("wide", registers(12))
    case.add_frame([rectangle, inner, bar, east], 2)
    case.checks.append(check_wide)
    return case


def case_recirc():
    needle = PathShape(10, [polygon([(2.2, 3.1), (126.4, 9.2), (126.4, 12.7)])])
    horizon = PathShape(11, [[[(-2048, 7.5), (0, 8.45), (2047, 9.45)], line((2047, 9.45), (2047, 9.9)),
                              line((2047, 9.9), (-2048, 8.7)), line((-2048, 8.7), (-2048, 7.5))]])
    sweep = PathShape(2, [[[(-60.0, 12.0), (40.0, 12.3), (150.0, 14.6), (190.0, 15.4)],
                           line((190.0, 15.4), (190.0, 16.0)), line((190.0, 16.0), (-60.0, 16.0)),
                           line((-60.0, 16.0), (-60.0, 12.0))]])

    # Each sliver's curved edge crosses a pixel whose second solver pass
    # turns on the rounding of the y midpoint in the last bisection stage.
    slivers = PathShape(5)
    for curve in ([(9.3, 2.3), (16.4, 2.8), (30.0, 3.6), (43.6, 4.0)],
                  [(31.0, 6.1), (57.5, 6.4), (89.6, 7.0), (110.4, 7.3)],
                  [(34.3, 11.9), (47.5, 12.7), (75.2, 13.2), (88.2, 13.8)]):
        slivers.contours.append([curve, line(curve[3], curve[0])])

    case = Case("recirc", registers(8))
    case.add_frame([needle, horizon, sweep, slivers], 1)
    case.checks.append(check_recirc)
    return case


def case_overflow_pieces():
    generator = random.Random(7)
    first = PathShape(12, [[[(20, 3), (28, 3), (28, 13), (20, 13)]] + arc(20, 8, 5, math.pi / 2, math.pi, 3)])
    last = PathShape(2, [circle(40, 8, 6)])

    def dots(count):
        shape = PathShape(13)
        for _ in range(count):
            shape.contours.append(semicircle_disc(generator.uniform(2, 62), generator.uniform(2, 14), 1.6))
        return shape

    case = Case("overflow_pieces", registers(4))
    case.packets.append(band_packet([first, dots(140), last], 0, 0, True, False))
    case.packets.append(band_packet([dots(128)], 0, 1, False, False))
    case.packets.append(band_packet([first, dots(126), PathShape(5, [semicircle_disc(44, 8, 5)])], 0, 2, False, False))
    case.packets.append(band_packet([first, last, PathShape(3, [capsule(4, 58, 8, 5)])], 0, 3, False, True))
    case.checks.append(check_overflow("pieces", dropped=284 + 2))
    return case


def case_overflow_entries():
    first = PathShape(1, [stripe(3 + 16 * k, 6, 0.5, 0, 16) for k in range(5)])
    last = PathShape(8, [circle(100, 8, 6)])

    def rules(count):
        shape = PathShape(6)
        for k in range(count):
            y = 1.0 + 0.45 * k
            shape.contours.append([line((-10, y), (200, y + 1.2)), line((200, y + 1.2), (200, y + 1.5)),
                                   line((200, y + 1.5), (-10, y + 0.3)), line((-10, y + 0.3), (-10, y))])
        return shape

    small = PathShape(2, [circle(72, 8, 3.5)])
    final = PathShape(5, [stripe(20, 24, 1.25, 0, 16)])

    case = Case("overflow_entries", registers(12))
    case.packets.append(band_packet([first, rules(30), last], 0, 0, True, False))
    case.packets.append(band_packet([rules(21), small, PathShape(3, [semicircle_disc(120, 8, 3)]),
                                     PathShape(4, [semicircle_disc(136, 8, 3)])], 0, 1, False, False))
    case.packets.append(band_packet([rules(21), small, final], 0, 2, False, False))
    case.packets.append(band_packet([first, last], 0, 3, False, True))
    case.checks.append(check_overflow("entries", dropped=124 + 3))
    return case


def case_overflow_paths():
    generator = random.Random(11)
    shapes = []
    for k in range(62):
        x = generator.uniform(3, 125)
        y = generator.uniform(3, 13)
        shapes.append(PathShape(1 + k % 15, [semicircle_disc(x, y, generator.uniform(1.5, 3.0))]))
    shapes.append(PathShape(14, [polygon([(-20, 11.5), (300, 11.5), (300, 14.5), (-20, 14.5)])]))
    shapes.append(PathShape(3, [[line((10, 5), (90, 5))]]))
    shapes.append(PathShape(5, [circle(64, 8, 7), circle(20, 8, 5)]))
    shapes.append(PathShape(6, [capsule(2, 120, 8, 6)]))

    case = Case("overflow_paths", registers(8))
    case.packets.append(band_packet(shapes, 0, 0, True, False))
    case.packets.append(band_packet([shapes[0], shapes[62], shapes[64]], 0, 1, False, True))
    case.checks.append(check_overflow("paths", dropped=14))
    return case


def nested_contour(west, east, top=-1.0, bottom=17.0, degree=3):
    # The west edge runs down and the east edge up, so the inside winds +1.
    # Edges from -1 to 17 are clipped to the band and leave no horizontal piece.
    def edge(x):
        if degree == 2:
            return [(x, top), (x + 0.5, (top + bottom) / 2), (x, bottom)]
        height = bottom - top
        return [(x, top), (x + 0.6, top + height / 3), (x - 0.6, top + 2 * height / 3), (x, bottom)]
    return [edge(west), line((west, bottom), (east, bottom)), edge(east)[::-1], line((east, top), (west, top))]


def reverse(contours):
    return [[list(reversed(segment)) for segment in reversed(contour)] for contour in contours]


def nested_shape(paint, direction, edges, inner=None, bottom=17.0):
    # From contour inner onwards each contour closes 0.2 pixels inside the
    # last, so the middle rows wind further than the outer ones.
    shape = PathShape(paint)
    for k, (west, east) in enumerate(edges):
        top, low = -1.0, bottom
        if inner is not None and k >= inner:
            top = 0.2 * (k - inner + 1)
            low = 16 - top
        shape.contours.append(nested_contour(west, east, top, low, degree=3 - k % 2))
    if direction < 0:
        shape.contours = reverse(shape.contours)
    return shape


# Each band counts exactly 256 pieces. A contour whose west edge lies wholly
# west of the frame adds to the starting backdrop, and one whose east edge
# lies wholly east leaves that edge uncounted, which lets a row wind to 256.
def case_nested():
    closed = [(-20 + 0.18 * k, 79 - 0.2 * k) for k in range(96)]
    closed += [(2 + 0.8 * k, 59.5 - 0.25 * k) for k in range(32)]

    partly_open = [(-40 + 0.12 * k, 130 - 0.12 * k) for k in range(192)]
    partly_open += [(2 + 0.8 * k, 80 - 0.8 * k) for k in range(32)]

    rising = [(-50 + 0.15 * k, 140 - 0.15 * k) for k in range(224)]
    rising += [(3 + 1.9 * k, 104 - 0.05 * k) for k in range(32)]

    falling = [(-45 + 0.15 * k, 135 - 0.15 * k) for k in range(224)]
    falling += [(4 + 1.8 * k, 100 - 0.05 * k) for k in range(32)]

    west = [(-60 + 0.2 * k, 150 - 0.2 * k) for k in range(256)]

    case = Case("nested", registers(6, fill_rule=1 << 4))
    bands = [nested_shape(13, 1, closed, inner=96),
             nested_shape(4, -1, partly_open, inner=192),
             nested_shape(4, 1, rising),
             nested_shape(13, -1, falling),
             nested_shape(8, 1, west, bottom=7.9)]
    for index, shape in enumerate(bands):
        case.packets.append(band_packet([shape], 0, index, index == 0, index == len(bands) - 1))
    case.checks.append(check_nested)
    return case


def case_format_error():
    disc = PathShape(2, [circle(24.5, 8.2, 6.3)])
    bar = PathShape(5, [capsule(6, 58, 9, 4.5)])

    unknown_opcode = band_packet([disc, bar], 0, 0, True, False)
    unknown_opcode.insert(7, 0x7 << 60 | 0x123)

    truncated = band_packet([disc], 0, 1, False, False)
    truncated = truncated[:-1]

    case = Case("format_error", registers(4))
    case.packets += [unknown_opcode, truncated, band_packet([disc, bar], 0, 2, False, True)]
    case.checks.append(check_format_error)
    return case


def case_frames():
    frame_one = [PathShape(1, [circle(20.3, 15.6, 11.4)]), PathShape(6, [stripe(30, 8, 0.75, 0, 32)])]
    frame_two = [PathShape(8, [capsule(3.5, 60.2, 8.3, 5.1)]), PathShape(3, [circle(33, 8, 4, degree=2)])]
    case = Case("frames", registers(4, background=rgba(0, 0, 64, 255)))
    case.add_frame(frame_one, 2)
    case.add_frame(frame_two, 1)
    case.checks.append(check_frames)
    return case


# ----------------------------------------------------------------------------
# Pieces given in Q12.4
# ----------------------------------------------------------------------------


def raw_packet(index, first, last, paths):
    beats = [band_beat(index, first, last)]
    for number, (paint, pieces) in enumerate(paths):
        for points in pieces:
            beats += piece_beats(points, paint, 0x200 + number)
    return beats


def vertical_piece(x, y_from, y_to):
    return [(x, y_from), (x, (2 * y_from + y_to) // 3), (x, (y_from + 2 * y_to) // 3), (x, y_to)]


# One LSB either side of the centre of pixel (column, row), in x and y alike
def degenerate_piece(column, row, direction):
    xc = 16 * column + 8
    yc = 16 * row + 8
    points = [(xc - 1, yc - 1), (xc - 1, yc - 1), (xc, yc), (xc + 1, yc + 1)]
    return points if direction > 0 else points[::-1]


def case_recirc_bound():
    # Each degenerate piece is closed 2.3 pixels east by a short edge of the
    # other direction on its own row, so every path ends in its own tile.
    paths = []
    for tile in range(4):
        pieces = []
        for k in range(12):
            row = (tile + 5 * k) % 16
            column = 16 * tile + (3 * k + tile) % 12
            direction = 1 if k % 2 == 0 else -1
            yc = 16 * row + 8
            closing = vertical_piece(16 * column + 45, yc + direction, yc - direction)
            pieces += [degenerate_piece(column, row, direction), closing]
        paths.append((9 + tile, pieces))

    # Edges through pixel centres end by rule 3 on all 16 rows of a pass, so a
    # lane that recirculated them would lose many issue slots in every pass.
    centred = []
    for k in range(6):
        column = 16 * (1 + k % 3) + 2 + k
        centred += [vertical_piece(16 * column + 8, 0, 256), vertical_piece(16 * column + 56, 256, 0)]
    paths.append((5, centred))
    case = Case("recirc_bound", registers(4, fill_rule=1 << 10 | 1 << 12), timed=True)
    case.packets.append(raw_packet(0, True, True, paths))
    case.checks.append(check_recirc_bound)
    return case


# A band's diagonal, from corner to corner of a one-tile frame. After the
# first solver pass the sub-curve spans exactly 1023 on some rows, one short
# of the recirculation bound, so rule 3 must end those pairs there.
NEAR_BOUND_EDGES = [
    [(0, 0), (128, 128), (256, 256)],
    [(0, 0), (85, 85), (170, 171), (256, 256)],
    [(256, 0), (170, 85), (85, 171), (0, 256)],
    [(0, 256), (128, 128), (256, 0)],
]


def case_near_bound():
    # Each diagonal is closed by an edge of the other direction just inside
    # the tile's east side
    case = Case("near_bound", registers(1))
    paints = [1, 5, 8, 13]
    for band, edge in enumerate(NEAR_BOUND_EDGES):
        closing = vertical_piece(255, edge[-1][1], edge[0][1])
        last = band == len(NEAR_BOUND_EDGES) - 1
        case.packets.append(raw_packet(band, band == 0, last, [(paints[band], [edge, closing])]))
    case.checks.append(check_near_bound)
    return case


def resync_frames():
    disc = PathShape(2, [circle(14.3, 8.2, 5.5)])
    bar = PathShape(5, [capsule(4.5, 40.2, 7.9, 4.2)])
    ring = PathShape(3, [circle(30.6, 8.4, 6.1), circle(30.6, 8.4, 3.2)])
    flood = PathShape(13, [semicircle_disc(20 + (k % 7) * 3.5, 4 + (k % 5) * 2, 1.4) for k in range(130)])

    unknown_opcode = band_packet([ring], 0, 2, False, True)
    unknown_opcode.insert(4, 0x7 << 60 | 0x5A)
    return [band_packet([disc, bar], 0, 0, True, False),
            band_packet([flood, ring], 0, 1, False, False),
            unknown_opcode,
            band_packet([ring, disc], 0, 0, True, False),
            band_packet([bar], 0, 1, False, True),
            band_packet([disc, ring], 0, 0, True, True)]


def packet_starts(packets):
    starts = [0]
    for packet in packets:
        starts.append(starts[-1] + len(packet))
    return starts


def case_resync(name, reset_beat):
    case = Case(name, registers(3))
    case.packets = resync_frames()
    case.reset_beat = reset_beat(packet_starts(case.packets), case.packets)
    case.checks.append(check_resync)
    return case


# rst_pix_n in mid-band: the rest of the band and two whole packets, one with
# an overflow and one with a format error, are dropped
def case_resync_pixel_reset():
    return case_resync("resync_pixel_reset", lambda starts, packets: starts[0] + len(packets[0]) // 2)


# SOFT_RESET just before a first band: that whole packet is dropped as well
def case_resync_soft_reset():
    return case_resync("resync_soft_reset", lambda starts, packets: starts[3])


# presetn with only the TLAST beat of a band left to send
def case_resync_presetn():
    return case_resync("resync_presetn", lambda starts, packets: starts[2] - 1)


# Five frames of different content, none with a status bit, so that the
# output from any first band on equals the tail of the uncut render
def stream_frames():
    disc = PathShape(2, [circle(14.3, 8.2, 5.5)])
    bar = PathShape(5, [capsule(4.5, 40.2, 7.9, 4.2)])
    ring = PathShape(3, [circle(30.6, 8.4, 6.1), circle(30.6, 8.4, 3.2)])
    slab = PathShape(8, [stripe(6.5, 20.3, 0.5, 0, 32)])
    dots = PathShape(12, [semicircle_disc(6 + 7.5 * k, 4 + (k % 3) * 4, 2.2) for k in range(6)])
    frames = [([disc, bar], 2), ([ring], 1), ([slab, disc], 2), ([bar], 1), ([dots], 1)]
    packets = []
    for shapes, bands in frames:
        for band in range(bands):
            packets.append(band_packet(shapes, band, band, band == 0, band == bands - 1))
    return packets


# The testbench draws the reset in the first half of the stream and finds
# the resume beat itself. A few beats can pass before the reset acts, so
# every cut up to 60% of the stream must still leave a frame to resume at.
STREAM_CUT = (0.25, 0.6)


def case_resync_stream():
    case = Case("resync_stream", registers(3, background=rgba(8, 40, 24, 255), fill_rule=1 << 12))
    case.packets = stream_frames()
    case.checks.append(check_resync_stream)
    return case


def paint_shapes():
    return [PathShape(3, [capsule(2.4, 60.3, 9.1, 6.2)]),
            PathShape(5, [circle(12.2, 16.4, 9.3)]),
            PathShape(7, [stripe(20.5, 9.5, 0.6, 0, 32)]),
            PathShape(9, [circle(44.6, 14.8, 10.1, degree=2), circle(44.6, 14.8, 4.9)]),
            PathShape(12, [chevron(30.1, 12, 5, 3, 29)])]


def case_paint_table():
    before = registers(4, background=rgba(20, 30, 50, 255), fill_rule=1 << 9)
    after = registers(4, background=rgba(200, 180, 40, 255), fill_rule=1 << 3 | 1 << 12)
    after.paint = [PALETTE[(i + 5) % 16] ^ 0x00402010 for i in range(16)]

    # The writes must be done before the frame's last band starts to leave
    case = Case("paint_table", before, write_limit=4 * model.LANE_PIXELS)
    case.add_frame(paint_shapes(), 2)
    case.write_beat = len(case.stream())
    case.add_frame(paint_shapes(), 2)
    case.writes = [model.Write(model.ADDR_PAINT + 4 * i, after.paint[i]) for i in range(16)]
    case.writes += [model.Write(model.ADDR_FILL_RULE, after.fill_rule),
                    model.Write(model.ADDR_BACKGROUND, after.background)]
    case.checks.append(check_paint_table(after))
    return case


# A one-band frame queued behind a long last band. The writes come after its
# TLAST, while it still waits, and must reach only the frame after it.
def case_paint_window():
    before = registers(4, background=rgba(36, 12, 60, 255), fill_rule=1 << 7)
    after = registers(4, background=rgba(220, 200, 90, 255), fill_rule=1 << 5 | 1 << 9)
    after.paint = [PALETTE[(i + 9) % 16] ^ 0x00204080 for i in range(16)]

    # The writes must be done before the last two tiles of the long band start
    # to leave. Each holds more passes than a lane's record slots, so the
    # dispatcher has not yet taken the one-band frame.
    shapes = paint_shapes()
    crowd = PathShape(7, [semicircle_disc(2.5 + 3.1 * k, 19.5 + (k % 3) * 4.2, 1.5) for k in range(20)])
    case = Case("paint_window", before, write_limit=(8 - 2) * model.LANE_PIXELS)
    case.packets.append(band_packet(shapes[:1], 0, 0, True, False))
    case.packets.append(band_packet([crowd], 1, 1, False, True))
    case.packets.append(band_packet([shapes[1], shapes[4]], 0, 0, True, True))
    case.write_beat = len(case.stream())
    case.packets.append(band_packet(shapes[2:3], 0, 0, True, True))
    case.writes = [model.Write(model.ADDR_PAINT + 4 * i, after.paint[i]) for i in range(16)]
    case.writes += [model.Write(model.ADDR_FILL_RULE, after.fill_rule),
                    model.Write(model.ADDR_BACKGROUND, after.background)]
    case.checks.append(check_paint_window(after))
    return case


def case_row_centres():
    # Each notch has its apex on a row centre (r + 0.5 pixels), one with its
    # west half wholly west of the frame. The quarter arcs of each circle end
    # on row centres, at their y extremes among others.
    notch = PathShape(10, [polygon([(-20, 2), (37.3, 4.5), (80.6, 2), (80.6, 12.5), (-20, 12.5)])])
    west_notch = PathShape(9, [polygon([(-30, 6.5), (-2, 9.5), (40.7, 6.5), (40.7, 14.5), (-30, 14.5)])])
    edge = PathShape(2, [circle(-1.5, 7.5, 4.0), circle(47.7, 7.5, 4.0), circle(88.2, 11.5, 3.0)])
    ring = PathShape(6, [circle(70.3, 8.5, 6.0), circle(70.3, 8.5, 3.0)])
    case = Case("row_centres", registers(6, fill_rule=1 << 9 | 1 << 6))
    case.add_frame([notch, west_notch, edge, ring], 1)
    case.checks.append(check_row_centres)
    return case


ROW_5  = (80, 96)
ROW_9  = (144, 160)
ROW_12 = (192, 208)


def case_windings_wide():
    # Row 5 of an even-odd path is crossed 128 times west of tile 40, by 64
    # pieces wholly west of the frame and 64 stored in tiles 0 to 39.
    pieces = [vertical_piece(-24 - 3 * k, *ROW_5) for k in range(64)]
    pieces += [vertical_piece(256 * (k * 40 // 64) + 40 + 16 * (k % 4), *ROW_5) for k in range(64)]
    case = Case("windings_wide", registers(42, fill_rule=1 << 10))
    case.packets.append(raw_packet(0, True, True, [(10, pieces)]))
    case.checks.append(check_windings_wide)
    return case


def case_windings():
    # Band 0: 128 crossings of +1 on row 9 (100 wholly west, 28 ending in
    # tiles 0 and 1), then 128 of -1 ending in tiles 2 to 5, 256 pieces in all
    rising = [vertical_piece(-30 - 2 * k, *ROW_9) for k in range(100)]
    rising += [vertical_piece(256 * (k // 14) + 24 + 8 * (k % 14), *ROW_9) for k in range(28)]
    falling = [vertical_piece(512 + 256 * (k // 32) + 16 + 7 * (k % 32), *reversed(ROW_9)) for k in range(128)]

    # Band 1: 128 crossings inside tile 2 west of pixel 33, and 20 edges through
    # the centre of pixel 85 on row 12, both even-odd
    inside = [vertical_piece(514 + k % 12, *ROW_9) for k in range(128)]
    centred = [vertical_piece(16 * 85 + 8, *ROW_12) for _ in range(20)]

    # Band 2: 256 counted pieces, of which 246 lie wholly west, then pieces that
    # do not count (wholly east, or crossing no row centre), then one more west
    # piece that overflows
    square = [vertical_piece(300, 0, 256), vertical_piece(200, 256, 0)]
    western = [vertical_piece(-40 - k, *((0, 256) if k % 2 == 0 else (256, 0))) for k in range(246)]
    western += [vertical_piece(600 + 30 * k, *ROW_12) for k in range(4)]
    western += [vertical_piece(700 + 30 * k, *reversed(ROW_12)) for k in range(4)]
    uncounted = [vertical_piece(8 * 256 + 40 + k, 0, 256) for k in range(30)]
    uncounted += [vertical_piece(100 + 20 * k, 0, 5) for k in range(20)]
    late = [vertical_piece(-60, 256, 0)]
    tail = [vertical_piece(1000, 0, 256), vertical_piece(900, 256, 0)]

    case = Case("windings", registers(8, fill_rule=1 << 10))
    case.packets.append(raw_packet(0, True, False, [(1, rising + falling)]))
    case.packets.append(raw_packet(1, False, False, [(10, inside), (10, centred)]))
    case.packets.append(raw_packet(2, False, True, [(5, square), (2, western), (3, uncounted), (4, late),
                                                    (6, tail)]))
    case.checks.append(check_windings)
    return case


CASES = [case_workload, case_basic, case_two_paths, case_wide, case_recirc, case_overflow_pieces,
         case_overflow_entries, case_overflow_paths, case_nested, case_format_error, case_frames,
         case_recirc_bound, case_resync_pixel_reset, case_resync_soft_reset, case_resync_presetn,
         case_paint_table, case_row_centres, case_windings_wide, case_windings, case_resync_stream,
         case_paint_window, case_near_bound]

# ----------------------------------------------------------------------------
# Case checks
# ----------------------------------------------------------------------------


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


def recirculating_pairs(summary):
    return sum(pairs for count, pairs in summary.recirculations.items() if count)


def check_limits(summary):
    band = summary.band
    require(len(band.pieces) <= model.MAX_PIECES, "piece limit exceeded")
    require(len(band.paths) <= model.MAX_PATHS, "path limit exceeded")
    require(band.entries() <= model.MAX_ENTRIES, "entry limit exceeded")


def check_workload(case, result):
    require(len(result.bands) == 2, "workload needs two bands")
    for summary in result.bands:
        check_limits(summary)
        offscreen = summary.band.paths[:2]
        require(all(path.pieces > 0 and path.windings == [0] * model.ROWS for path in offscreen)
                and all(piece.path >= 2 for piece in summary.band.pieces),
                "off-screen paths store a piece or leave a backdrop")
        require(summary.own_passes == 0, "a tile is covered by a path without a piece")
        require(summary.tile_passes == 0, "a tile holds no piece")
        require(recirculating_pairs(summary) == 0, "a workload pair recirculates")
        require(2.9 <= summary.seg_passes / case.registers.tiles_x <= 3.1, "pairs a tile not close to three")


def check_basic(case, result):
    first = result.bands[0]
    require(all(record.kind == model.TILE for record in first.records[1:4]), "band 0 must open with empty tiles")
    spans = [piece.last - piece.first + 1 for summary in result.bands for piece in summary.band.pieces]
    require(3 in spans, "no piece spans three tiles")
    require(result.bands[-1].flush_passes == 1, "frame end missing")


def check_two_paths(case, result):
    for summary in result.bands:
        for tile in range(case.registers.tiles_x):
            ends = [record for record in summary.records
                    if record.kind == model.PE_WIND and record.column == tile and not record.own]
            require(len(ends) == 2, f"tile {tile} does not end two paths")


def check_wide(case, result):
    interior = [record for record in result.bands[0].records
                if record.kind == model.PE_WIND and record.own and record.first and record.path == 0]
    require(interior, "no interior tile opens with the first path")
    require(any(summary.band.paths[0].windings != [0] * model.ROWS for summary in result.bands[1:]),
            "no starting backdrop from the west")


def check_recirc(case, result):
    counts = result.bands[0].recirculations
    require(counts.get(1, 0) > 0, "no pair recirculates")
    require(max(counts) == reachable_recirculations(), "deepest recirculation not reached")


def reachable_recirculations():
    # The sub-curve's x extent after n stages is at most 3 * 2**-n of the widest control step
    # (65535 Q12.4 units, shifted by 8), so deeper recirculation cannot occur for any input.
    widest = 3 * 65535 << 8
    passes = 0
    while passes < model.MAX_RECIRC and widest >> (model.SUBDIV_STAGES * (passes + 1)) >= model.RESOLVED_SPAN:
        passes += 1
    return passes


def check_overflow(limit, dropped):
    def check(case, result):
        bands = [summary.band for summary in result.bands]
        require([band.overflow for band in bands] == [True, False, True, False][:len(bands)],
                "overflow in the wrong bands")
        require(result.status == model.STATUS_OVERFLOW, "status must show overflow alone")
        if dropped is not None:
            require(result.dropped == dropped, f"dropped {result.dropped}, expected {dropped}")
        if limit == "pieces":
            require(len(bands[0].pieces) == 3 and len(bands[0].paths) == 1, "piece overflow cut back wrongly")
            require(len(bands[1].pieces) == model.MAX_PIECES, "no band at the piece limit")
            require(len(bands[2].pieces) == model.MAX_PIECES - 1, "last piece does not overflow")
            require(bands[2].removed == 1, "last piece does not overflow")
        if limit == "entries":
            require(len(bands[0].paths) == 1, "entry overflow cut back wrongly")
            require(bands[1].entries() == model.MAX_ENTRIES, "no band at the entry limit")
            require(bands[2].removed == 1, "last piece does not overflow")
        if limit != "paths":
            require(bands[0].removed % 2 == 1, "overflow does not split a contour")
        if limit == "paths":
            require(len(bands[0].paths) == model.MAX_PATHS, "path overflow cut back wrongly")
    return check


# Fill rule, extreme winding at a pixel centre, whether pieces are stored,
# and the narrower winding range under which the band's pixels must change
NESTED_BANDS = [
    ("nonzero",   128, True,  "saturated at 8 bits"),
    ("even-odd", -224, True,  "saturated at 8 bits"),
    ("even-odd",  256, True,  "saturated at 9 bits"),
    ("nonzero",  -256, True,  "without bits 9:8"),
    ("nonzero",   256, False, "without bits 9:8"),
]

# A 9-bit wrap is not listed. It keeps the parity and the zero of every
# winding within 256, so no pixel can show it.
NARROWER = {
    "saturated at 8 bits": lambda value: max(-128, min(127, value)),
    "saturated at 9 bits": lambda value: max(-256, min(255, value)),
    "without bits 9:8":    lambda value: model.to_signed(value, 8),
}


def counted_pieces(packet, tiles_x):
    headers = [model.piece_header(points) for points in packet_pieces(packet)]
    return sum(1 for header in headers if header and header.first_tile <= tiles_x - 1)


# The winding at every pixel centre, from each PATH_END's backdrop and the
# crossings of the SEG records just before it
def pixel_windings(records):
    windings = []
    listed = []
    for record in records:
        if record.kind == model.SEG:
            listed.append(record.payload)
        elif record.kind == model.PE_PAINT:
            backdrop = record.payload[2]
            for row in range(model.ROWS):
                for column in range(16 * record.column, 16 * record.column + 16):
                    windings.append(backdrop[row] + sum(model.crossing(points, row, column).inc
                                                        for points in listed))
            listed = []
    return windings


# The model's sat10 is swapped for the narrower limit while the case renders
# again. Every winding of the model, starting or written back, passes it.
def render_narrower(case, limit):
    exact = model.sat10
    model.sat10 = limit
    try:
        return render_case(case)
    finally:
        model.sat10 = exact


def check_nested(case, result):
    tiles = case.registers.tiles_x * model.LANE_PIXELS
    require(len(result.bands) == len(NESTED_BANDS), "nested needs five bands")
    require(result.status == 0 and result.dropped == 0, "nested sets a status bit or drops pieces")
    narrower = {name: render_narrower(case, limit).beats for name, limit in NARROWER.items()}

    for index, (summary, packet) in enumerate(zip(result.bands, case.packets)):
        rule, extreme, stored, narrowing = NESTED_BANDS[index]
        band = summary.band
        check_limits(summary)
        require(not band.overflow and not band.format_error, f"band {index} overflows or has a format error")
        require(counted_pieces(packet, case.registers.tiles_x) == model.MAX_PIECES,
                f"band {index} does not count exactly {model.MAX_PIECES} pieces")
        require(len(band.paths) == 1 and any(band.paths[0].windings), f"band {index} has no starting backdrop")
        require(bool(band.pieces) == stored, f"band {index} stores {len(band.pieces)} pieces")

        even_odd = bool(case.registers.fill_rule >> band.paths[0].paint & 1)
        require(even_odd == (rule == "even-odd"), f"band {index} is not {rule}")

        windings = pixel_windings(summary.records)
        reached = max(windings) if extreme > 0 else min(windings)
        require(reached == extreme, f"band {index} reaches a winding of {reached}, not {extreme}")
        own = [record.payload[2] for record in summary.records if record.kind == model.PE_PAINT and record.own]
        require(any(extreme in rows for rows in own), f"no own pass of band {index} carries {extreme}")

        pixels = slice(index * tiles, (index + 1) * tiles)
        require(narrower[narrowing][pixels] != result.beats[pixels],
                f"band {index} looks the same with windings {narrowing}")


def check_format_error(case, result):
    require(result.status == model.STATUS_FORMAT_ERROR, "format error not flagged")
    require([summary.band.format_error for summary in result.bands] == [True, True, False],
            "format errors not detected")


def check_frames(case, result):
    users = [index for index, beat in enumerate(result.beats) if beat.user]
    tiles = case.registers.tiles_x * model.LANE_PIXELS
    require(users == [0, 2 * tiles], "frame starts misplaced")

def check_recirc_bound(case, result):
    summary = result.bands[0]
    require(set(summary.recirculations) == {0}, "a pair recirculates")
    lanes = set()
    for piece in summary.band.pieces:
        xs = [point[0] for point in piece.points]
        if max(xs) - min(xs) != 2:
            continue
        column = (min(xs) + 1 - 8) // 16
        row = (min(point[1] for point in piece.points) + 1 - 8) // 16
        direction = piece.header.direction
        require(model.crossing(piece.points, row, column) == model.Crossing(direction, -8 * direction, 0, 3),
                f"degenerate pair at column {column}, row {row} does not end at the pixel centre")
        lanes.add((piece.first, column % 4))
    require(len(lanes) == 16, "degenerate pieces miss a lane in some tile")
    require(sum(1 for piece in summary.band.pieces if piece.points[0][0] != piece.points[3][0]) == 48,
            "not 48 degenerate pieces")


# Pairs that rule 3 ends before the recirculation limit with an x span of
# exactly 1023, each with its tile, row, column and whether its least x comes
# ahead of its greatest in the lane's point order. The lane holds a
# sub-curve in reverse order after a stage that keeps the right half.
def near_bound_pairs(summary):
    pairs = []
    for record in summary.records:
        if record.kind != model.SEG:
            continue
        for p in range(model.LANE_PIXELS):
            for lane in range(model.LANES):
                row = p >> 2
                column = 16 * record.column + 4 * (p & 3) + lane
                result = model.crossing(record.payload, row, column)
                if result.case != 3 or result.recirculations == model.MAX_RECIRC:
                    continue
                _, _, s, xs, _ = model.trace_pair(record.payload, row, column)[-1]
                if max(xs) - min(xs) != model.RESOLVED_SPAN - 1:
                    continue
                order = xs[::-1] if s <= 0 else xs
                least_first = order.index(min(xs)) < 3 - order[::-1].index(max(xs))
                pairs.append((record.column, row, column % 16, least_first))
    return pairs


# The model's bound is lowered by one while the case renders again, so that
# a pair at a span of 1023 takes another solver pass
def render_span(case, span):
    exact = model.RESOLVED_SPAN
    model.RESOLVED_SPAN = span
    try:
        return render_case(case)
    finally:
        model.RESOLVED_SPAN = exact


def check_near_bound(case, result):
    tiles = case.registers.tiles_x
    longer = render_span(case, model.RESOLVED_SPAN - 1).beats
    for band, summary in enumerate(result.bands):
        pairs = near_bound_pairs(summary)
        wanted = [pair[:3] for pair in pairs if pair[3]]
        others = [pair[:3] for pair in pairs if not pair[3]]
        require(wanted, f"band {band} has no pair at a span of 1023 with its least x first")
        require(not set(wanted) & set(others), f"band {band} has two pairs at a span of 1023 in one pixel")
        for tile, row, column in wanted:
            before = pixel_of(result.beats, tiles, band, tile, row, column)
            require(pixel_of(longer, tiles, band, tile, row, column) != before,
                    f"band {band} pixel ({column}, {row}) is the same after another solver pass")


def resume_beat(stream, reset_beat):
    position = reset_beat
    while not stream[position][1]:
        position += 1
    position += 1
    while position < len(stream):
        data = stream[position][0]
        if data >> 60 == model.OP_BAND and data >> 8 & 1:
            return position
        while not stream[position][1]:
            position += 1
        position += 1
    return position


def check_resync(case, result):
    stream = case.stream()
    starts = packet_starts(case.packets)
    resume = resume_beat(stream, case.reset_beat)
    require(resume in starts and resume < len(stream), "no first band after the reset")

    taken = model.render([LEAD_IN] + stream[resume:], case.registers)
    require(case.resumed.beats == taken.beats and case.resumed.status == taken.status
            and case.resumed.dropped == taken.dropped, "model resumes at another beat")
    require(case.resumed.status == 0 and case.resumed.dropped == 0, "dropped beats leave a status")
    require(taken.beats and taken.beats[0].user, "output after the reset does not open a frame")

    if case.name == "resync_pixel_reset":
        require(case.reset_beat not in starts and starts.index(resume) == 3, "reset not in mid-band")
        full = model.render([LEAD_IN] + case.stream(), case.registers)
        require(full.status == model.STATUS_OVERFLOW | model.STATUS_FORMAT_ERROR, "dropped packets hold no error")
    if case.name == "resync_soft_reset":
        require(case.reset_beat in starts and stream[case.reset_beat][0] >> 8 & 1, "reset not before a first band")
        require(starts.index(resume) == 5, "first band at the reset is not dropped")
    if case.name == "resync_presetn":
        require(stream[case.reset_beat][1] and starts.index(resume) == 3, "reset not before a TLAST beat")


def check_paint_table(after):
    def check(case, result):
        frame = [index for index, beat in enumerate(result.beats) if beat.user]
        require(len(frame) == 2, "paint case needs two frames")
        stale = model.render([LEAD_IN] + case.stream(), case.registers)
        require(result.beats[:frame[1]] == stale.beats[:frame[1]], "writes change the frame before them")
        fresh = model.render([LEAD_IN] + case.stream()[case.write_beat:], after)
        require(result.beats[frame[1]:] == fresh.beats, "next frame does not take the new table")
        changed = sum(1 for old, new in zip(stale.beats[frame[1]:], fresh.beats) if old.data != new.data)
        require(changed == len(fresh.beats), f"the new table shows in {changed} of {len(fresh.beats)} beats")
        last_band = result.bands[1]
        for tile in range(case.registers.tiles_x):
            require(any(record.kind == model.PE_PAINT and record.column == tile for record in last_band.records),
                    f"tile {tile} of the frame's last band forms no PE_PAINT")
    return check


def check_paint_window(after):
    def check(case, result):
        users = [index for index, beat in enumerate(result.beats) if beat.user]
        require(len(users) == 3, "paint window case needs three frames")
        long_band, queued = result.bands[1], result.bands[2]
        require(queued.band.first and queued.band.last, "the frame before the writes has more than one band")
        require(long_band.passes >= 5 * queued.passes // 2,
                f"the band ahead of the one-band frame takes {long_band.passes} passes, that frame {queued.passes}")
        tiles = case.registers.tiles_x
        for tile in (tiles - 2, tiles - 1):
            passes = sum(1 for record in long_band.records if record.column == tile and
                         (record.kind in (model.SEG, model.TILE) or record.kind == model.PE_PAINT and record.own))
            require(passes >= 4, f"tile {tile} of the long band holds {passes} passes")
        require(case.write_limit == users[1] - 2 * model.LANE_PIXELS, "write limit is not two tiles ahead of the frame")

        stale = model.render([LEAD_IN] + case.stream(), case.registers)
        require(result.beats[:users[2]] == stale.beats[:users[2]], "writes change a frame before them")
        fresh = model.render([LEAD_IN] + case.stream()[case.write_beat:], after)
        require(result.beats[users[2]:] == fresh.beats, "the frame after the writes does not take the new table")
        require(all(old.data != new.data for old, new in zip(stale.beats[users[2]:], fresh.beats)),
                "the new table does not show in every beat of its frame")

        # The one-band frame drawn with the new table must look different
        start = sum(len(packet) for packet in case.packets[:2])
        recoloured = model.render([LEAD_IN] + case.stream()[start:case.write_beat], after)
        changed = sum(1 for old, new in zip(result.beats[users[1]:users[2]], recoloured.beats) if old.data != new.data)
        require(changed == users[2] - users[1], f"the new table changes {changed} beats of the one-band frame")
    return check


def check_resync_stream(case, result):
    stream = case.stream()
    starts = packet_starts(case.packets)
    frames = [start for start in starts[:-1] if stream[start][0] >> 60 == model.OP_BAND and stream[start][0] >> 8 & 1]
    users = [index for index, beat in enumerate(result.beats) if beat.user]
    require(len(frames) >= 5 and len(users) == len(frames), "frame starts and first beats do not pair up")
    require(result.status == 0 and result.dropped == 0, "the stream sets a status bit or drops pieces")
    for start, user in zip(frames[1:], users[1:]):
        taken = model.render([LEAD_IN] + stream[start:], case.registers)
        require(taken.beats == result.beats[user:] and taken.status == 0 and taken.dropped == 0,
                f"the output from stream beat {start} is not the tail of the uncut render")
    tiles = case.registers.tiles_x * model.LANE_PIXELS
    firsts = [tuple(beat.data for beat in result.beats[user:user + tiles]) for user in users]
    require(len(set(firsts)) == len(firsts), "two frames open with the same tiles")
    low, high = (int(len(stream) * bound) for bound in STREAM_CUT)
    last = max(resume_beat(stream, beat) for beat in range(low, high))
    require(last in frames, f"a cut in beats {low} to {high} resumes at beat {last}, after the last frame")


def check_row_centres(case, result):
    band = result.bands[0].band
    ends = 0
    apexes = 0
    previous = None
    for points in [piece for packet in case.packets for piece in packet_pieces(packet)]:
        header = model.piece_header(points)
        lane_rows = {row for row in range(model.ROWS) if model.crossing(points, row, 0).case}
        binner_rows = set(range(header.first_row, header.last_row + 1)) if header else set()
        require(lane_rows == binner_rows, f"binner rows {sorted(binner_rows)}, lane rows {sorted(lane_rows)}")
        on_centre = [point[1] % 16 == 8 for point in (points[0], points[-1])]
        ends += sum(on_centre)
        if previous and previous[-1] == points[0] and on_centre[0]:
            turned = (previous[-1][1] - previous[0][1]) * (points[-1][1] - points[0][1]) < 0
            apexes += int(turned)
        previous = points
    require(ends >= 20 and apexes >= 4, f"{ends} piece ends and {apexes} apexes on row centres")
    require(len({tile for piece in band.pieces for tile in range(piece.first, piece.last + 1)}) == 6,
            "row-centre pieces miss a tile")
    require(sum(1 for path in band.paths if any(path.windings)) >= 2, "fewer than two starting backdrops")


def packet_pieces(packet):
    pieces = []
    for position in range(1, len(packet) - 2, 3):
        if packet[position] >> 60 != model.OP_PIECE:
            continue
        points = model.decode_points(packet[position + 1], packet[position + 2])
        cubic = packet[position] >> 59 & 1
        pieces.append(tuple(points) if cubic else model.quadratic_to_cubic(*points[:3]))
    return pieces


def pixel_of(beats, tiles_x, band, tile, row, column):
    beat = beats[(band * tiles_x + tile) * model.LANE_PIXELS + 4 * row + column // 4]
    return (beat.data >> (32 * (column % 4))) & 0xFFFFFFFF


# The 10-bit winding of each row as the records carry it: bits 7:0 in PE_WIND
# and bits 9:8 in PE_PAINT
def path_end_windings(records, column, path):
    ends = [record.pack() for record in records
            if record.kind in (model.PE_WIND, model.PE_PAINT) and record.column == column and record.path == path]
    require(len(ends) == 2, f"no PATH_END of path {path} in tile {column}")
    wind, paint = ends
    return [model.to_signed((paint >> (64 + 2 * row) & 3) << 8 | (wind >> (8 * row) & 0xFF), 10)
            for row in range(model.ROWS)]


def check_windings_wide(case, result):
    registers = case.registers
    for tile in range(40, registers.tiles_x):
        require(path_end_windings(result.bands[0].records, tile, 0)[5] == 128,
                f"row 5 winding at tile {tile} is not 128")
        for column in range(16):
            require(pixel_of(result.beats, registers.tiles_x, 0, tile, 5, column) == registers.background,
                    f"row 5 drawn at tile {tile} with an even winding of 128")
    require(any(pixel_of(result.beats, registers.tiles_x, 0, 39, 5, column) != registers.background
                for column in range(16)), "row 5 is empty west of tile 40 as well")


def check_windings(case, result):
    registers = case.registers
    tiles = registers.tiles_x
    first, second, third = result.bands

    windings = [path_end_windings(first.records, tile, 0)[9] for tile in range(6)]
    require(windings == [100, 114, 128, 96, 64, 32], f"running windings of row 9 are {windings}")
    require(not first.band.overflow and len(first.band.pieces) == 156, "256 counted pieces overflow")
    for tile in range(6, tiles):
        require(all(pixel_of(result.beats, tiles, 0, tile, 9, column) == registers.background
                    for column in range(16)), f"row 9 drawn at tile {tile} with a winding of 0")

    require(all(pixel_of(result.beats, tiles, 1, 2, 9, column) == registers.background
                for column in range(1, 16)), "row 9 drawn east of 128 crossings in one tile")
    require(path_end_windings(second.records, 3, 0)[9] == 128, "write-back after 128 crossings is not 128")
    require(pixel_of(result.beats, tiles, 1, 5, 12, 5) == registers.background,
            "20 crossings at a pixel centre do not cancel under even-odd")

    require(third.band.overflow and len(third.band.paths) == 3, "the 257th counted piece does not overflow")
    require(third.band.dropped == 3 and result.dropped == 3, f"dropped {third.band.dropped}, expected 3")
    require(result.status == model.STATUS_OVERFLOW, "status must show overflow alone")

# ----------------------------------------------------------------------------
# Output files
# ----------------------------------------------------------------------------


# Passes from the second tile on, each 64 cycles, bound the time from the
# first pixel beat to the last when no pair recirculates.
def cycle_limit(result):
    passes = 0
    for record in result.bands[0].records:
        own = record.kind == model.PE_PAINT and record.own
        if record.column > 0 and (record.kind in (model.SEG, model.TILE, model.FLUSH) or own):
            passes += 1
    return model.LANE_PIXELS * (passes + 1)


def expected_beats(case, result):
    return result.beats + (case.resumed.beats if case.resumed else [])


def config_words(case, result):
    final = case.resumed or result
    words = [0] * 32
    words[0] = len(case.stream())
    words[1] = len(expected_beats(case, result))
    words[2] = case.registers.tiles_x
    words[3] = case.registers.background
    words[4:20] = case.registers.paint
    words[20] = case.registers.fill_rule
    words[21] = final.status
    words[22] = final.dropped
    if case.name == "workload":
        words[23] = result.bands[1].seg_passes
        words[24] = case.registers.tiles_x * model.LANE_PIXELS - 1
    if case.reset_beat:
        words[25] = case.reset_beat
        words[26] = resume_beat(case.stream(), case.reset_beat)
        words[27] = len(result.beats)
    if case.writes:
        words[28] = case.write_beat
        words[30] = case.write_limit
        words[31] = len(case.writes)
    if case.timed:
        words[29] = cycle_limit(result)
    return words


def write_case(case, result):
    directory = CASES_DIR / case.name
    directory.mkdir(parents=True, exist_ok=True)
    banner = f"// Generated by {GENERATOR}, case {case.name}"

    lines = [banner + ": segment stream {tlast, tdata}"]
    lines += [f"{int(last):01x}{data:016x}" for data, last in case.stream()]
    (directory / "stream.hex").write_text("\n".join(lines) + "\n")

    lines = [banner + ": pixel stream {tuser, tlast, tdata}"]
    lines += [f"{int(beat.user) << 1 | int(beat.last):01x}{beat.data:032x}" for beat in expected_beats(case, result)]
    (directory / "expected.hex").write_text("\n".join(lines) + "\n")

    if case.writes:
        lines = [banner + ": register writes {address, data}"]
        lines += [f"{write.address:03x}{write.value:08x}" for write in case.writes]
        (directory / "writes.hex").write_text("\n".join(lines) + "\n")

    lines = [banner + ": configuration words"]
    lines += [f"{word:08x}" for word in config_words(case, result)]
    (directory / "config.hex").write_text("\n".join(lines) + "\n")

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------


def summary_row(case, result):
    bands = [summary.band for summary in result.bands]
    recirculations = {}
    for summary in result.bands:
        for count, pairs in summary.recirculations.items():
            recirculations[count] = recirculations.get(count, 0) + pairs
    deepest = max(recirculations) if recirculations else 0
    return [case.name, case.registers.tiles_x, len(bands),
            sum(band.received for band in bands),
            sum(len(band.pieces) for band in bands),
            sum(len(band.paths) for band in bands),
            sum(band.entries() for band in bands),
            sum(summary.passes for summary in result.bands),
            sum(pairs for count, pairs in recirculations.items() if count),
            deepest, len(result.beats), result.status, result.dropped]


HEADINGS = ["case", "tiles_x", "bands", "received", "stored", "paths", "entries", "passes",
            "recirculating", "deepest", "beats", "status", "dropped"]


def print_table(rows):
    widths = [max(len(str(row[k])) for row in rows + [HEADINGS]) for k in range(len(HEADINGS))]
    for row in [HEADINGS] + rows:
        print("  ".join(str(value).rjust(width) for value, width in zip(row, widths)))


def print_workload(case, result):
    second = result.bands[1]
    tiles = case.registers.tiles_x
    ideal = model.LANE_PIXELS * second.seg_passes
    print(f"workload: band 0 {result.bands[0].seg_passes} pairs, band 1 {second.seg_passes} pairs, "
          f"{second.seg_passes / tiles:.3f} passes a tile in band 1 (and one FLUSH pass)")
    print(f"workload: ideal cycles from the first band's last beat to the second's {ideal}, "
          f"{ideal / second.seg_passes:.2f} a pair")

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    names = sys.argv[1:]
    rows = []
    failures = []
    for builder in CASES:
        case = builder()
        if names and case.name not in names:
            continue
        result = render_case(case)
        if case.reset_beat:
            case.resumed = model.render(case.stream()[case.reset_beat:], case.registers)
        try:
            for check in case.checks:
                check(case, result)
        except CaseError as error:
            failures.append(f"{case.name}: {error}")
        write_case(case, result)
        rows.append(summary_row(case, result))
        if case.name == "workload":
            print_workload(case, result)

    print_table(rows)
    for failure in failures:
        print("FAIL", failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
