# ----------------------------------------------------------------------------
# fdp_top.toml : sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = ["signoff/fdp_top.limits.toml", "signoff/fdp_top.$rev.toml"]
name = "fdp_top-$rev"
design = "designs/fdp_top.json"

[vars]
rev = "a0"

# Modes
# FDP_REV gives the constraints the revision's hold uncertainty and transition
# limit.
[[mode]]
name = "func"
sdc = ["constraints/fdp_top_func.sdc"]
vars = { FDP_REV = "$rev" }

[[mode]]
name = "shift"
sdc = ["constraints/fdp_top_shift.sdc"]
vars = { FDP_REV = "$rev" }

# Port drivers, loads and shift-mode budgets
# The specification gives the port delays in func. In shift every port keeps
# at least the link's 400 ps, which the scan tester's 10 ns period allows.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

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
names = ["apb_pprot", "mrsp_write"]
reason = "the interface ignores the APB protection bits, and a response's type comes from its slot, so mrsp_write is not used (Whiting-FDP Interface, section 2)"

# Clock-domain crossings
# The APB handshake and the STATUS fields (Whiting-FDP Specification, section
# 4.1) and the two reset inputs (section 4.2).
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_slave.request", "u_apb.u_master.acknowledge", "u_core_ctrl.core_ready", "u_core_ctrl.epoch"]
reason = "request and acknowledge levels of the four-phase handshake, and the STATUS fields, each bit through a two-flop fdp_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_ctrl.u_core_reset_sync.stage1"]
reason = "core reset pin, asserted and released through a three-flop fdp_reset_sync on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb.u_preset_sync.stage1", "u_core_ctrl.u_apb_reset_sync.stage1"]
reason = "APB reset pin, through a three-flop fdp_reset_sync on pclk for the APB domain and on clk for the epoch"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_slave.request_address", "u_apb.u_slave.request_write", "u_apb.u_slave.request_wdata"]
to = ["u_apb.u_master.held_address", "u_apb.u_master.cfg_write", "u_apb.u_master.cfg_wdata"]
reason = "held in pclk registers from before the request rises until the acknowledge is seen, and loaded in clk by the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_master.answer_rdata", "u_apb.u_master.answer_error"]
to = ["u_apb.u_slave.apb_prdata", "u_apb.u_slave.apb_pslverr"]
reason = "held in clk registers until the request falls, also across a core reset, which does not start a request again that is high through it, and loaded in pclk by the synchronised acknowledge"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_slice[*].u_slice.scan_in"]
reason = "the slices' scan inputs are only shifted in shift mode, where scan_in has its input delay; in func scan_en is 0 inside the slice, which the search does not see through the slice's abstract"
