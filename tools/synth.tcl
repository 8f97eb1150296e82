# Synthesis of a partition with gatesyn

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set report_dir $::env(SYNTH_REPORTS)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $report_dir

puts "synth: $top, $threads threads"
set_thread_count $threads

# Read the slow-corner cells, LVT, SLVT and RVT, then the macros
# The macros come last because the first library sets the time unit (ps).
set libraries {}
foreach vt {LVT SLVT RVT} {
    foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                   SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz} {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
    }
}
foreach macro {fakeram_256x64 fakeram_256x128} {
    lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
    read_liberty $library
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef

# Bar cells that the flow cannot take
# DFFHQx4 has no scan twin, so barring it keeps every flop swappable for SDFH after the floorplan, where the scan flops
# come in. The fractional drives (xp) crowd the pins, and the clock gates stay the wrappers' ICGx1.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Register policy
# Registers keep their names and polarity so that the sign-off RTL check and the equivalence check pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the RTL
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    set parameters $::env(SYNTH_PARAMETERS)
}
set options [list -top $top]
foreach parameter $parameters {
    puts "synth: parameter override $parameter"
    lappend options -parameter $parameter
}
read_rtl {*}$options {*}$::env(SYNTH_RTL)
link_design $top

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Map
set synth_options {}
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
    file delete -force $::env(SYNTH_STAGES)
    lappend synth_options -stages $::env(SYNTH_STAGES)
}
synthesize -effort medium {*}$synth_options

# Write netlist and reports
write_netlist $netlist
report_results
report_results > $report_dir/synth_results.rpt
report_cell_usage -flat > $report_dir/synth_cells.rpt
report_design_area > $report_dir/synth_area.rpt
report_checks -path_count 20 > $report_dir/synth_timing.rpt
puts "synth: wrote $netlist"
