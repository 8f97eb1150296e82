# Portlaw-SRH pipe partition: limits from the specification

kind = "block"
kit = "asap7"

# Ceiling: twice the 10,500 cells of one pipe at two binding-SID stages
# (first planned at 23,000, corrected at the first synthesis)
cells = 21000

# The 3% static IR-drop limit is shared: 1.0% here, 2.0% at the top
[limits]
ir_drop_pct = 1.0

# Partitions route M1 to M6; M7 belongs to the top, M8 and M9 to power
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Macro power for IR analysis at full rate
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5

# Core clock 1.0 GHz in functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Base outline at 52% utilization (185.22 x 125.28 um); the reduced outline is smaller
[[goal]]
figure = "die_area_um2"
max = 23300
