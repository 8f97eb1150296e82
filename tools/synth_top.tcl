# Synthesis of the top with gatesyn

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set report_dir $::env(SYNTH_REPORTS)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $report_dir

puts "synth: $top, $threads threads"
set_thread_count $threads

# Read the slow-corner cells, then the partition's view
# The partition comes last because the first library sets the time unit (ps).
set libraries {}
foreach vt {LVT SLVT RVT} {
    foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                   SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz} {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
    }
}
lappend libraries $::env(PIPE_LIB)
foreach library $libraries {
    read_liberty $library
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef

# Bar cells the layout cannot use
# DFFHQx4 has no scan twin, so it is barred to keep every flop swappable to SDFH after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Register policy
# Registers keep their names and polarity so that the sign-off RTL check and the equivalence check pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the spine RTL
# The partitions are instances of their view's cell, so their RTL is not read here.
read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Map
synthesize -effort medium

# Write netlist and reports
write_netlist $netlist
report_results
report_results > $report_dir/synth_results.rpt
report_cell_usage -flat > $report_dir/synth_cells.rpt
report_design_area > $report_dir/synth_area.rpt
report_checks -path_count 20 > $report_dir/synth_timing.rpt
puts "synth: wrote $netlist"
