include = ["signoff/srh_top.limits.toml", "signoff/srh_top$outline.power.toml", "signoff/srh_top$outline.goals.toml"]
name = "srh_top$outline"
design = "designs/srh_top.json"
patience = 3

# Base outline by default; -D outline=_reduced for the reduced one
# Release 1.2's layout by default; -D layout=entry for release 1.1's, -D layout=eco for release 1.0's
[vars]
outline = ""
layout = "release12"

[files]
synth = "build/srh_top/1_synth.v"
def = "build/srh_top$outline/$layout/final.def"
gds = "build/srh_top$outline/$layout/final.gds"

# Release 1.2 lays the spine out again inside release 1.1's outline: the pins, their order and the outline stay as in
# release 1.1's routed layout of the same outline, which make builds ahead of release 1.2's.
[frozen]
start = "build/srh_top$outline/entry/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.2 recovers area and power in the spine of the signed-off release 1.1 top, whose outline and pins the chip has"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "srh_pipe"
lef = "build/srh_pipe$outline/views/srh_pipe.lef"
gds = "build/srh_pipe$outline/final.gds"
lib = { slow = "build/srh_pipe$outline/views/srh_pipe_SS.lib", typical = "build/srh_pipe$outline/views/srh_pipe_TT.lib", fast = "build/srh_pipe$outline/views/srh_pipe_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/srh_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srh_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after synthesis"

# Scan ports: a short budget in mission mode, where they carry nothing
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Scan ports in shift mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port: the drive and load of the neighbours, and in shift mode the mission budgets
[[timing.port]]
name = "*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# Handshake levels of the register port, each through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_level", "u_broadcast.cpl_level"]
reason = "the request and completion levels of the four-phase handshake between the register port's halves"

# Each reset seen as a level in the other clock's domain
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_reg_n"]
to = ["u_reg_port.u_core_reset_sync.stage1", "u_broadcast.u_reg_reset_sync.stage1"]
reason = "each domain learns of the other's reset through a plain two-flop synchronizer and clears its own logic synchronously"

# Reset synchronizers of the two domains
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "asynchronous assertion, release after two clk_core edges"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_port.u_reset_sync.stage1", "u_reg_port.u_reset_sync.stage2"]
modes = ["func"]
reason = "asynchronous assertion, release after two clk_reg edges"

# Operation and completion words held by the handshake
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.req_write", "u_reg_port.req_addr", "u_reg_port.req_wdata", "u_reg_port.req_phase"]
reason = "held stable while the request level is 1, and copied by the core half only after that level has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_broadcast.cpl_rdata", "u_broadcast.cpl_phase"]
reason = "held stable while the completion level is 1, and taken by the register half only after that level has passed its synchronizer"

# Power from the full-rate window of the workload
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

