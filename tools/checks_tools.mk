# Tool commands of the project's own checks

CHECKS_THREADS ?= 4

# Simulator: compiles and runs one testbench in four states without specify blocks
# The scripts fill in {top} and {files} (a file list).
CHECKS_SIM = poppy sim -nospecify --timescale 1ns/1ps --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
             --top {top} -f {files}

# Static timing: runs one OpenROAD-command Tcl script in the router, then exits
CHECKS_STA = laypnr -exit -no_splash -no_init -threads $(CHECKS_THREADS)
