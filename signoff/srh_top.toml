include = "signoff/srh_top.limits.toml"
design = "designs/srh_top.json"
patience = 3

[files]
synth = "build/srh_top/1_synth.v"
def = "build/srh_top/final.def"
gds = "build/srh_top/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "srh_pipe"
lef = "build/srh_pipe/views/srh_pipe.lef"
gds = "build/srh_pipe/final.gds"
lib = { slow = "build/srh_pipe/views/srh_pipe_SS.lib", typical = "build/srh_pipe/views/srh_pipe_TT.lib", fast = "build/srh_pipe/views/srh_pipe_FF.lib" }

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
