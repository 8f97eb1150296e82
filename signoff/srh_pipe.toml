include = "signoff/srh_pipe.limits.toml"
name = "srh_pipe$outline"
design = "designs/srh_pipe.json"

# Base outline by default; -D outline=_reduced for the reduced one
[vars]
outline = ""

[files]
synth = "build/srh_pipe$outline/1_synth.v"
def = "build/srh_pipe$outline/final.def"
gds = "build/srh_pipe$outline/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/srh_pipe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srh_pipe.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after synthesis"

# Partition port budget: half the period on each side of the boundary
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

# Scan ports in shift mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Power from the top's full-rate window
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
