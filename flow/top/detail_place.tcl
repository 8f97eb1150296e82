# Top detailed placement

source [file join [file dirname [info script]] setup.tcl]

open_top_stage 5_stitch
read_sdc $::env(SDC_FUNC)
set_top_wires
set_top_repair

# Buffer long wires and mend slew and load
estimate_parasitics -placement
repair_top_design

# Size and buffer the late lanes
# The margin covers what global routes add to the long lanes over the placement's estimate (about 1.6 times the
# wire load on the partitions' inputs).
router_repair_setup 100

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report
estimate_parasitics -placement
source [file join [file dirname [info script]] landing.tcl]
report_landing $build_dir/reports/6_detail_place.landing.rpt
report_top_timing 6_detail_place
report_design_area

save_stage 6_detail_place
write_def $build_dir/6_detail_place.def
