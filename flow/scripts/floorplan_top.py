# ==============================================================================
# floorplan_top.py    Settings of the top's SRAM rows, read by floorplan.py
# ==============================================================================

# In a file of their own, so that a change to them reruns the top's
# floorplan and not the lane's, whose stage reads floorplan.py.

# Channels between the SRAMs of a row, and between the two rows (the plan
# asks for at least 60 um). In two columns each channel between the SRAMs
# of a column takes one SRAM's north face and the next one's south face:
# at 66.5 um global route ended with 3,727 tracks of overflow there (run
# top_route_columns_b), at 120 um with none (run top_route_columns_c).
SRAM_CHANNEL       = 120.0
SRAM_ROW_CHANNEL   = 120.0

# The band between the north SRAM row and the lane cluster, for the
# binner, the dispatcher and the south lanes' broadcast registers. At
# 63.8 um the first global route of the cluster floorplan overflowed there
# (run top_route_cluster). 95 um is the most that leaves the south strip
# its 40 um with the rows 60 um apart on the SRAMs' track grid.
DISPATCH_BAND_MIN  = 95.0

# The strip between the south SRAM row and the south core edge
SOUTH_STRIP_MIN    = 40.0

# "rows": two rows of four south of the cluster, flush with the east core
# edge. "east_columns": two columns of four flush with the east core edge,
# the segment store in the west column facing the cluster.
SRAM_ARRANGEMENT   = "east_columns"
