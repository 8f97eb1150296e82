# Portlaw-SRH top with spine: limits from the specification

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 13,000 cells of the spine
cells = 26000

# The 3% static IR-drop limit is shared: 2.0% here, 1.0% in each pipe
[limits]
ir_drop_pct = 2.0

# The top routes M1 to M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The SRAMs sit inside the partitions, so their power for IR analysis
# (4.0 mW a 256x128, 2.5 mW a 256x64 at full rate) is set in the partition's
# limits, and the top counts each partition with its own run's power.

# Core clock 1.0 GHz in functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Register port clock 100 MHz, asynchronous to the core
[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Descriptors from the parser
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.45]

# Stacks to the header editor
[[timing.port]]
name = "stack_*"
modes = ["func"]
output_ns = [0.0, 0.40]

# Register port, timed on clk_reg
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# One descriptor a cycle on each of eight pipes at 1.0 GHz
[[goal]]
figure = "bench_descriptors_per_ns"
min = 8.0

# West pin to east pin
[[goal]]
figure = "bench_latency_cycles"
max = 20

# Base outline: eight partitions at 52% utilization, three channels, the
# spine and the edge strips (819.50 x 350.46 um); the reduced outline is smaller
[[goal]]
figure = "die_area_um2"
max = 288000
