# ==============================================================================
# check_floorplan.py    Floorplan and scan targets of a database or plan
# ==============================================================================

import argparse
import fnmatch
import json
import re
import sys
from collections import namedtuple
from pathlib import Path

import odb

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

UTILISATION = {"rast_lane": 50.0, "rast_top": 44.0}
UTILISATION_BELOW = 2.0
UTILISATION_ABOVE = 8.0
PLANNED_ABOVE = 0.5

TOP_LAYER = {"rast_lane": "met4", "rast_top": "met5"}
SUPPLY_LAYER = {"rast_lane": "met4", "rast_top": "met5"}
SCAN_CHAINS = {"rast_lane": 2, "rast_top": 8}

PIN_SIDES = {
    "rast_lane": [
        ("rec_*", "north"), ("clk_pix", "east"), ("rst_n", "north"),
        ("test_mode", "north"), ("scan_*", "north"), ("lane_index*", "north"),
        ("pix_*", "north"),
    ],
    "rast_top": [
        ("s_seg_*", "west"), ("ref_clk", "west"),
        ("m_pix_*", "north"), ("clk_pix_out", "north"),
        ("apb_*", "south"), ("irq", "south"), ("test_*", "south"), ("scan_*", "south"),
        ("pclk", "south west"), ("presetn", "south west"), ("rst_pix_n", "south west"),
    ],
}

# The PLL's analog supply is its own net. Every other supply pin is on VDD
# or VSS.
SUPPLY_NETS = {"POWER": "VDD", "GROUND": "VSS"}
SUPPLY_NET_BY_PIN = {"VDDA": "VDDA"}
MANUFACTURING_GRID = 0.005

PLL_MASTER = "disp_pll"
PLL_HALO = 25.0
PLL_CORNER_REACH = 60.0
REF_CLK_REACH = 100.0
CLOCK_EXIT_REACH = 300.0
KEEPOUT_LAYERS = ["met1", "met2", "met3"]

SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_CHANNEL_MIN = 60.0
SRAM_NORTH_ROW = "u_seg_store"

LANE_MASTER = "rast_lane"
LANE_GAP_MAX = 30.0
LANE_PIN_REACH = 2.0
SRAM_CLUSTER_GAP_MIN = 60.0

# The top's met5 straps stand every 13.6 um from the core origin, and every
# lane edge lies halfway between two of them.
MET5_STRAP_STEP = 13.6

# Orientation of the lane at each seat of the 2 x 2 cluster, and the edges
# that each orientation exchanges
CLUSTER_SEATS = {
    ("north", "west"): "R0",
    ("north", "east"): "MY",
    ("south", "west"): "MX",
    ("south", "east"): "R180",
}
MIRRORED_EDGES = {
    "R0":   {},
    "MY":   {"east": "west", "west": "east"},
    "MX":   {"north": "south", "south": "north"},
    "R180": {"east": "west", "west": "east", "north": "south", "south": "north"},
}

# In R0 the lane's clock pin stands at the middle of its east edge, and its
# scan pins in the east tenth of its north edge, the end that faces the
# top's vertical channel in every orientation.
LANE_CLOCK_REACH = 5.0
LANE_SCAN_FROM = 0.85

FLOW_DIR = Path(__file__).resolve().parent.parent / "flow"

Macro = namedtuple("Macro", "name master box orient placed")


# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {text}")
        if not passed:
            self.failures += 1


def box_um(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return (outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3
            and outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3)


def grow(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def clip(box, frame):
    return [max(box[0], frame[0]), max(box[1], frame[1]),
            min(box[2], frame[2]), min(box[3], frame[3])]


def on_grid(value, pitch):
    return abs(value / pitch - round(value / pitch)) < 1e-6


def listed(names, count=4):
    return ": " + " ".join(names[:count]) if names else ""


def config_value(level, name):
    config = FLOW_DIR / level / "config.mk"
    match = re.search(rf"^export\s+{name}\s*=\s*(\S+)", config.read_text(), re.M)
    return match.group(1) if match else None


def edge_of(point, die):
    x, y = point
    edges = []
    if abs(y - die[1]) < 1e-3:
        edges.append("south")
    if abs(y - die[3]) < 1e-3:
        edges.append("north")
    if abs(x - die[0]) < 1e-3:
        edges.append("west")
    if abs(x - die[2]) < 1e-3:
        edges.append("east")
    return edges


def pin_edges(bterm, die, dbu):
    edges = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            x0, y0, x1, y1 = box_um(box, dbu)
            if abs(y0 - die[1]) < 1e-3:
                edges.add("south")
            if abs(y1 - die[3]) < 1e-3:
                edges.add("north")
            if abs(x0 - die[0]) < 1e-3:
                edges.add("west")
            if abs(x1 - die[2]) < 1e-3:
                edges.add("east")
    return edges


def pin_centre(bterm, dbu):
    box = box_um(bterm.getBBox(), dbu)
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def of_master(macros, master):
    return sorted((macro for macro in macros if macro.master == master), key=lambda macro: macro.name)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# ------------------------------------------------------------------------------
# Settings of the flow
# ------------------------------------------------------------------------------

def check_settings(report, level):
    top_layer = config_value(level, "MAX_ROUTING_LAYER")
    report.check(top_layer == TOP_LAYER[level],
                 f"MAX_ROUTING_LAYER {top_layer} (target {TOP_LAYER[level]})")

    chains = config_value(level, "SCAN_CHAINS")
    report.check(chains == str(SCAN_CHAINS[level]),
                 f"SCAN_CHAINS {chains} (target {SCAN_CHAINS[level]})")


def check_planned_supply_layer(report, level):
    script = config_value(level, "PDN_TCL")
    path = FLOW_DIR / "scripts" / Path(script).name if script else None
    layers = []
    if path is not None and path.is_file():
        layers = re.findall(r"^define_pdn_grid\b(?!.*-macro).*-pins\s+(\S+)", path.read_text(), re.M)
    report.check(layers == [SUPPLY_LAYER[level]],
                 f"VDD and VSS pins on {' '.join(layers) or 'nothing'} in {script} "
                 f"(target {SUPPLY_LAYER[level]})")


# ------------------------------------------------------------------------------
# Checks for both levels
# ------------------------------------------------------------------------------

def check_utilisation(report, level, percent, planned):
    target = UTILISATION[level]
    if planned:
        passed = target - UTILISATION_BELOW <= percent <= target + PLANNED_ABOVE
        window = f"-{UTILISATION_BELOW:.0f}/+{PLANNED_ABOVE:.1f} points as planned"
    else:
        passed = target - UTILISATION_BELOW <= percent <= target + UTILISATION_ABOVE
        window = f"-{UTILISATION_BELOW:.0f}/+{UTILISATION_ABOVE:.0f} points after repair"
    report.check(passed, f"utilisation {percent:.1f}% against the {target:.0f}% target ({window})")


def placed_utilisation(level, block, core, dbu):
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        if level == "rast_lane" and master.isBlock():
            continue
        area += master.getWidth() * master.getHeight() / dbu / dbu
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return 100.0 * area / core_area


def check_placement(report, block):
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    report.check(not unplaced, f"every instance placed ({len(unplaced)} unplaced)")


def check_scan(report, block):
    scan = plain = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if re.search(r"__s(e)?df\w+$", name):
            scan += 1
        elif re.search(r"__(e)?df\w+$", name):
            plain += 1
    report.check(scan > 0 and plain == 0, f"scan flops present: {scan} scan, {plain} without scan")


def check_supply_pins(report, level, block, dbu):
    for net_name in ("VDD", "VSS"):
        bterm = block.findBTerm(net_name)
        layers = set()
        if bterm is not None:
            for bpin in bterm.getBPins():
                layers |= {box.getTechLayer().getName() for box in bpin.getBoxes()}
        report.check(layers == {SUPPLY_LAYER[level]},
                     f"{net_name} pins on {' '.join(sorted(layers)) or 'nothing'} "
                     f"(target {SUPPLY_LAYER[level]})")


def check_supply_connections(report, block):
    checked = 0
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind not in SUPPLY_NETS:
                continue
            checked += 1
            pin = iterm.getMTerm().getName()
            wanted = SUPPLY_NET_BY_PIN.get(pin, SUPPLY_NETS[kind])
            net = iterm.getNet()
            if net is None or net.getName() != wanted or net.getSigType() != kind:
                loose.append(f"{inst.getName()}/{pin}")
    report.check(checked > 0 and not loose,
                 f"every supply pin on VDD, VSS or VDDA ({checked} pins, {len(loose)} not"
                 f"{listed(loose)})")


def check_pin_sides(report, level, block, die, dbu):
    bterms = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    for pattern, edges in PIN_SIDES[level]:
        allowed = set(edges.split())
        matched = [bterm for bterm in bterms if fnmatch.fnmatchcase(bterm.getName(), pattern)]
        wrong = [bterm.getName() for bterm in matched
                 if len(pin_edges(bterm, die, dbu)) != 1 or not pin_edges(bterm, die, dbu) <= allowed]
        report.check(matched and not wrong,
                     f"{pattern} on the {' or '.join(edges.split())} edge "
                     f"({len(matched)} pins, {len(wrong)} elsewhere{listed(wrong)})")


def check_planned_pin_sides(report, level, planned_edges):
    # A group of the plan counts for a pattern when its own pattern or name
    # falls under it, as scan_in* and scan_out[7] do under scan_*
    for pattern, edges in PIN_SIDES[level]:
        allowed = set(edges.split())
        planned = sorted({edge for name, edge in planned_edges.items()
                          if name == pattern or fnmatch.fnmatchcase(name, pattern)}, key=str)
        report.check(bool(planned) and all(edge in allowed for edge in planned),
                     f"{pattern} on the {' or '.join(edges.split())} edge "
                     f"(planned: {' '.join(str(edge) for edge in planned) or 'none'})")


def check_lane_pin_plan(report, die, clock_pin, scan_spans):
    middle = (die[1] + die[3]) / 2
    report.check(clock_pin is not None and abs(clock_pin[1] - middle) <= LANE_CLOCK_REACH,
                 f"clk_pix within {LANE_CLOCK_REACH:.0f} um of the middle of its edge "
                 f"({'none' if clock_pin is None else f'{clock_pin[1] - middle:+.2f} um'})")
    west = die[0] + LANE_SCAN_FROM * (die[2] - die[0])
    wrong = [name for name, x0, x1 in scan_spans if x0 < west - 1e-3]
    report.check(scan_spans and not wrong,
                 f"scan pins east of {west:.1f} um, at the channel end of the signal edge "
                 f"({len(scan_spans)} pins or groups, {len(wrong)} elsewhere{listed(wrong)})")


def check_macro_sites(report, macros, core):
    if not macros:
        return
    unplaced = [macro.name for macro in macros if not macro.placed]
    report.check(not unplaced, f"every macro placed ({len(unplaced)} unplaced{listed(unplaced)})")

    outside = [macro.name for macro in macros if not covers(core, macro.box)]
    report.check(not outside, f"every macro inside the core ({len(outside)} outside{listed(outside)})")

    off_grid = [macro.name for macro in macros
                if not (on_grid(macro.box[0], MANUFACTURING_GRID) and on_grid(macro.box[1], MANUFACTURING_GRID))]
    report.check(not off_grid, f"every macro on the {MANUFACTURING_GRID * 1000:.0f} nm grid "
                               f"({len(off_grid)} off{listed(off_grid)})")

    overlapping = [f"{first.name}+{second.name}"
                   for i, first in enumerate(macros) for second in macros[i + 1:]
                   if overlaps(first.box, second.box)]
    report.check(not overlapping, f"no macros overlap ({len(overlapping)} pairs{listed(overlapping, 2)})")


# ------------------------------------------------------------------------------
# Top-level checks
# ------------------------------------------------------------------------------

def check_pll(report, macros, core):
    plls = of_master(macros, PLL_MASTER)
    report.check(len(plls) == 1, f"one {PLL_MASTER} instance ({len(plls)} found)")
    if len(plls) != 1:
        return None
    body = plls[0].box
    report.check(body[0] - core[0] <= PLL_CORNER_REACH and core[3] - body[3] <= PLL_CORNER_REACH,
                 f"PLL in the northwest corner ({body[0] - core[0]:.1f} um from the west "
                 f"and {core[3] - body[3]:.1f} um from the north core edge)")

    halo = grow(body, PLL_HALO)
    intruders = [macro.name for macro in macros if macro != plls[0] and overlaps(macro.box, halo)]
    report.check(not intruders,
                 f"no macro within {PLL_HALO:.0f} um of the PLL ({len(intruders)} found{listed(intruders)})")
    return plls[0]


def check_placed_keepout(report, block, pll, core, dbu):
    halo = grow(pll.box, PLL_HALO)
    intruders = [inst.getName() for inst in block.getInsts()
                 if inst.getName() != pll.name and overlaps(box_um(inst.getBBox(), dbu), halo)]
    report.check(not intruders,
                 f"no instance within {PLL_HALO:.0f} um of the PLL ({len(intruders)} found{listed(intruders)})")

    keepout = clip(halo, core)
    for layer in KEEPOUT_LAYERS:
        shields = [box_um(obstruction.getBBox(), dbu) for obstruction in block.getObstructions()
                   if obstruction.getBBox().getTechLayer().getName() == layer]
        report.check(any(covers(shield, keepout) for shield in shields),
                     f"{layer} routing blockage over the PLL halo")

    blockages = [box_um(blockage.getBBox(), dbu) for blockage in block.getBlockages()
                 if not blockage.isSoft()]
    report.check(any(covers(blockage, keepout) for blockage in blockages),
                 "placement blockage over the PLL halo")


def check_planned_keepout(report, plan, pll, core):
    keepout = clip(grow(pll.box, PLL_HALO), core)
    report.check(covers(plan["pll"]["keepout"], keepout), "planned keep-out over the PLL halo")


def check_clock_pins(report, pll, clock_pin, ports):
    if pll is None:
        return
    body = pll.box
    if "ref_clk" in ports:
        x, y = ports["ref_clk"]
        reach = max(0.0, body[1] - PLL_HALO - y, y - body[3] - PLL_HALO)
        report.check(reach <= REF_CLK_REACH,
                     f"ref_clk beside the PLL ({reach:.1f} um beyond its halo in y)")
    else:
        report.check(False, "ref_clk placed")

    if clock_pin is not None and "clk_pix_out" in ports:
        x, y = ports["clk_pix_out"]
        reach = abs(x - clock_pin[0]) + abs(y - clock_pin[1])
        report.check(reach <= CLOCK_EXIT_REACH,
                     f"clk_pix_out {reach:.1f} um from the PLL clock pin (at most {CLOCK_EXIT_REACH:.0f})")
    else:
        report.check(False, "clk_pix_out and the PLL clock pin placed")


def check_srams(report, macros, die, cluster):
    srams = of_master(macros, SRAM_MASTER)
    report.check(len(srams) == 8, f"eight SRAMs ({len(srams)} found)")
    if not srams:
        return
    for sram in srams:
        report.check(sram.orient == "R0", f"{sram.name} in {sram.orient} (target R0)")

    narrowest = None
    for i, first in enumerate(srams):
        for second in srams[i + 1:]:
            a, b = first.box, second.box
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            if narrowest is None or gap < narrowest[0]:
                narrowest = (gap, first.name, second.name)
    if narrowest is not None:
        gap, first, second = narrowest
        report.check(gap >= SRAM_CHANNEL_MIN,
                     f"narrowest SRAM channel {gap:.1f} um, {first} to {second} "
                     f"(at least {SRAM_CHANNEL_MIN:.0f})")

    # Two rows of four south of the cluster, or two columns of four east of
    # it, the segment store in the row or column that faces the cluster
    rows = sorted({round(sram.box[1], 3) for sram in srams})
    columns = sorted({round(sram.box[0], 3) for sram in srams})
    if len(columns) == 2 and len(rows) == 4:
        if cluster is not None:
            gap = min(sram.box[0] for sram in srams) - cluster["box"][2]
            report.check(gap >= SRAM_CLUSTER_GAP_MIN,
                         f"SRAMs east of the lane cluster, {gap:.1f} um from it "
                         f"(at least {SRAM_CLUSTER_GAP_MIN:.0f})")
        west = sorted(sram.name for sram in srams if round(sram.box[0], 3) == columns[0])
        report.check(west == sorted(sram.name for sram in srams if sram.name.startswith(SRAM_NORTH_ROW)),
                     f"the west column holds the segment store ({' '.join(west)})")
        return
    report.check(len(rows) == 2, f"SRAMs in two rows ({len(rows)} found)")
    middle = (die[1] + die[3]) / 2
    report.check(all(sram.box[3] <= middle for sram in srams), "SRAMs in the south half")
    if cluster is not None:
        gap = cluster["box"][1] - max(sram.box[3] for sram in srams)
        report.check(gap >= SRAM_CLUSTER_GAP_MIN,
                     f"SRAMs south of the lane cluster, {gap:.1f} um below it "
                     f"(at least {SRAM_CLUSTER_GAP_MIN:.0f})")
    if len(rows) == 2:
        north = sorted(sram.name for sram in srams if round(sram.box[1], 3) == rows[1])
        report.check(north == sorted(sram.name for sram in srams if sram.name.startswith(SRAM_NORTH_ROW)),
                     f"the north row holds the segment store ({' '.join(north)})")


def lane_seats(lanes):
    columns = sorted({round(lane.box[0], 3) for lane in lanes})
    rows = sorted({round(lane.box[1], 3) for lane in lanes})
    if len(lanes) != 4 or len(columns) != 2 or len(rows) != 2:
        return None
    seats = {}
    for lane in lanes:
        row = "north" if round(lane.box[1], 3) == rows[1] else "south"
        column = "west" if round(lane.box[0], 3) == columns[0] else "east"
        seats[(row, column)] = lane
    return seats if len(seats) == 4 else None


def by_lane(seats):
    return sorted(seats.items(), key=lambda item: natural_key(item[1].name))


def check_cluster(report, macros, pll, core):
    lanes = of_master(macros, LANE_MASTER)
    report.check(len(lanes) == 4, f"four lanes ({len(lanes)} found)")
    seats = lane_seats(lanes)
    report.check(seats is not None, "lanes in a 2 x 2 cluster")
    if seats is None:
        return None

    for (row, column), lane in by_lane(seats):
        wanted = CLUSTER_SEATS[(row, column)]
        report.check(lane.orient == wanted,
                     f"{lane.name} in {lane.orient} at the {row}-{column} seat (target {wanted})")

    vertical = [seats[(row, "east")].box[0] - seats[(row, "west")].box[2]
                for row in ("north", "south")]
    horizontal = [seats[("north", column)].box[1] - seats[("south", column)].box[3]
                  for column in ("west", "east")]
    for name, gaps in (("vertical", vertical), ("horizontal", horizontal)):
        report.check(min(gaps) > 0 and max(gaps) <= LANE_GAP_MAX + 1e-3,
                     f"{name} channel of the cluster {min(gaps):.2f} to {max(gaps):.2f} um "
                     f"(at most {LANE_GAP_MAX:.0f})")

    def off_half_step(y):
        steps = (y - core[1] - MET5_STRAP_STEP / 2) / MET5_STRAP_STEP
        return abs(steps - round(steps)) > 1e-4

    off = [lane.name for lane in lanes if off_half_step(lane.box[1]) or off_half_step(lane.box[3])]
    report.check(not off, f"lane edges halfway between the met5 straps ({len(off)} lanes off{listed(off)})")

    box = [min(lane.box[0] for lane in lanes), min(lane.box[1] for lane in lanes),
           max(lane.box[2] for lane in lanes), max(lane.box[3] for lane in lanes)]
    if pll is not None:
        halo = grow(pll.box, PLL_HALO)
        east = box[0] - halo[2]
        south = halo[1] - box[3]
        beside = 0 <= east <= PLL_CORNER_REACH and 0 <= south <= PLL_CORNER_REACH
        report.check(beside and not overlaps(box, halo),
                     f"cluster's north-west corner {east:.1f} um east and {south:.1f} um south of the "
                     f"PLL halo's south-east corner (outside the halo, within {PLL_CORNER_REACH:.0f})")

    north_west = seats[("north", "west")]
    return {"seats": seats, "box": box,
            "vertical": [north_west.box[2], seats[("north", "east")].box[0]],
            "horizontal": [seats[("south", "west")].box[3], north_west.box[1]]}


def placed_lane_pins(block, cluster, dbu):
    pins = {}
    for lane in cluster["seats"].values():
        clock = None
        signals = []
        for iterm in block.findInst(lane.name).getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            box = box_um(iterm.getBBox(), dbu)
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            if mterm.getName() == "clk_pix":
                clock = centre
            else:
                signals.append((mterm.getName(), *centre))
        pins[lane.name] = (clock, signals)
    return pins


def check_lane_pins(report, cluster, pins):
    # Each lane's pins as (clock pin, signal pins). A plan gives no signal
    # pins, so there the signal edge follows from the lane's own pin sides
    # and its orientation.
    lane_edges = dict(PIN_SIDES["rast_lane"])
    for (row, column), lane in by_lane(cluster["seats"]):
        box = lane.box
        clock, signals = pins.get(lane.name, (None, None))
        facing = box[2] if column == "west" else box[0]
        reach = None if clock is None else abs(clock[0] - facing)
        report.check(reach is not None and reach <= LANE_PIN_REACH and box[1] <= clock[1] <= box[3],
                     f"{lane.name}/clk_pix facing the vertical channel "
                     f"({'none' if reach is None else f'{reach:.2f} um from the channel'})")

        if signals is None:
            edge = MIRRORED_EDGES.get(lane.orient, {}).get(lane_edges["rec_*"], lane_edges["rec_*"])
            report.check(edge == row, f"{lane.name} signal edge {edge} (target {row}, out of the cluster)")
        else:
            outward = box[3] if row == "north" else box[1]
            off = [name for name, x, y in signals if abs(y - outward) > LANE_PIN_REACH]
            report.check(signals and not off,
                         f"{lane.name} signal pins on its {row} edge, out of the cluster "
                         f"({len(signals)} pins, {len(off)} elsewhere{listed(off)})")


def check_scan_ports(report, cluster, ports):
    # Top chain i ends in lane i / 2. Each port is given by its span along
    # the south edge.
    lanes = by_lane(cluster["seats"])
    wrong = {"north": [], "south": []}
    for index in range(SCAN_CHAINS["rast_top"]):
        (row, _), lane = lanes[index // 2]
        extent = cluster["vertical"] if row == "north" else [lane.box[0], lane.box[2]]
        name = f"scan_out[{index}]"
        span = ports.get(name)
        if span is None or span[0] < extent[0] - 1e-3 or span[1] > extent[1] + 1e-3:
            wrong[row].append(name)
    report.check(not wrong["north"], "scan_out ports of the north lanes' chains under the vertical channel "
                                     f"({len(wrong['north'])} elsewhere{listed(wrong['north'])})")
    report.check(not wrong["south"], "scan_out ports of the south lanes' chains under their lanes "
                                     f"({len(wrong['south'])} elsewhere{listed(wrong['south'])})")


# ------------------------------------------------------------------------------
# Database and plan
# ------------------------------------------------------------------------------

def check_database(report, level, path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)
    macros = [Macro(inst.getName(), inst.getMaster().getName(), box_um(inst.getBBox(), dbu),
                    inst.getOrient(), inst.isPlaced())
              for inst in block.getInsts() if inst.getMaster().isBlock()]

    check_placement(report, block)
    check_utilisation(report, level, placed_utilisation(level, block, core, dbu), planned=False)
    check_scan(report, block)
    check_settings(report, level)
    check_supply_pins(report, level, block, dbu)
    check_supply_connections(report, block)
    check_pin_sides(report, level, block, die, dbu)
    check_macro_sites(report, macros, core)
    if level == "rast_lane":
        clock = block.findBTerm("clk_pix")
        scan = [(bterm.getName(), *box_um(bterm.getBBox(), dbu)[0:3:2])
                for bterm in block.getBTerms() if bterm.getName().startswith("scan_")]
        check_lane_pin_plan(report, die, pin_centre(clock, dbu) if clock else None, scan)
    if level == "rast_top":
        pll = check_pll(report, macros, core)
        clock_pin = None
        if pll is not None:
            check_placed_keepout(report, block, pll, core, dbu)
            clk_out = block.findInst(pll.name).findITerm("clk_out")
            if clk_out is not None:
                box = box_um(clk_out.getBBox(), dbu)
                clock_pin = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        ports = {name: pin_centre(block.findBTerm(name), dbu)
                 for name in ("ref_clk", "clk_pix_out") if block.findBTerm(name) is not None}
        check_clock_pins(report, pll, clock_pin, ports)
        cluster = check_cluster(report, macros, pll, core)
        check_srams(report, macros, die, cluster)
        if cluster is not None:
            check_lane_pins(report, cluster, placed_lane_pins(block, cluster, dbu))
            scan_ports = {}
            for bterm in block.getBTerms():
                if bterm.getName().startswith("scan_out"):
                    x = pin_centre(bterm, dbu)[0]
                    scan_ports[bterm.getName()] = (x, x)
            check_scan_ports(report, cluster, scan_ports)


def check_plan(report, level, path):
    plan = json.loads(path.read_text())
    report.check(plan.get("level") == level, f"plan of {plan.get('level')} (expected {level})")
    die = plan["die"]
    core = plan["core"]
    macros = [Macro(site["name"], site["master"], site["box"], site["orient"], True)
              for site in plan.get("placements", [])]

    check_utilisation(report, level, 100.0 * plan["utilisation_planned"], planned=True)
    check_settings(report, level)
    check_planned_supply_layer(report, level)

    planned_edges = {pin["pattern"]: pin["edge"] for pin in plan["pins"]}
    planned_edges.update({pin["name"]: pin["edge"] for pin in plan.get("fixed_pins", [])})
    if "clock_pin" in plan:
        edges = edge_of(plan["clock_pin"], die)
        planned_edges["clk_pix"] = edges[0] if len(edges) == 1 else None
    check_planned_pin_sides(report, level, planned_edges)

    check_macro_sites(report, macros, core)
    if level == "rast_lane":
        scan = [(pin["pattern"], *pin["span"]) for pin in plan["pins"]
                if fnmatch.fnmatchcase(pin["pattern"], "scan_*")]
        check_lane_pin_plan(report, die, plan.get("clock_pin"), scan)
    if level == "rast_top":
        pll = check_pll(report, macros, core)
        if pll is not None:
            check_planned_keepout(report, plan, pll, core)
        ports = {pin["name"]: (pin["x"], pin["y"]) for pin in plan.get("fixed_pins", [])}
        check_clock_pins(report, pll, plan["pll"].get("clock_pin"), ports)
        cluster = check_cluster(report, macros, pll, core)
        check_srams(report, macros, die, cluster)
        if cluster is not None:
            lane_pins = {site["name"]: (site.get("clock_pin"), None) for site in plan.get("lanes", [])}
            check_lane_pins(report, cluster, lane_pins)
            check_scan_ports(report, cluster, {pin["pattern"]: pin["span"] for pin in plan["pins"]
                                               if pin["pattern"].startswith("scan_out")})


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(UTILISATION))
    parser.add_argument("source", type=Path, help="placed database (.odb) or floorplan.json")
    args = parser.parse_args()

    if not args.source.is_file():
        print(f"FAIL  no database or plan at {args.source}")
        sys.exit(1)

    report = Report()
    if args.source.suffix == ".json":
        check_plan(report, args.level, args.source)
    else:
        check_database(report, args.level, args.source)

    print(f"check_floorplan {args.level}: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
