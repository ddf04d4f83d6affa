# ----------------------------------------------------------------------------
# fdp_top.a1.toml : revision a1 ECO views of the top level and its slice
# ----------------------------------------------------------------------------
# The locked limits stay those of a0, since an included file cannot override
# them. The a1 hold uncertainty (10 ps) and data transition limit (70 ps) are
# set by the constraints under FDP_REV=a1, and the slack and electrical checks
# time them from there.
[files]
synth = "build/fdp_top/a0/synth.v"
odb = "build/fdp_top/a1/final.odb"
gds = "build/fdp_top/a1/final.gds"

[[macro]]
name = "fdp_slice"
lef = "build/fdp_slice/a1/fdp_slice.lef"
gds = "build/fdp_slice/a1/final.gds"
lib = { slow = "build/fdp_slice/a1/fdp_slice_slow.lib", typical = "build/fdp_slice/a1/fdp_slice_typ.lib", fast = "build/fdp_slice/a1/fdp_slice_fast.lib" }

# ECO against a0's routed top
[frozen]
start = "build/fdp_top/a0/final.odb"
keep = ["clock_tree", "logic", "pins", "outline"]

# Instances added, resized or moved, as a share of a0's cells
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 2.0
