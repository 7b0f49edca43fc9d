# ==============================================================================
# scan_stitch.py    Scan chains stitched by placement
# ==============================================================================

import argparse
import re
import sys

import odb
from openroad import Design, Tech

LOCKUP_MASTER = "sky130_fd_sc_hd__dlxtn_1"
PORT_BUFFER_MASTER = "sky130_fd_sc_hd__clkdlybuf4s15_1"
BUFFER_MASTER = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)")
INVERTER_MASTER = re.compile(r"__(inv|clkinv)")
CLOCK_MUX_MASTER = re.compile(r"__mux2_")
CLOCK_GATE_MASTER = re.compile(r"__sdlclkp")
STRIP_WIDTHS_UM = (10, 15, 20, 30, 40, 60, 80, 120)

parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=["lane", "top"], required=True)
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--global-placement", action="store_true",
                    help="the input is a global placement, which the flow legalises later")
arguments = parser.parse_args(sys.argv[1:])

tech = Tech()
design = Design(tech)
design.readDb(arguments.input)
block = design.getBlock()
units_per_um = block.getDbUnitsPerMicron()
report_lines = []


def report(line=""):
    report_lines.append(line)
    print(line)


# ------------------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------------------

def pin(inst, name):
    return inst.findITerm(name)


def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms()
              if iterm.isInputSignal() and iterm.getNet() is not None]
    return inputs[0] if len(inputs) == 1 else None


def trace_static(net):
    while net is not None:
        source = driver(net)
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        if source is None:
            return None
        inst = source.getInst()
        if not BUFFER_MASTER.search(inst.getMaster().getName()):
            return None
        net = single_input(inst).getNet()
    return None


def trace_clock(net):
    inversions = 0
    gates = []
    while net is not None:
        source = driver(net)
        if isinstance(source, odb.dbBTerm):
            return source.getName(), inversions, gates
        if source is None:
            return None, inversions, gates
        inst = source.getInst()
        master = inst.getMaster()
        if master.isBlock():
            return f"{inst.getName()}/{source.getMTerm().getName()}", inversions, gates
        name = master.getName()
        if CLOCK_GATE_MASTER.search(name):
            gates.append(inst)
            net = pin(inst, "CLK").getNet()
        elif CLOCK_MUX_MASTER.search(name):
            # Both trees carry test_clk in test mode, so a flop belongs to the
            # domain of the mux's functional input.
            net = pin(inst, "A0").getNet()
        elif INVERTER_MASTER.search(name):
            inversions += 1
            net = single_input(inst).getNet()
        elif BUFFER_MASTER.search(name):
            net = single_input(inst).getNet()
        else:
            return f"{inst.getName()}/{source.getMTerm().getName()}", inversions, gates
    return None, inversions, gates


def is_scan_flop(inst):
    master = inst.getMaster()
    return all(master.findMTerm(name) for name in ("SCD", "SCE", "Q")) \
        and (master.findMTerm("CLK") or master.findMTerm("CLK_N"))


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def output_net(inst, name):
    iterm = pin(inst, name)
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_{inst.getName()}_{name}")
        iterm.connect(net)
    return net


# ------------------------------------------------------------------------------
# Ordering
# ------------------------------------------------------------------------------

def serpentine(units, strip_width, axis):
    def key(unit):
        across = unit["location"][axis]
        along = unit["location"][1 - axis]
        strip = across // strip_width
        return (strip, along if strip % 2 == 0 else -along)
    return sorted(units, key=key)


def path_length(units, start, end):
    points = [unit["location"] for unit in units]
    length = sum(distance(a, b) for a, b in zip(points, points[1:]))
    if start is not None:
        length += distance(start, points[0])
    if end is not None:
        length += distance(points[-1], end)
    return length


def order(units, start, end):
    best = None
    for width in STRIP_WIDTHS_UM:
        for axis in (0, 1):
            forward = serpentine(units, width * units_per_um, axis)
            for candidate in (forward, forward[::-1]):
                length = path_length(candidate, start, end)
                if best is None or length < best[0]:
                    best = (length, candidate)
    return best[1]


def split(units, counts):
    """Consecutive groups of the given flop counts, west to east."""
    ordered = sorted(units, key=lambda unit: unit["location"])
    groups = [[] for _ in counts]
    group = 0
    filled = 0
    for unit in ordered:
        while group < len(counts) - 1 and filled >= counts[group]:
            group += 1
            filled = 0
        groups[group].append(unit)
        filled += len(unit["members"])
    return groups


def quotas(total, chains):
    return [total // chains + (1 if i < total % chains else 0) for i in range(chains)]


# ------------------------------------------------------------------------------
# Scan flops and their clocks
# ------------------------------------------------------------------------------

flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
left_out = []
domain_of = {}
falling = []
gates_seen = set()

for flop in flops:
    clock_pin = pin(flop, "CLK") or pin(flop, "CLK_N")
    root, inversions, gates = trace_clock(clock_pin.getNet())
    if clock_pin.getMTerm().getName() == "CLK_N":
        inversions += 1
    ungated = [gate for gate in gates
               if trace_static(pin(gate, "SCE").getNet()) != "test_mode"]
    if root is None:
        left_out.append((flop, "clock has no port or macro root"))
    elif ungated:
        left_out.append((flop, f"clock gate {ungated[0].getName()} has no test_mode enable"))
    elif inversions % 2:
        falling.append(flop)
        left_out.append((flop, f"falling edge of {root}"))
    else:
        domain_of[flop.getName()] = root
        gates_seen.update(gate.getName() for gate in gates)

# Clock roots by domain
domain_names = {"clk_pix": "clk_pix", "u_pll/clk_out": "clk_pix", "pclk": "pclk"}
for flop in flops:
    root = domain_of.get(flop.getName())
    if root is not None and root not in domain_names:
        left_out.append((flop, f"clock root {root} is neither clk_pix nor pclk"))
        del domain_of[flop.getName()]

# ------------------------------------------------------------------------------
# Synchroniser pairs
# ------------------------------------------------------------------------------

# A first stage is taken into the chain only just ahead of its second stage,
# so that its output feeds that flop alone and never ends a chain segment.
units = []
second_stages = {}
for flop in flops:
    if flop.getName() not in domain_of or not re.search(r"/meta\$", flop.getName()):
        continue
    loads = [iterm.getInst() for iterm in pin(flop, "Q").getNet().getITerms()
             if iterm.isInputSignal() and iterm.getMTerm().getName() == "D"]
    if len(loads) != 1 or loads[0].getName() not in domain_of:
        left_out.append((flop, "synchroniser first stage without one scan second stage"))
        del domain_of[flop.getName()]
        continue
    second_stages[loads[0].getName()] = flop

for flop in flops:
    name = flop.getName()
    if name not in domain_of or re.search(r"/meta\$", name):
        continue
    members = [flop]
    if name in second_stages:
        members = [second_stages[name], flop]
    units.append({"members": members,
                  "domain": domain_names[domain_of[name]],
                  "location": location(members[0])})

report(f"Level {arguments.level}: {len(flops)} scan flops, "
       f"{len(second_stages)} synchroniser pairs, {len(falling)} falling-edge flops")
roots = sorted(set(domain_of.values()))
report("Clock roots: " + ", ".join(
    f"{root} {sum(1 for r in domain_of.values() if r == root)}" for root in roots)
    + f", through {len(gates_seen)} clock gates enabled by test_mode")

# ------------------------------------------------------------------------------
# Chain plan
# ------------------------------------------------------------------------------

def port_point(name):
    box = block.findBTerm(name).getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def iterm_point(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


chains = []

if arguments.level == "lane":
    groups = split(units, quotas(sum(len(u["members"]) for u in units), 2))
    for i, group in enumerate(groups):
        chains.append({"index": i,
                       "start": ("port", f"scan_in[{i}]"),
                       "end": ("port", f"scan_out[{i}]"),
                       "parts": [order(group, port_point(f"scan_in[{i}]"),
                                       port_point(f"scan_out[{i}]"))]})

else:
    lanes = [block.findInst(f"u_lane{k}") for k in range(4)]
    pclk_units = [unit for unit in units if unit["domain"] == "pclk"]
    pix_units = [unit for unit in units if unit["domain"] == "clk_pix"]
    chain_quota = quotas(sum(len(u["members"]) for u in units), 8)

    # The pclk flops go whole into the chains whose clk_pix slice lies
    # nearest to them, so that as few chains as possible cross domains.
    pclk_centre = (sum(u["location"][0] for u in pclk_units) // max(len(pclk_units), 1),
                   sum(u["location"][1] for u in pclk_units) // max(len(pclk_units), 1))
    pix_slices = split(pix_units, quotas(len(pix_units), 8))
    nearest = min(range(8), key=lambda i: min(distance(pclk_centre, u["location"])
                                              for u in pix_slices[i]))
    pclk_order = order(pclk_units, port_point(f"scan_in[{nearest}]"), None)
    pclk_parts = [[] for _ in range(8)]
    for i in list(range(nearest, 8)) + list(range(nearest)):
        while pclk_order and sum(len(u["members"]) for u in pclk_parts[i]) < chain_quota[i]:
            pclk_parts[i].append(pclk_order.pop(0))

    pix_quota = [chain_quota[i] - sum(len(u["members"]) for u in pclk_parts[i]) for i in range(8)]
    pix_total = sum(len(u["members"]) for u in pix_units)
    pix_quota[-1] += pix_total - sum(pix_quota)
    pix_slices = split(pix_units, pix_quota)

    for i in range(8):
        lane_in = pin(lanes[i // 2], f"scan_in[{i % 2}]")
        parts = []
        start = port_point(f"scan_in[{i}]")
        if pclk_parts[i]:
            parts.append(order(pclk_parts[i], start, None))
            start = parts[-1][-1]["location"]
        if pix_slices[i]:
            parts.append(order(pix_slices[i], start, iterm_point(lane_in)))
        chains.append({"index": i,
                       "start": ("port", f"scan_in[{i}]"),
                       "end": ("lane", lanes[i // 2], i % 2),
                       "parts": [part for part in parts if part]})

# ------------------------------------------------------------------------------
# Tie cells and port buffers
# ------------------------------------------------------------------------------

def release_tie(net):
    for iterm in list(net.getITerms()):
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("sky130_fd_sc_hd__conb"):
            iterm.disconnect()
            if all(other.getNet() is None for other in inst.getITerms() if other.isOutputSignal()):
                odb.dbInst_destroy(inst)


def destroy_if_empty(net):
    if net is not None and net.getITermCount() == 0 and net.getBTermCount() == 0:
        odb.dbNet_destroy(net)


def is_buffer(inst):
    return BUFFER_MASTER.search(inst.getMaster().getName()) is not None


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


port_buffer_master = design.getDb().findMaster(PORT_BUFFER_MASTER)
core = block.getCoreArea()
new_cells = []


def new_port_buffer(bterm):
    name = re.sub(r"\W", "_", bterm.getName()).strip("_") + "_buffer"
    buffer = odb.dbInst_create(block, port_buffer_master, name)
    x, y = port_point(bterm.getName())
    x = min(max(x - port_buffer_master.getWidth() // 2, core.xMin()),
            core.xMax() - port_buffer_master.getWidth())
    y = min(max(y - port_buffer_master.getHeight() // 2, core.yMin()),
            core.yMax() - port_buffer_master.getHeight())
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
    new_cells.append(buffer)
    return buffer


# buffer_ports runs before the chains exist, so it passes over the scan
# inputs, which have no load yet, and over outputs held by a tie. A buffer
# that it did place is kept, and a missing one is added here.
def port_input_net(port_name):
    bterm = block.findBTerm(port_name)
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, port_name)
        bterm.connect(net)
    loads = list(net.getITerms())
    if len(loads) == 1 and loads[0].isInputSignal() and is_buffer(loads[0].getInst()):
        buffer = loads[0].getInst()
        report(f"Port {port_name}: buffer {buffer.getName()} kept")
        return output_net(buffer, "X")
    if any(iterm.isOutputSignal() for iterm in loads):
        fail(f"input port {port_name} has a cell driver")
    buffer = new_port_buffer(bterm)
    buffered = odb.dbNet_create(block, f"{buffer.getName()}_X")
    for iterm in loads:
        iterm.disconnect()
        iterm.connect(buffered)
    pin(buffer, "A").connect(net)
    pin(buffer, "X").connect(buffered)
    report(f"Port {port_name}: buffer {buffer.getName()} added")
    return buffered


def connect_port_output(port_name, net):
    bterm = block.findBTerm(port_name)
    port_net = bterm.getNet()
    if port_net is None:
        port_net = odb.dbNet_create(block, port_name)
        bterm.connect(port_net)
    release_tie(port_net)
    cells = list(port_net.getITerms())
    if len(cells) == 1 and cells[0].isOutputSignal() and is_buffer(cells[0].getInst()):
        buffer = cells[0].getInst()
        report(f"Port {port_name}: buffer {buffer.getName()} kept")
    elif not cells:
        buffer = new_port_buffer(bterm)
        pin(buffer, "X").connect(port_net)
        report(f"Port {port_name}: buffer {buffer.getName()} added")
    else:
        fail(f"output port {port_name} has {len(cells)} cell pins besides its tie")

    # The RTL's tie behind a kept buffer goes with the old input net.
    buffer_input = pin(buffer, "A")
    old_net = buffer_input.getNet()
    buffer_input.disconnect()
    if old_net is not None:
        release_tie(old_net)
        destroy_if_empty(old_net)
    buffer_input.connect(net)


# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

lockup_master = design.getDb().findMaster(LOCKUP_MASTER)
lockups = []
scan_enable_net = port_input_net("scan_en")

for chain in chains:
    i = chain["index"]
    data_net = port_input_net(f"scan_in[{i}]")
    previous_domain = None
    previous_flop = None
    length = 0
    crossings = []

    for part in chain["parts"]:
        domain = part[0]["domain"]

        # Lockup latch at a domain change
        if previous_domain is not None and domain != previous_domain:
            latch = odb.dbInst_create(block, lockup_master, f"scan_lockup_{i}")
            x, y = previous_flop.getLocation()
            latch.setLocation(x, y)
            latch.setPlacementStatus("PLACED")
            pin(latch, "D").connect(data_net)
            pin(latch, "GATE_N").connect(pin(previous_flop, "CLK").getNet())
            data_net = odb.dbNet_create(block, f"scan_lockup_{i}")
            pin(latch, "Q").connect(data_net)
            lockups.append(latch)
            crossings.append(f"{previous_domain} to {domain} at {latch.getName()}")

        for unit in part:
            for flop in unit["members"]:
                pin(flop, "SCD").connect(data_net)
                pin(flop, "SCE").connect(scan_enable_net)
                data_net = output_net(flop, "Q")
                previous_flop = flop
                length += 1
        previous_domain = domain

    if chain["end"][0] == "port":
        connect_port_output(f"scan_out[{i}]", data_net)
        tail = f"scan_out[{i}]"
    else:
        lane, lane_chain = chain["end"][1], chain["end"][2]
        lane_in = pin(lane, f"scan_in[{lane_chain}]")
        tie_net = lane_in.getNet()
        lane_in.disconnect()
        if tie_net is not None:
            release_tie(tie_net)
            destroy_if_empty(tie_net)
        lane_in.connect(data_net)
        connect_port_output(f"scan_out[{i}]", output_net(lane, f"scan_out[{lane_chain}]"))
        tail = f"{lane.getName()}/scan_in[{lane_chain}] ... scan_out[{lane_chain}] to scan_out[{i}]"

    wire = sum(path_length(part, None, None) for part in chain["parts"]) / units_per_um
    hops = [distance(a["location"], b["location"])
            for part in chain["parts"] for a, b in zip(part, part[1:])]
    chain["length"] = length
    domains = ", ".join(f"{part[0]['domain']} {sum(len(u['members']) for u in part)}"
                        for part in chain["parts"])
    report(f"Chain {i}: {length} flops ({domains}), {wire / 1000:.1f} mm between flops, "
           f"longest hop {max(hops) / units_per_um:.0f} um, ends {tail}")
    for part in chain["parts"]:
        for unit in part:
            if len(unit["members"]) == 2:
                report(f"  synchroniser {unit['members'][0].getName()} "
                       f"ahead of {unit['members'][1].getName()}")
    for crossing in crossings:
        report(f"  crossing {crossing}")

# ------------------------------------------------------------------------------
# Legalisation and report
# ------------------------------------------------------------------------------

design.evalTclString("global_connect")
if arguments.global_placement:
    report("Legalisation left to detailed placement")
else:
    design.evalTclString("set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1")
    if lockups or new_cells:
        design.evalTclString("detailed_placement")
    design.evalTclString("check_placement -verbose")
    report("check_placement passed")

for latch in lockups:
    x, y = latch.getLocation()
    report(f"Lockup {latch.getName()} at ({x / units_per_um:.2f}, {y / units_per_um:.2f}) um, "
           f"gate {pin(latch, 'GATE_N').getNet().getName()}")

report(f"Chained {sum(chain['length'] for chain in chains)} of {len(flops)} scan flops, "
       f"{len(lockups)} lockup latches, {len(new_cells)} port buffers added")
for flop, reason in left_out:
    report(f"Left out {flop.getName()}: {reason}")

design.writeDb(arguments.output)
with open(arguments.report, "w") as stream:
    stream.write("\n".join(report_lines) + "\n")
