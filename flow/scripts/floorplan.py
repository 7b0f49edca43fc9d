# ==============================================================================
# floorplan.py    Outline, macro sites and pin sides from measured area
# ==============================================================================

import argparse
import json
import math
import re
import runpy
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

# ------------------------------------------------------------------------------
# Plan figures
# ------------------------------------------------------------------------------

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72

LANE_UTILISATION   = 0.50
LANE_MARGIN_X      = 12 * SITE_WIDTH
LANE_MARGIN_Y      = 2 * ROW_HEIGHT

TOP_UTILISATION    = 0.44
TOP_ASPECT         = 1.4
TOP_MARGIN_X       = 22 * SITE_WIDTH
TOP_MARGIN_Y       = 4 * ROW_HEIGHT

PLL_HALO           = 25.0
SRAM_TRACK_PITCH   = 6.9
SRAM_TRACK_OFFSET  = 0.8
LANE_GAP_MAX       = 30.0
MET3_PITCH         = 0.68
MET3_OFFSET        = 0.34

# The top's met5 straps alternate VDD and VSS every 13.6 um from the core
# origin. A lane edge that ends under one of them leaves a sliver of the
# lane's met4 pin where no via fits, so lane heights are whole strap steps
# and lane edges lie halfway between straps.
MET5_STRAP_STEP    = 13.6
PACKER_STRIP_MIN   = 60.0
PACKER_DENSITY     = 0.5
CLOCK_EXIT_OFFSET  = 20.0

# ref_clk enters the west edge 10 um below the PLL's halo and runs east under
# the halo to the PLL's pin band, so the lane cluster stays this far below it.
HALO_CORRIDOR      = 15.0

# A corridor between the halo's east edge and the cluster joins the strip
# west of the cluster to the north strip. Against the halo, the south-west
# lane's pixel FIFO settled in the west strip, and some 30 of its m_pix
# nets and the PLL's control nets had only the 17 um under the halo to
# reach the north (placement of commit 2fc4a59).
WEST_CORRIDOR      = 40.0

# The top's SRAM rows take their settings from floorplan_top.py
TOP_SETTINGS = runpy.run_path(str(Path(__file__).resolve().parent / "floorplan_top.py"))
SRAM_CHANNEL      = TOP_SETTINGS["SRAM_CHANNEL"]
SRAM_ROW_CHANNEL  = TOP_SETTINGS["SRAM_ROW_CHANNEL"]
DISPATCH_BAND_MIN = TOP_SETTINGS["DISPATCH_BAND_MIN"]
SOUTH_STRIP_MIN   = TOP_SETTINGS["SOUTH_STRIP_MIN"]
SRAM_ARRANGEMENT  = TOP_SETTINGS["SRAM_ARRANGEMENT"]

SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
PLL_MASTER  = "disp_pll"
LANE_MASTER = "rast_lane"

# The segment store faces the dispatcher with port 1 from the north row. The
# header, tile-list and backdrop SRAMs form the south row.
SRAM_ROWS = {
    "north": ["u_seg_store"],
    "south": ["u_seg_header", "u_tile_list", "u_backdrop"],
}

# Seats of the 2 x 2 lane cluster in the order of the lane instances, as
# (row, column, orientation). Each orientation turns the lane's signal edge
# out of the cluster and its clock edge to the vertical channel. Lanes 0 and
# 1 take the north row, so that top chains 0 to 3 end there and their four
# scan_out ports stand together under the vertical channel.
CLUSTER_SEATS = [
    ("north", "west", "R0"),
    ("north", "east", "MY"),
    ("south", "west", "MX"),
    ("south", "east", "R180"),
]
MIRRORED_EDGES = {
    "R0":   {},
    "MY":   {"east": "west", "west": "east"},
    "MX":   {"north": "south", "south": "north"},
    "R180": {"east": "west", "west": "east", "north": "south", "south": "north"},
}

# Every signal pin of the lane stands on its north edge in R0, and clk_pix
# at the middle of its east edge. In the top's 2 x 2 cluster the lanes are
# placed in R0, MY, MX and R180, so that the signal edge faces out of the
# cluster and the clock pin faces the vertical channel. Each group takes a
# span of the edge, as fractions from the west end; the scan pins stand at
# the east end, which faces the channel in every orientation.
LANE_SIGNAL_EDGE = "north"
LANE_CLOCK_EDGE  = "east"
LANE_PINS = [
    ("pix_*",       0.02, 0.36),
    ("rec_*",       0.36, 0.84),
    ("rst_n",       0.84, 0.88),
    ("test_mode",   0.84, 0.88),
    ("lane_index*", 0.84, 0.88),
    ("scan_*",      0.88, 0.98),
]


# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

def snap_up(value, pitch):
    return math.ceil(round(value / pitch, 6)) * pitch


def snap_down(value, pitch):
    return math.floor(round(value / pitch, 6)) * pitch


def um(value):
    return round(value, 3)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    return db, block


def link_netlist(level, netlist, lefs):
    # The technology LEF comes first in the list. The database is freed with
    # its Tech object, so the caller holds both objects while it works.
    tech = Tech()
    for lef in lefs:
        tech.readLef(str(lef))
    design = Design(tech)
    design.readVerilog(str(netlist))
    design.link(level)
    return tech, design


def master_area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def measure_cells(db, block):
    """Standard-cell area as synthesised, and after scan replacement."""
    dbu = block.getDbUnitsPerMicron()
    cell_area = 0.0
    scan_growth = 0.0
    flops = 0
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
            continue
        area = master_area(master, dbu)
        cell_area += area
        name = master.getName()
        match = re.match(r"(sky130_fd_sc_hd__)(e?df\w+)$", name)
        if match:
            twin = db.findMaster(match.group(1) + "s" + match.group(2))
            if twin is not None:
                flops += 1
                scan_growth += master_area(twin, dbu) - area
    return cell_area, scan_growth, flops, macros


def instance_prefix_area(block, prefix, dbu):
    area = 0.0
    for inst in block.getInsts():
        if inst.getName().startswith(prefix) and not inst.getMaster().isBlock():
            area += master_area(inst.getMaster(), dbu)
    return area


def write_outputs(out_dir, data, tcl_lines):
    out_dir.mkdir(parents=True, exist_ok=True)
    die = data["die"]
    core = data["core"]
    (out_dir / "floorplan.mk").write_text(
        "# Written by flow/scripts/floorplan.py\n"
        f"export DIE_AREA  = {' '.join(f'{v:.3f}' for v in die)}\n"
        f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}\n")
    (out_dir / "floorplan.tcl").write_text(
        "# Written by flow/scripts/floorplan.py\n" + "\n".join(tcl_lines) + "\n")
    (out_dir / "floorplan.json").write_text(json.dumps(data, indent=2) + "\n")


def placement(inst, x, y, dbu, orient="R0"):
    master = inst.getMaster()
    width = master.getWidth() / dbu
    height = master.getHeight() / dbu
    return {"name": inst.getName(), "master": master.getName(), "x": um(x), "y": um(y),
            "orient": orient, "box": [um(x), um(y), um(x + width), um(y + height)]}


def pin_centre(inst, pin, x, y, dbu):
    box = inst.getMaster().findMTerm(pin).getBBox()
    return [um(x + (box.xMin() + box.xMax()) / 2 / dbu), um(y + (box.yMin() + box.yMax()) / 2 / dbu)]


def tcl_box(box):
    return "{" + " ".join(f"{v:.3f}" for v in box) + "}"


def tcl_set(name, value):
    return f"set {name:<30} {value}"


# ------------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------------

def lane_floorplan(block, db):
    cell_area, scan_growth, flops, _ = measure_cells(db, block)
    scanned_area = cell_area + scan_growth
    core_side = math.sqrt(scanned_area / LANE_UTILISATION)

    core_width = snap_up(core_side, SITE_WIDTH)
    core_height = snap_up(core_side + 2 * LANE_MARGIN_Y, MET5_STRAP_STEP) - 2 * LANE_MARGIN_Y
    core = [LANE_MARGIN_X, LANE_MARGIN_Y,
            LANE_MARGIN_X + core_width, LANE_MARGIN_Y + core_height]
    die = [0.0, 0.0, core[2] + LANE_MARGIN_X, core[3] + LANE_MARGIN_Y]
    core = [um(v) for v in core]
    die = [um(v) for v in die]

    width = die[2] - die[0]
    pins = [{"pattern": pattern, "edge": LANE_SIGNAL_EDGE,
             "span": [um(die[0] + start * width), um(die[0] + end * width)]}
            for pattern, start, end in LANE_PINS]
    # On a met3 track (pitch 0.68 um, offset 0.34 um) at the middle of the edge
    clock_pin = [die[2], um(snap_down((die[1] + die[3]) / 2 - MET3_OFFSET, MET3_PITCH) + MET3_OFFSET)]

    data = {
        "level": "rast_lane",
        "cell_area_um2": round(cell_area, 1),
        "scan_growth_um2": round(scan_growth, 1),
        "scan_flops": flops,
        "utilisation_target": LANE_UTILISATION,
        "utilisation_planned": round(scanned_area / (core_width * core_height), 4),
        "die": die,
        "core": core,
        "pins": pins,
        "clock_pin": clock_pin,
        "clock_edge": LANE_CLOCK_EDGE,
    }

    tcl = [
        f"set floorplan_die       {tcl_box(die)}",
        f"set floorplan_core      {tcl_box(core)}",
        f"set floorplan_clock_pin {{clk_pix {clock_pin[0]:.3f} {clock_pin[1]:.3f}}}",
        "set floorplan_pins {",
    ]
    tcl += [f"  {{{pin['pattern']} {pin['edge']} {pin['span'][0]:.3f} {pin['span'][1]:.3f}}}"
            for pin in pins]
    tcl.append("}")
    return data, tcl


# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

def sram_row_members(macros):
    rows = {}
    for row, prefixes in SRAM_ROWS.items():
        members = []
        for prefix in prefixes:
            matched = [inst for inst in macros
                       if inst.getMaster().getName() == SRAM_MASTER
                       and inst.getName().startswith(prefix)]
            members += sorted(matched, key=lambda inst: natural_key(inst.getName()))
        rows[row] = members
    placed = {inst.getName() for members in rows.values() for inst in members}
    strays = [inst.getName() for inst in macros
              if inst.getMaster().getName() == SRAM_MASTER and inst.getName() not in placed]
    if strays:
        sys.exit(f"floorplan: SRAMs in no row: {' '.join(strays)}")
    return rows


def sram_bottom_for_top_edge(highest_top, height):
    # The top edge lies 0.8 um above a multiple of 6.9 um, which routed;
    # other offsets overflowed at the SRAM's north pins.
    steps = math.floor((highest_top - SRAM_TRACK_OFFSET) / SRAM_TRACK_PITCH)
    return steps * SRAM_TRACK_PITCH + SRAM_TRACK_OFFSET - height


def oriented_edge(edge, orient):
    return MIRRORED_EDGES[orient].get(edge, edge)


def oriented_point(point, orient, width, height):
    x, y = point
    if orient in ("MY", "R180"):
        x = width - x
    if orient in ("MX", "R180"):
        y = height - y
    return x, y


def top_floorplan(block, db):
    dbu = block.getDbUnitsPerMicron()
    cell_area, scan_growth, flops, macros = measure_cells(db, block)

    def masters(name):
        found = sorted((inst for inst in macros if inst.getMaster().getName() == name),
                       key=lambda inst: natural_key(inst.getName()))
        if not found:
            sys.exit(f"floorplan: no instance of {name}")
        return found

    srams = masters(SRAM_MASTER)
    plls = masters(PLL_MASTER)
    lanes = masters(LANE_MASTER)
    pll = plls[0]

    def size(inst):
        master = inst.getMaster()
        return master.getWidth() / dbu, master.getHeight() / dbu

    sram_w, sram_h = size(srams[0])
    pll_w, pll_h = size(pll)
    lane_w, lane_h = size(lanes[0])
    macro_area = sum(size(inst)[0] * size(inst)[1] for inst in macros)

    # Core from the instance area at the utilisation target and aspect ratio
    instance_area = cell_area + scan_growth + macro_area
    core_area = instance_area / TOP_UTILISATION
    core_width = snap_up(math.sqrt(core_area * TOP_ASPECT), SITE_WIDTH)
    core_height = snap_up(core_width / TOP_ASPECT, ROW_HEIGHT)
    x0, y0 = TOP_MARGIN_X, TOP_MARGIN_Y
    x1, y1 = x0 + core_width, y0 + core_height
    core = [um(x0), um(y0), um(x1), um(y1)]
    die = [0.0, 0.0, um(x1 + TOP_MARGIN_X), um(y1 + TOP_MARGIN_Y)]

    placements = []

    # PLL in the northwest corner, its halo inside the core
    pll_x = x0 + PLL_HALO
    pll_y = snap_down(y1 - PLL_HALO - pll_h - y0, ROW_HEIGHT) + y0
    placements.append(placement(pll, pll_x, pll_y, dbu))
    pll_keepout = [um(pll_x - PLL_HALO), um(pll_y - PLL_HALO),
                   um(pll_x + pll_w + PLL_HALO), um(min(y1, pll_y + pll_h + PLL_HALO))]

    # Lane cluster
    # The cluster's north-west corner lies diagonally off the halo's
    # south-east corner. The PLL's pins leave the halo eastwards, and the
    # clk_pix mux and the packer stand east of it, so the strip between the
    # cluster and the north edge must run from the halo to the east end. A
    # west column beside the halo would cover the PLL's pins.
    if len(lanes) != len(CLUSTER_SEATS):
        sys.exit(f"floorplan: {len(lanes)} lanes for a cluster of {len(CLUSTER_SEATS)}")
    if abs(lane_h / MET5_STRAP_STEP - round(lane_h / MET5_STRAP_STEP)) > 1e-6:
        sys.exit(f"floorplan: the lane height {lane_h:.2f} um is no whole number of met5 strap steps")

    # The horizontal channel is a whole number of strap steps (27.2 um), so
    # that the edges of both rows lie halfway between met5 straps.
    half_step = MET5_STRAP_STEP / 2
    column_pitch = snap_down(lane_w + LANE_GAP_MAX, SITE_WIDTH)
    row_pitch = lane_h + snap_down(LANE_GAP_MAX, MET5_STRAP_STEP)
    cluster_w = column_pitch + lane_w
    packer_area = instance_prefix_area(block, "u_packer", dbu)
    packer_strip = max(PACKER_STRIP_MIN, packer_area / PACKER_DENSITY / cluster_w)
    north_top = min(pll_keepout[1] - HALO_CORRIDOR, y1 - packer_strip)
    north_y = snap_down(north_top - lane_h - y0 + half_step, MET5_STRAP_STEP) + y0 - half_step

    lane_x = {"west": snap_up(pll_keepout[2] + WEST_CORRIDOR - x0, SITE_WIDTH) + x0}
    lane_x["east"] = lane_x["west"] + column_pitch
    lane_y = {"north": north_y, "south": north_y - row_pitch}
    cluster = [um(lane_x["west"]), um(lane_y["south"]), um(lane_x["east"] + lane_w), um(north_y + lane_h)]
    if cluster[2] > x1 or cluster[1] < y0:
        sys.exit("floorplan: the lane cluster does not fit south-east of the PLL")
    vertical_channel = [um(lane_x["west"] + lane_w), um(lane_x["east"])]
    horizontal_channel = [um(lane_y["south"] + lane_h), um(north_y)]
    centre = [um(sum(vertical_channel) / 2), um(sum(horizontal_channel) / 2)]

    # Lane clock pin from the lane's abstract, as each orientation moves it
    clock_box = lanes[0].getMaster().findMTerm("clk_pix").getBBox()
    clock_pin = ((clock_box.xMin() + clock_box.xMax()) / 2 / dbu,
                 (clock_box.yMin() + clock_box.yMax()) / 2 / dbu)
    reach = {"west": clock_pin[0], "east": lane_w - clock_pin[0],
             "south": clock_pin[1], "north": lane_h - clock_pin[1]}
    if min(reach, key=reach.get) != LANE_CLOCK_EDGE:
        sys.exit(f"floorplan: clk_pix of {LANE_MASTER} is not on its {LANE_CLOCK_EDGE} edge")

    lane_sites = []
    for lane, (row, column, orient) in zip(lanes, CLUSTER_SEATS):
        x, y = lane_x[column], lane_y[row]
        placements.append(placement(lane, x, y, dbu, orient))
        pin_x, pin_y = oriented_point(clock_pin, orient, lane_w, lane_h)
        lane_sites.append({
            "name": lane.getName(), "orient": orient, "row": row, "column": column,
            "box": [um(x), um(y), um(x + lane_w), um(y + lane_h)],
            "signal_edge": oriented_edge(LANE_SIGNAL_EDGE, orient),
            "clock_edge": oriented_edge(LANE_CLOCK_EDGE, orient),
            "clock_pin": [um(x + pin_x), um(y + pin_y)],
        })

    # SRAM rows south of the cluster, flush with the east core edge
    # Centred under the cluster's vertical channel, with a band of 63 um
    # between the north row and the cluster, the top's first global route
    # overflowed by some 39,000 tracks (run top_route_cluster): the
    # binner, dispatcher and broadcast registers packed that band and the
    # SRAM channels, and their routes spilled over the south-east lane and
    # the SRAMs under it. Flush east, the rows leave the area under the
    # south-west lane free from the south edge to the cluster, where the
    # vertical channel, the clock trunk and the north lanes' scan routes run
    # straight on south, and the band under the south-east lane is
    # DISPATCH_BAND_MIN, the rows SRAM_ROW_CHANNEL apart.
    rows = sram_row_members(macros)
    sram_boxes = []
    soft_blockages = []
    if SRAM_ARRANGEMENT == "rows":
        columns = max(len(members) for members in rows.values())
        row_x = x1 - columns * sram_w - (columns - 1) * SRAM_CHANNEL
        if row_x < pll_keepout[2]:
            sys.exit("floorplan: the SRAM rows do not fit east of the west strip")
        sram_x = [snap_down(row_x + k * (sram_w + SRAM_CHANNEL) - x0, SITE_WIDTH) + x0
                  for k in range(columns)]
        if sram_x[-1] + sram_w > x1:
            sys.exit("floorplan: the SRAM rows reach past the east core edge")

        north_sram_y = sram_bottom_for_top_edge(cluster[1] - DISPATCH_BAND_MIN, sram_h)
        south_sram_y = sram_bottom_for_top_edge(north_sram_y - SRAM_ROW_CHANNEL, sram_h)
        sram_y = {"south": south_sram_y, "north": north_sram_y}
        if south_sram_y < y0 + SOUTH_STRIP_MIN:
            sys.exit("floorplan: the SRAM rows do not fit under the lane cluster")
        channel = min(sram_x[k + 1] - sram_x[k] - sram_w for k in range(columns - 1))
        band = um(cluster[1] - north_sram_y - sram_h)

        for row, members in rows.items():
            for k, inst in enumerate(members):
                x, y = sram_x[k], sram_y[row]
                placements.append(placement(inst, x, y, dbu))
                sram_boxes.append([um(x), um(y), um(x + sram_w), um(y + sram_h)])

        # Soft blockages over the SRAM channels
        for k in range(columns - 1):
            soft_blockages.append([um(sram_x[k] + sram_w), um(south_sram_y),
                                   um(sram_x[k + 1]), um(north_sram_y + sram_h)])
        soft_blockages.append([um(sram_x[0]), um(south_sram_y + sram_h),
                               um(sram_x[-1] + sram_w), um(north_sram_y)])
    else:
        # Two columns flush with the east core edge, the segment store in the
        # west one, facing the cluster across DISPATCH_BAND_MIN or more, the
        # rows stacked from the south strip on the SRAMs' track grid
        columns = {"north": x1 - 2 * sram_w - SRAM_CHANNEL, "south": x1 - sram_w}
        sram_x = {row: snap_down(x - x0, SITE_WIDTH) + x0 for row, x in columns.items()}
        if sram_x["north"] < cluster[2] + DISPATCH_BAND_MIN:
            sys.exit("floorplan: the SRAM columns do not fit east of the lane cluster")
        count = max(len(members) for members in rows.values())
        sram_y = []
        bottom = y0 + SOUTH_STRIP_MIN
        for k in range(count):
            top = math.ceil((bottom + sram_h - SRAM_TRACK_OFFSET) / SRAM_TRACK_PITCH) \
                * SRAM_TRACK_PITCH + SRAM_TRACK_OFFSET
            sram_y.append(top - sram_h)
            bottom = top + SRAM_ROW_CHANNEL
        if sram_y[-1] + sram_h > y1:
            sys.exit("floorplan: the SRAM columns reach past the north core edge")
        south_sram_y = sram_y[0]
        north_sram_y = sram_y[-1]
        channel = sram_x["south"] - sram_x["north"] - sram_w
        band = um(sram_x["north"] - cluster[2])
        for row, members in rows.items():
            for k, inst in enumerate(members):
                x, y = sram_x[row], sram_y[k]
                placements.append(placement(inst, x, y, dbu))
                sram_boxes.append([um(x), um(y), um(x + sram_w), um(y + sram_h)])
        soft_blockages.append([um(sram_x["north"] + sram_w), um(south_sram_y),
                               um(sram_x["south"]), um(north_sram_y + sram_h)])
        for k in range(count - 1):
            soft_blockages.append([um(sram_x["north"]), um(sram_y[k] + sram_h),
                                   um(sram_x["south"] + sram_w), um(sram_y[k + 1])])

    # Soft blockages over the cluster's channels
    soft_blockages.append([vertical_channel[0], cluster[1], vertical_channel[1], cluster[3]])
    soft_blockages.append([cluster[0], horizontal_channel[0], cluster[2], horizontal_channel[1]])

    # Pins by interface and edge
    exit_x = um(pll_keepout[2] + CLOCK_EXIT_OFFSET)
    south_span = [um(x0), um(x0 + (x1 - x0) / 3)]
    pins = [
        {"pattern": "s_seg_*",     "edge": "west",
         "span": [um(south_sram_y), um(cluster[1] - 40.0)]},
        {"pattern": "m_pix_*",     "edge": "north",
         "span": [um(max(cluster[0], exit_x + CLOCK_EXIT_OFFSET)), cluster[2]]},
        {"pattern": "apb_*",       "edge": "south", "span": south_span},
        {"pattern": "irq",         "edge": "south", "span": south_span},
        {"pattern": "pclk",        "edge": "south", "span": south_span},
        {"pattern": "presetn",     "edge": "south", "span": south_span},
        {"pattern": "rst_pix_n",   "edge": "south", "span": south_span},
        {"pattern": "test_*",      "edge": "south", "span": south_span},
        {"pattern": "scan_in*",    "edge": "south", "span": south_span},
        {"pattern": "scan_en",     "edge": "south", "span": south_span},
    ]

    # Chain i ends in lane i / 2, whose scan pins stand at the channel end of
    # its signal edge. The north lanes' scan_out ports therefore stand on the
    # south edge under the vertical channel, and the south lanes' under their
    # own lane. A port under its own north lane would be 3 to 3.9 mm of route
    # away, as long as the route whose port missed its functional budget by
    # 0.16 ns on the routed top before its ECO (run top_eco_pass).
    scan_outputs = len([bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_out")])
    for index in range(scan_outputs):
        site = lane_sites[index // 2]
        span = vertical_channel if site["row"] == "north" else [site["box"][0], site["box"][2]]
        pins.append({"pattern": f"scan_out[{index}]", "edge": "south", "span": list(span)})
    fixed_pins = [
        {"name": "ref_clk", "edge": "west", "x": 0.0, "y": um(pll_keepout[1] - 10.0)},
        {"name": "clk_pix_out", "edge": "north", "x": exit_x, "y": die[3]},
    ]

    packer_box = [pll_keepout[2], cluster[3], um(x1), um(y1)]
    pll_clock_pin = pin_centre(pll, "clk_out", pll_x, pll_y, dbu)
    data = {
        "level": "rast_top",
        "cell_area_um2": round(cell_area, 1),
        "scan_growth_um2": round(scan_growth, 1),
        "scan_flops": flops,
        "macro_area_um2": round(macro_area, 1),
        "utilisation_target": TOP_UTILISATION,
        "utilisation_planned": round(instance_area / (core_width * core_height), 4),
        "die": die,
        "core": core,
        "pll": {"name": pll.getName(), "halo": PLL_HALO, "keepout": pll_keepout,
                "clock_pin": pll_clock_pin},
        "cluster": {
            "box": cluster,
            "corner": "north-west corner diagonally off the south-east corner of the PLL halo, "
                      "so that the strip north of the cluster runs from the halo to the east "
                      "core edge and takes the PLL's east pins, the clk_pix mux and the packer",
            "centre": centre,
            "vertical_channel": vertical_channel,
            "horizontal_channel": horizontal_channel,
            "vertical_channel_um": um(vertical_channel[1] - vertical_channel[0]),
            "horizontal_channel_um": um(horizontal_channel[1] - horizontal_channel[0]),
            "halo_corridor_um": um(pll_keepout[1] - cluster[3]),
        },
        "lanes": lane_sites,
        "packer_strip": packer_box,
        "packer_strip_um": um(y1 - cluster[3]),
        "dispatch_band_um": band,
        "south_strip_um": um(south_sram_y - y0),
        "srams": sram_boxes,
        "sram_channel_um": round(channel, 1),
        "placements": placements,
        "soft_blockages": soft_blockages,
        "pins": pins,
        "fixed_pins": fixed_pins,
    }

    tcl = [
        tcl_set("floorplan_die", tcl_box(die)),
        tcl_set("floorplan_core", tcl_box(core)),
        tcl_set("floorplan_pll", pll.getName()),
        tcl_set("floorplan_pll_halo", f"{PLL_HALO:.3f}"),
        tcl_set("floorplan_pll_keepout", tcl_box(pll_keepout)),
        tcl_set("floorplan_pll_clock_pin", tcl_box(pll_clock_pin)),
        tcl_set("floorplan_cluster", tcl_box(cluster)),
        tcl_set("floorplan_cluster_centre", tcl_box(centre)),
        tcl_set("floorplan_vertical_channel", tcl_box(vertical_channel)),
        tcl_set("floorplan_horizontal_channel", tcl_box(horizontal_channel)),
        tcl_set("floorplan_packer_strip", tcl_box(packer_box)),
        "set floorplan_lanes {",
    ]
    tcl += [f"  {{{site['name']} {site['orient']:<4} {tcl_box(site['box'])} {tcl_box(site['clock_pin'])}}}"
            for site in lane_sites]
    tcl += ["}", "set floorplan_macros {"]
    tcl += [f"  {{{p['name']} {p['x']:.3f} {p['y']:.3f} {p['orient']}}}" for p in placements]
    tcl += ["}", "set floorplan_soft_blockages {"]
    tcl += [f"  {tcl_box(box)}" for box in soft_blockages]
    tcl += ["}", "set floorplan_pins {"]
    tcl += [f"  {{{p['pattern']} {p['edge']} {p['span'][0]:.3f} {p['span'][1]:.3f}}}" for p in pins]
    tcl += ["}", "set floorplan_fixed_pins {"]
    tcl += [f"  {{{p['name']} {p['edge']} {p['x']:.3f} {p['y']:.3f}}}" for p in fixed_pins]
    tcl.append("}")
    return data, tcl


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["rast_lane", "rast_top"])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", type=Path)
    source.add_argument("--netlist", type=Path)
    parser.add_argument("--lef", nargs="*", default=[], type=Path)
    parser.add_argument("--out-dir", required=True, type=Path)
    args = parser.parse_args()

    if args.odb:
        db, block = read_block(args.odb)
    else:
        tech, design = link_netlist(args.level, args.netlist, args.lef)
        db, block = tech.getDB(), design.getBlock()
    if args.level == "rast_lane":
        data, tcl = lane_floorplan(block, db)
    else:
        data, tcl = top_floorplan(block, db)
    write_outputs(args.out_dir, data, tcl)

    width = data["core"][2] - data["core"][0]
    height = data["core"][3] - data["core"][1]
    print(f"floorplan: {args.level} core {width:.2f} x {height:.2f} um, "
          f"cells {data['cell_area_um2']:.0f} um2 + scan {data['scan_growth_um2']:.0f} um2, "
          f"planned utilisation {100 * data['utilisation_planned']:.1f}%")


if __name__ == "__main__":
    main()
