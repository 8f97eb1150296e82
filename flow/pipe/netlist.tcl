# Pipe netlist and DEF of the stitched design

source $::env(FLOW_DIR)/common.tcl

# Read the stitched design
open_stage 5_stitch

# Write netlist without physical cells, and the DEF
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build_dir/5_stitch.v
write_def $build_dir/5_stitch.def
