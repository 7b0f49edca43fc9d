# ==============================================================================
# scan_check.py    Scan chains walked from port to port
# ==============================================================================

import argparse
import re
import sys

import odb

BUFFER_MASTER = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)")
DIODE_MASTER = re.compile(r"__diode")
LOCKUP_MASTER = re.compile(r"__dlxtn")
SCAN_PORT = re.compile(r"scan_(in|out)\[(\d+)\]")

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--lane-db")
arguments = parser.parse_args(sys.argv[1:])

failures = []


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        print(f"FAIL: no block in {path}")
        sys.exit(1)
    return db.getChip().getBlock()


def is_scan_flop(inst):
    master = inst.getMaster()
    return all(master.findMTerm(name) for name in ("SCD", "SCE", "Q"))


def scan_ports(block, direction):
    ports = {}
    for bterm in block.getBTerms():
        match = SCAN_PORT.fullmatch(bterm.getName())
        if match and match.group(1) == direction:
            ports[int(match.group(2))] = bterm
    return ports


def sinks(net):
    found = [("port", bterm) for bterm in net.getBTerms()
             if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out")]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if is_scan_flop(inst) and pin == "SCD":
            found.append(("flop", iterm))
        elif LOCKUP_MASTER.search(inst.getMaster().getName()) and pin == "D":
            found.append(("latch", iterm))
        elif inst.getMaster().isBlock() and SCAN_PORT.fullmatch(pin):
            found.append(("block", iterm))
        elif BUFFER_MASTER.search(inst.getMaster().getName()):
            output = next(o for o in inst.getITerms() if o.isOutputSignal())
            if output.getNet() is not None:
                found.extend(sinks(output.getNet()))
    return found


def driven_by_port(net, port):
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getName() == port and bterm.getIoType() == "INPUT":
                return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not BUFFER_MASTER.search(drivers[0].getInst().getMaster().getName()):
            return False
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet()
    return False


def walk(block, index, lane_block, label):
    visited = []
    seen = set()
    net = scan_ports(block, "in")[index].getNet()

    while True:
        if net is None:
            failures.append(f"{label} chain {index}: open after {len(visited)} flops")
            return None, visited
        found = sinks(net)
        if len(found) != 1:
            failures.append(f"{label} chain {index}: net {net.getName()} has "
                            f"{len(found)} scan loads after {len(visited)} flops")
            return None, visited
        kind, sink = found[0]

        if kind == "port":
            if sink.getName() != f"scan_out[{index}]":
                failures.append(f"{label} chain {index}: ends at {sink.getName()}")
                return None, visited
            return len(visited), visited

        inst = sink.getInst()
        if kind == "flop":
            if inst.getName() in seen:
                failures.append(f"{label} chain {index}: loops at {inst.getName()}")
                return None, visited
            if not driven_by_port(inst.findITerm("SCE").getNet(), "scan_en"):
                failures.append(f"{label} chain {index}: {inst.getName()} SCE not on scan_en")
            visited.append(inst.getName())
            seen.add(inst.getName())
            net = inst.findITerm("Q").getNet()

        elif kind == "latch":
            net = inst.findITerm("Q").getNet()

        else:
            lane_chain = int(SCAN_PORT.fullmatch(sink.getMTerm().getName()).group(2))
            if lane_block is not None:
                lane_length, _ = walk(lane_block, lane_chain, None,
                                      f"{inst.getMaster().getName()}")
                if lane_length is None:
                    return None, visited
                visited.extend(f"{inst.getName()}/{n}" for n in range(lane_length))
            net = inst.findITerm(f"scan_out[{lane_chain}]").getNet()


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

block = load(arguments.db)
lane_block = load(arguments.lane_db) if arguments.lane_db else None
inputs = scan_ports(block, "in")
if not inputs:
    print("FAIL: no scan_in ports")
    sys.exit(1)

chained = set()
for index in sorted(inputs):
    length, visited = walk(block, index, lane_block, block.getName())
    chained.update(name for name in visited if block.findInst(name))
    if length is not None:
        own = sum(1 for name in visited if block.findInst(name))
        print(f"chain {index}: {length} flops ({own} in {block.getName()})")

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Each scan port must meet exactly one buffer and nothing else, and an output
# must have that buffer as its only driver. Antenna diodes are not counted.
def port_buffer_fault(bterm):
    net = bterm.getNet()
    if net is None:
        return "no net", None
    cells = [iterm for iterm in net.getITerms()
             if not DIODE_MASTER.search(iterm.getInst().getMaster().getName())]
    drivers = [iterm for iterm in cells if iterm.isOutputSignal()]
    names = ", ".join(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
                      for iterm in cells[:3])
    if bterm.getIoType() == "INPUT" and drivers:
        return f"{len(drivers)} cell drivers ({names})", None
    if bterm.getIoType() == "OUTPUT" and len(drivers) != 1:
        return f"{len(drivers)} drivers ({names})", None
    if len(cells) != 1:
        return f"{len(cells)} cell pins on the port net ({names})", None
    buffer = cells[0].getInst()
    if not BUFFER_MASTER.search(buffer.getMaster().getName()):
        return f"meets {names} ({buffer.getMaster().getName()}) with no buffer", None
    return None, buffer


ports = [bterm for bterm in block.getBTerms()
         if SCAN_PORT.fullmatch(bterm.getName()) or bterm.getName() == "scan_en"]
if not any(bterm.getName() == "scan_en" for bterm in ports):
    failures.append("no scan_en port")
for bterm in sorted(ports, key=lambda bterm: bterm.getName()):
    fault, buffer = port_buffer_fault(bterm)
    if fault:
        failures.append(f"port {bterm.getName()}: {fault}")
    else:
        print(f"port {bterm.getName()}: buffer {buffer.getName()} ({buffer.getMaster().getName()})")

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

missing = [inst.getName() for inst in block.getInsts()
           if is_scan_flop(inst) and inst.getName() not in chained]
if missing:
    failures.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")

for failure in failures:
    print(f"FAIL: {failure}")
if failures:
    sys.exit(1)
print(f"PASS: {len(inputs)} chains, {len(chained)} flops of {block.getName()}, "
      f"{len(ports)} scan ports buffered")
