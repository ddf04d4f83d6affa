# ----------------------------------------------------------------------------
# fdp_slice.a1.toml : revision a1 ECO views of the slice
# ----------------------------------------------------------------------------
# The locked limits stay those of a0, since an included file cannot override
# them. The a1 hold uncertainty (10 ps) and data transition limit (70 ps) are
# set by the constraints under FDP_REV=a1, and the slack and electrical checks
# time them from there.
[files]
synth = "build/fdp_slice/a0/synth.v"
odb = "build/fdp_slice/a1/final.odb"
gds = "build/fdp_slice/a1/final.gds"

# ECO against a0's routed slice
[frozen]
start = "build/fdp_slice/a0/final.odb"
keep = ["clock_tree", "logic", "pins", "outline"]

# Instances added, resized or moved, as a share of a0's cells
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 2.0
