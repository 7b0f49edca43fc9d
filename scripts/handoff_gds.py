# ==============================================================================
# handoff_gds.py    Lane and macro layout inside the top's GDS
# ==============================================================================

import sys

import pya

# Set by klayout -rd
top_path = top_gds  # noqa: F821
lane_path = lane_gds  # noqa: F821
sram_name = sram  # noqa: F821
pll_name = black_box  # noqa: F821


def read(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def shape_counts(layout, cell):
    counts = {}
    for layer in layout.layer_indexes():
        count = cell.shapes(layer).size()
        if count:
            info = layout.get_info(layer)
            counts[(info.layer, info.datatype)] = count
    return counts


def placements(layout, top, name):
    index = layout.cell(name).cell_index()
    return sum(instance.size() for instance in top.each_inst() if instance.cell_index == index)


top_layout = read(top_path)
lane_layout = read(lane_path)
top = top_layout.top_cell()
failures = []

# ------------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------------

merged = top_layout.cell("rast_lane")
own = lane_layout.cell("rast_lane")
if merged is None or own is None:
    sys.exit("FAIL: no rast_lane cell in one of the GDS files")

merged_counts = shape_counts(top_layout, merged)
own_counts = shape_counts(lane_layout, own)
merged_children = merged.child_instances()
own_children = own.child_instances()
print(f"top cell {top.name}, {top.dbbox().width():.3f} x {top.dbbox().height():.3f} um")
print(f"rast_lane in the top: {placements(top_layout, top, 'rast_lane')} placements, "
      f"{merged_children} instances, {sum(merged_counts.values())} shapes on "
      f"{len(merged_counts)} layers, {merged.dbbox().width():.3f} x {merged.dbbox().height():.3f} um")
print(f"rast_lane on its own: {own_children} instances, {sum(own_counts.values())} shapes on "
      f"{len(own_counts)} layers, {own.dbbox().width():.3f} x {own.dbbox().height():.3f} um")

if merged.is_empty() or not merged_counts:
    failures.append("rast_lane is empty in the top's GDS")
if merged_counts != own_counts or merged_children != own_children:
    failures.append("rast_lane in the top differs from the lane's own GDS")
if merged.dbbox() != own.dbbox():
    failures.append("rast_lane's extent differs from the lane's own GDS")
if placements(top_layout, top, "rast_lane") != 4:
    failures.append("the top does not place rast_lane four times")

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

memory = top_layout.cell(sram_name)
if memory is None or memory.is_empty():
    failures.append(f"{sram_name} is missing or empty")
else:
    print(f"{sram_name}: {placements(top_layout, top, sram_name)} placements, "
          f"{sum(shape_counts(top_layout, memory).values())} shapes")

# The PLL is a black box without layout, so its cell is expected empty
pll = top_layout.cell(pll_name)
if pll is None:
    failures.append(f"{pll_name} is not placed")
else:
    state = "empty" if pll.is_empty() else "not empty"
    print(f"{pll_name}: {placements(top_layout, top, pll_name)} placement, {state} (black box)")

for failure in failures:
    print(f"FAIL: {failure}")
sys.exit(1 if failures else 0)
