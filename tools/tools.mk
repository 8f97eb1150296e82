# Tool commands

# Synthesis: runs a synthesis Tcl script
SYNTH = gatesyn
# Place and route: runs one OpenROAD-command Tcl script, then exits
PNR = laypnr -exit -no_splash -no_init -threads $(THREADS)
# Simulation: compiles and runs a testbench
SIM = poppy sim
# Equivalence: proves a netlist against the RTL
EQUIV = eqcheck
# Threads for each job
THREADS ?= 8

# Synthesis script and equivalence hook
SYNTH_SCRIPT = tools/synth.tcl
EQUIV_SCRIPT = tools/equiv.sh

# Global-route overflow in tracks: the total of the router's final congestion table in a stage log
PNR_OVERFLOW = awk '/Final congestion report/ {table = 1} table && $$1 == "Total" {print $$NF; found = 1; exit} END {exit !found}'
