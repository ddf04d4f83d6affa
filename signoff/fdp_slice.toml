# ----------------------------------------------------------------------------
# fdp_slice.toml : sign-off configuration of the hardened slice
# ----------------------------------------------------------------------------
include = ["signoff/fdp_slice.limits.toml", "signoff/fdp_slice.$rev.toml"]
name = "fdp_slice-$rev"
design = "designs/fdp_slice.json"

[vars]
rev = "a0"

# Modes
# FDP_REV gives the constraints the revision's hold uncertainty and transition
# limit.
[[mode]]
name = "func"
sdc = ["constraints/fdp_slice_func.sdc"]
vars = { FDP_REV = "$rev" }

[[mode]]
name = "shift"
sdc = ["constraints/fdp_slice_shift.sdc"]
vars = { FDP_REV = "$rev" }

# Port budgets
# Every slice port is registered inside the slice and every top signal to or
# from a slice in the top. The top's corridor, up to two slice widths of
# repeated wire, takes 600 ps of the cycle and leaves the rest to the slice
# (Whiting-FDP Specification, section 8.8).
[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Memories
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# Structure
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no synchroniser or reset bypass, since its reset comes from the top's synchronised core reset; the port keeps the slice's test pins equal to the top's wiring"
