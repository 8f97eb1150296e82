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
