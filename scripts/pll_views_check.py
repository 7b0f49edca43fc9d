#!/usr/bin/env python3
# ==============================================================================
# pll_views_check.py    PLL data sheet figures against the view lines
# ==============================================================================

import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

TABLE_TITLE = re.compile(r"^\.\. table:: Table \d+ Figures in the views\s*$")
BORDER      = re.compile(r"^\s*=+(\s+=+)+\s*$")
NUMBER      = re.compile(r"[-+]?\d+(?:\.\d+)?")

# Figures that the table must name at least once
FIGURES = ["Reference frequency", "Output frequency", "Output jitter", "VDDA nominal", "VDDA lowest",
           "VDDA highest", "VDDA current", "VDDA pin", "Halo", "Halo content", "Size", "Signal pins",
           "Lock output", "Divider inputs"]

SUPPLY_PINS = {"VDDA", "VSS"}
CORNERS     = ("ss", "tt", "ff")
DIVIDERS    = ("refdiv", "fbdiv", "outdiv")


class Mismatch(Exception):
    pass


def require(condition, message):
    if not condition:
        raise Mismatch(message)


def numbers(text):
    return [float(value) for value in NUMBER.findall(text.replace(",", ""))]


def close(measured, expected, tolerance=0.001):
    return abs(measured - expected) <= tolerance * abs(expected)

# ------------------------------------------------------------------------------
# Data sheet table
# ------------------------------------------------------------------------------


@dataclass
class Row:
    figure:  str
    value:   str
    file:    str
    line:    str
    content: str


def read_table(path):
    lines = path.read_text().splitlines()
    starts = [number for number, text in enumerate(lines) if TABLE_TITLE.match(text.strip())]
    require(len(starts) == 1, f"{path}: {len(starts)} tables titled 'Figures in the views'")

    borders = [number for number in range(starts[0], len(lines)) if BORDER.match(lines[number])][:3]
    require(len(borders) == 3, f"{path}: the figures table has no closing border")
    columns = [match.start() for match in re.finditer(r"=+", lines[borders[0]])]
    require(len(columns) == 5, f"{path}: the figures table has {len(columns)} columns, not 5")

    rows = []
    for text in lines[borders[1] + 1:borders[2]]:
        if not text.strip():
            continue
        cells = [text[start:end].strip() for start, end in zip(columns, columns[1:] + [None])]
        if cells[0]:
            rows.append(Row(*cells))
        else:
            require(rows, f"{path}: the figures table starts with a continued row")
            for name, cell in zip(("figure", "value", "file", "line", "content"), cells):
                if cell:
                    setattr(rows[-1], name, f"{getattr(rows[-1], name)} {cell}".strip())
    return rows


# "17", "99, 102" or "24 to 242"
def line_spec(text):
    if " to " in text:
        first, last = (int(part) for part in text.split(" to "))
        return ("range", first, last)
    return ("list", sorted(int(part) for part in re.split(r",\s*|\s+and\s+", text)))


def lines_agree(spec, found):
    if not found:
        return False
    if spec[0] == "range":
        return min(found) == spec[1] and max(found) == spec[2]
    return sorted(set(found)) == spec[1]

# ------------------------------------------------------------------------------
# View readers
# ------------------------------------------------------------------------------


@dataclass
class LefPin:
    name:      str
    start:     int
    end:       int = 0
    direction: str = ""
    use:       str = ""
    rects:     list = field(default_factory=list)


def read_lef(text):
    size = None
    pins = {}
    pin = None
    layer = None
    for number, raw in enumerate(text.splitlines(), 1):
        words = raw.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]), number)
        elif words[0] == "PIN":
            pin = LefPin(words[1], number)
        elif pin is not None and words[0] == "END" and words[1:] == [pin.name]:
            pin.end = number
            pins[pin.name] = pin
            pin = None
        elif pin is not None and words[0] in ("DIRECTION", "USE"):
            setattr(pin, words[0].lower(), words[1])
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            pin.rects.append((layer, *[float(word) for word in words[1:5]], number))
    return size, pins


@dataclass
class Group:
    kind:       str
    name:       str
    line:       int
    attributes: list = field(default_factory=list)
    groups:     list = field(default_factory=list)

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.name == name)]

    def attribute(self, key):
        found = [(value, line) for name, value, line in self.attributes if name == key]
        return found[0] if found else (None, 0)


# Groups, simple attributes (name : value) and complex ones (name (args)),
# each with the line that it starts on
def read_liberty(text):
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    root = Group("", "", 1)
    stack = [root]
    start = 0
    for match in re.finditer(r"[{};]", text):
        chunk = text[start:match.start()]
        body = chunk.strip()
        line = text.count("\n", 0, start + len(chunk) - len(chunk.lstrip())) + 1
        start = match.end()
        if match.group() == "}":
            require(len(stack) > 1, f"unbalanced brace at line {line}")
            stack.pop()
            continue
        if not body:
            continue
        if match.group() == "{":
            head = re.match(r"(\w+)\s*\((.*)\)$", body, re.S)
            require(head is not None, f"unreadable group at line {line}: {body}")
            group = Group(head.group(1), head.group(2).strip().strip('"'), line)
            stack[-1].groups.append(group)
            stack.append(group)
        elif ":" in body:
            key, value = body.split(":", 1)
            stack[-1].attributes.append((key.strip(), value.strip().strip('"'), line))
        else:
            head = re.match(r"(\w+)\s*\((.*)\)$", body, re.S)
            require(head is not None, f"unreadable statement at line {line}: {body}")
            stack[-1].attributes.append((head.group(1), head.group(2).strip(), line))
    require(len(stack) == 1, "unclosed group")
    return root


def liberty_cell(text):
    libraries = read_liberty(text).find("library")
    require(len(libraries) == 1, "no single library group")
    cells = libraries[0].find("cell", "disp_pll")
    require(len(cells) == 1, "no cell disp_pll")
    return libraries[0], cells[0]


def vdda_voltage(library):
    found = [(numbers(value), line) for name, value, line in library.attributes
             if name == "voltage_map" and value.replace(" ", "").startswith("VDDA,")]
    require(len(found) == 1, "no voltage_map for VDDA")
    return found[0][0][-1], found[0][1]


def matching_lines(text, pattern):
    return [number for number, line in enumerate(text.splitlines(), 1) if re.search(pattern, line)]


def single_line(text, pattern, what):
    found = matching_lines(text, pattern)
    require(len(found) == 1, f"{len(found)} lines hold {what}")
    match = re.search(pattern, text.splitlines()[found[0] - 1])
    return match, found[0]


def package_dividers(root):
    text = (root / "rtl" / "rast_pkg.sv").read_text()
    values = {}
    lines = []
    for name in DIVIDERS:
        match, line = single_line(text, rf"PLL_{name.upper()}_RESET\s*=\s*\d+'d(\d+)", f"PLL_{name.upper()}_RESET")
        values[name] = int(match.group(1))
        lines.append(line)
    return values, lines


def model_ports(text):
    ports = set()
    for _, width, name in re.findall(r"^\s*(input|output)\s+logic\s*(\[\d+:\d+\])?\s*(\w+)", text, re.M):
        if width:
            high, low = (int(value) for value in width.strip("[]").split(":"))
            ports |= {f"{name}[{bit}]" for bit in range(low, high + 1)}
        else:
            ports.add(name)
    return ports


# Lines from a begin-end block's first line to its closing end
def block_span(text, first):
    depth = 0
    lines = text.splitlines()
    for number in range(first, len(lines) + 1):
        words = re.findall(r"\b(begin|end)\b", lines[number - 1])
        depth += words.count("begin") - words.count("end")
        if depth == 0 and words:
            return first, number
    raise Mismatch(f"the block at line {first} does not end")

# ------------------------------------------------------------------------------
# Rules, one for each figure and kind of file
# ------------------------------------------------------------------------------

# Each rule raises Mismatch where the file disagrees with the row, and
# returns the lines that carry the figure.


@dataclass
class Project:
    root: Path
    rows: list

    def reference_mhz(self):
        found = [numbers(row.value)[0] for row in self.rows if row.figure == "Reference frequency"]
        require(found, "no reference frequency in the table")
        return found[0]


def reference_sdc(row, text, project):
    match, line = single_line(text, r"create_clock\s+-name\s+ref_clk\s+-period\s+([\d.]+)\s+\[get_ports ref_clk\]",
                              "the ref_clk clock")
    frequency = 1000.0 / float(match.group(1))
    require(close(frequency, numbers(row.value)[0]), f"ref_clk period {match.group(1)} ns is {frequency:.3f} MHz")
    return [line]


def output_sdc(row, text, project):
    match, line = single_line(text, r"create_clock\s+-name\s+clk_pix\s+-period\s+([\d.]+)\s+\[get_pins u_pll/clk_out\]",
                              "the clk_pix clock on u_pll/clk_out")
    frequency = 1000.0 / float(match.group(1))
    require(close(frequency, numbers(row.value)[0]), f"clk_pix period {match.group(1)} ns is {frequency:.3f} MHz")
    return [line]


# The model's half period is evaluated at the reference of the table and the
# reset dividers of the RTL package.
def output_model(row, text, project):
    match, line = single_line(text, r"half_period\s*=\s*([^;]+);", "the half period")
    expression = match.group(1)
    require(re.fullmatch(r"[\w\s.*/()+-]+", expression) is not None, f"unreadable half period {expression}")
    dividers, _ = package_dividers(project.root)
    names = {"ref_period": 1000.0 / project.reference_mhz(), **dividers}
    half = eval(expression, {"__builtins__": {}}, names)
    frequency = 1000.0 / (2.0 * half)
    require(close(frequency, numbers(row.value)[0]),
            f"half period {expression} gives {frequency:.3f} MHz at the reset dividers")
    return [line]


def output_package(row, text, project):
    dividers, lines = package_dividers(project.root)
    require(all(dividers.values()), f"a reset divider is zero: {dividers}")
    frequency = project.reference_mhz() * dividers["fbdiv"] / (dividers["refdiv"] * dividers["outdiv"])
    require(close(frequency, numbers(row.value)[0]), f"reset dividers {dividers} give {frequency:.3f} MHz")
    return lines


def jitter_sdc(row, text, project):
    match, line = single_line(text, r"set_clock_uncertainty\s+-setup\s+([\d.]+)", "the setup uncertainty")
    jitter_ns = numbers(row.value)[0] / 1000.0
    require(float(match.group(1)) >= jitter_ns, f"setup uncertainty {match.group(1)} ns is below the jitter")
    return [line]


def supply_voltage(row, text, project):
    library, _ = liberty_cell(text)
    expected = numbers(row.value)[0]
    voltage, line = vdda_voltage(library)
    nominal, nominal_line = library.attribute("nom_voltage")
    conditions = library.find("operating_conditions")
    require(len(conditions) == 1, "no single operating_conditions group")
    condition, condition_line = conditions[0].attribute("voltage")
    for name, value in (("voltage_map", voltage), ("nom_voltage", nominal), ("operating voltage", condition)):
        require(value is not None and close(float(value), expected), f"{name} {value} V")
    return [nominal_line, condition_line, line]


def supply_current(row, text, project):
    library, cell = liberty_cell(text)
    unit, _ = library.attribute("leakage_power_unit")
    require(unit == "1nW", f"leakage power unit {unit}")
    voltage, _ = vdda_voltage(library)
    total, total_line = cell.attribute("cell_leakage_power")
    groups = cell.find("leakage_power")
    require(len(groups) == 1, "no single leakage_power group")
    related, _ = groups[0].attribute("related_pg_pin")
    value, value_line = groups[0].attribute("value")
    require(related == "VDDA", f"leakage power related to {related}")
    expected = numbers(row.value)[0]
    for name, power in (("cell_leakage_power", total), ("leakage_power", value)):
        require(power is not None, f"no {name}")
        current = float(power) * 1e-6 / voltage
        require(close(current, expected, 0.005), f"{name} {power} nW at {voltage} V is {current:.3f} mA")
    return [total_line, value_line]


def supply_pin_lef(row, text, project):
    _, pins = read_lef(text)
    require("VDDA" in pins, "no PIN VDDA")
    pin = pins["VDDA"]
    require(pin.use == "POWER", f"VDDA is USE {pin.use}")
    require(len(pin.rects) == 1, f"VDDA has {len(pin.rects)} rectangles")
    layer, x1, _, x2, _, _ = pin.rects[0]
    width = re.search(r"([\d.]+) um wide", row.value)
    west = re.search(r"([\d.]+) um from the west edge", row.value)
    wanted = re.search(r"(met\d)", row.value)
    require(width and west and wanted, f"unreadable value {row.value}")
    require(layer == wanted.group(1), f"VDDA on {layer}")
    require(close(x1, float(west.group(1))) and close(x2 - x1, float(width.group(1))),
            f"VDDA strap from x {x1} to {x2}")
    return [pin.start, pin.end]


def supply_pin_lib(row, text, project):
    _, cell = liberty_cell(text)
    groups = cell.find("pg_pin", "VDDA")
    require(len(groups) == 1, "no pg_pin VDDA")
    kind, _ = groups[0].attribute("pg_type")
    require(kind == "primary_power", f"VDDA is {kind}")
    return [groups[0].line]


def halo_python(row, text, project):
    match, line = single_line(text, r"^PLL_HALO\s*=\s*([\d.]+)", "PLL_HALO")
    require(close(float(match.group(1)), numbers(row.value)[0]), f"PLL_HALO {match.group(1)} um")
    return [line]


def halo_tcl(row, text, project):
    placement = matching_lines(text, r"^create_blockage\s+-region\s+\$floorplan_pll_keepout\s*$")
    layers, layer_line = single_line(text, r"^foreach layer \{([^}]*)\}", "the keep-out layers")
    routing = matching_lines(text, r"create_obstruction\s+-region\s+\$floorplan_pll_keepout\s+-layer\s+\$layer")
    span = re.search(r"met(\d) to met(\d)", row.value)
    require(span is not None, f"unreadable value {row.value}")
    first, last = (int(value) for value in span.groups())
    require(len(placement) == 1, "no placement blockage over the PLL keep-out")
    require(layers.group(1).split() == [f"met{k}" for k in range(first, last + 1)],
            f"obstructions on {layers.group(1)}")
    require(len(routing) == 1, "no routing obstruction over the PLL keep-out")
    return placement + [layer_line] + routing


def size_lef(row, text, project):
    size, _ = read_lef(text)
    require(size is not None, "no SIZE")
    width, height = numbers(row.value)[:2]
    require(close(size[0], width) and close(size[1], height), f"SIZE {size[0]} BY {size[1]}")
    return [size[2]]


def size_lib(row, text, project):
    _, cell = liberty_cell(text)
    area, line = cell.attribute("area")
    width, height = numbers(row.value)[:2]
    require(area is not None and close(float(area), width * height), f"area {area} um2")
    return [line]


def signal_pins_lef(row, text, project):
    size, pins = read_lef(text)
    require(size is not None, "no SIZE")
    require("east" in row.value, "only east-edge pins are checked")
    layer = re.search(r"(met\d)", row.value)
    require(layer is not None, f"unreadable value {row.value}")
    signals = [pin for pin in pins.values() if pin.name not in SUPPLY_PINS]
    for pin in signals:
        require(pin.use in ("SIGNAL", "CLOCK"), f"{pin.name} is USE {pin.use}")
        require(pin.rects, f"{pin.name} has no rectangle")
        for rect_layer, _, _, x2, _, line in pin.rects:
            require(rect_layer == layer.group(1) and close(x2, size[0]),
                    f"{pin.name} at line {line} on {rect_layer} ends at x {x2}, not at the east edge {size[0]}")
    ports = model_ports((project.root / "views" / "disp_pll_model.sv").read_text())
    names = {pin.name for pin in signals}
    require(names == ports, f"LEF and model pins differ: {sorted(names ^ ports)}")
    return [min(pin.start for pin in signals), max(pin.end for pin in signals)]


def lock_lib(row, text, project):
    _, cell = liberty_cell(text)
    pins = cell.find("pin", "lock")
    require(len(pins) == 1, "no pin lock")
    arcs = pins[0].find("timing")
    require(len(arcs) == 1, f"lock has {len(arcs)} arcs")
    related, related_line = arcs[0].attribute("related_pin")
    kind, kind_line = arcs[0].attribute("timing_type")
    require(related == "ref_clk" and kind == "rising_edge", f"lock arc from {related}, {kind}")
    return [related_line, kind_line]


def lock_model(row, text, project):
    process, process_line = single_line(text, r"always\s+@\(posedge ref_clk or negedge enable\)", "the lock process")
    _, driver_line = single_line(text, r"assign\s+lock\s*=\s*locked\s*;", "the lock driver")
    first, last = block_span(text, process_line)
    writes = matching_lines(text, r"\blocked\s*<=")
    require(writes and all(first < line <= last for line in writes), "locked is clocked outside the ref_clk process")
    return [process_line, driver_line]


def lock_sdc(row, text, project):
    setup = matching_lines(text, r"^set_max_delay\s.*-through \[get_pins u_pll/lock\]")
    hold = matching_lines(text, r"^set_false_path -hold\s.*-through \[get_pins u_pll/lock\]")
    require(len(setup) == 1 and len(hold) == 1, "lock is not bounded as a crossing")
    return setup + hold


def dividers_lib(row, text, project):
    _, cell = liberty_cell(text)
    lines = []
    for kind, name in [("pin", "enable")] + [("bus", name) for name in DIVIDERS]:
        groups = cell.find(kind, name)
        require(len(groups) == 1, f"no {kind} {name}")
        direction, _ = groups[0].attribute("direction")
        require(direction == "input", f"{name} is {direction}")
        require(not groups[0].find("timing"), f"{name} carries a timing arc")
        lines.append(groups[0].line)
    for pin in cell.groups:
        for arc in pin.find("timing"):
            related, line = arc.attribute("related_pin")
            require(related not in ("enable",) + DIVIDERS, f"arc from {related} at line {line}")
    return lines


def dividers_model(row, text, project):
    watch, watch_line = single_line(text, r"always\s+@\((\w+) or (\w+) or (\w+)\)", "the divider watch")
    require(set(watch.groups()) == set(DIVIDERS), f"watch on {watch.groups()}")
    _, error_line = single_line(text, r"\$error\(\"disp_pll: divider changed while enabled",
                                "the error on a divider change")
    _, enabled_line = single_line(text, r"if \(enable === 1'b1 && enable_before === 1'b1\)", "the enabled test")
    require(watch_line < enabled_line < error_line, "the error is not limited to the enabled PLL")
    return [watch_line, error_line]


RULES = {
    ("Reference frequency", "sdc"):  reference_sdc,
    ("Output frequency", "sdc"):     output_sdc,
    ("Output frequency", "model"):   output_model,
    ("Output frequency", "package"): output_package,
    ("Output jitter", "sdc"):        jitter_sdc,
    ("VDDA nominal", "lib"):         supply_voltage,
    ("VDDA lowest", "lib"):          supply_voltage,
    ("VDDA highest", "lib"):         supply_voltage,
    ("VDDA current", "lib"):         supply_current,
    ("VDDA pin", "lef"):             supply_pin_lef,
    ("VDDA pin", "lib"):             supply_pin_lib,
    ("Halo", "py"):                  halo_python,
    ("Halo content", "tcl"):         halo_tcl,
    ("Size", "lef"):                 size_lef,
    ("Size", "lib"):                 size_lib,
    ("Signal pins", "lef"):          signal_pins_lef,
    ("Lock output", "lib"):          lock_lib,
    ("Lock output", "model"):        lock_model,
    ("Lock output", "sdc"):          lock_sdc,
    ("Divider inputs", "lib"):       dividers_lib,
    ("Divider inputs", "model"):     dividers_model,
}


def file_kind(path):
    if path.endswith("_model.sv"):
        return "model"
    if path.endswith("_pkg.sv"):
        return "package"
    return path.rsplit(".", 1)[-1]

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def check_row(row, project):
    rule = RULES.get((row.figure, file_kind(row.file)))
    require(rule is not None, f"no rule for {row.figure} in a {file_kind(row.file)} file")
    spec = line_spec(row.line)
    names = [row.file.replace("*", corner) for corner in CORNERS] if "*" in row.file else [row.file]
    for name in names:
        path = project.root / name
        require(path.is_file(), f"{name} not found")
        try:
            found = rule(row, path.read_text(), project)
        except Mismatch as error:
            raise Mismatch(f"{name}: {error}")
        require(lines_agree(spec, found), f"{name}: the figure is on lines {sorted(set(found))}, not {row.line}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=Path, default=Path(__file__).resolve().parent.parent)
    args = parser.parse_args()
    root = args.root.resolve()
    doc = root / "doc" / "pll.rst"

    try:
        rows = read_table(doc)
    except (Mismatch, OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    failures = 0
    project = Project(root, rows)
    for row in rows:
        label = f"{row.figure}, {row.file} line {row.line}"
        try:
            check_row(row, project)
            print(f"ok    {label}")
        except Mismatch as error:
            print(f"FAIL  {label}: {error}")
            failures += 1
        except Exception as error:
            print(f"FAIL  {label}: {type(error).__name__}: {error}")
            failures += 1

    missing = [figure for figure in FIGURES if figure not in {row.figure for row in rows}]
    for figure in missing:
        print(f"FAIL  {figure}: not in the table")
    failures += len(missing)

    if failures:
        print(f"FAIL: {failures} of {len(rows) + len(missing)} rows disagree with {doc.relative_to(root)}")
        return 1
    print(f"PASS: {len(rows)} rows of {doc.relative_to(root)} agree with the views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
