# Netlist and estimated parasitics of an unrouted stage

foreach name {STAGE_DB STAGE_BLOCK_LIB STAGE_NETLIST STAGE_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "flat_timing: FAIL missing input $name"
        exit 1
    }
}
foreach name {STAGE_DB STAGE_BLOCK_LIB} {
    if {![file isfile $::env($name)]} {
        puts "flat_timing: FAIL missing input $::env($name)"
        exit 1
    }
}

# Read the cells, the macros and the block's view at the slow corner
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT RVT} {
    foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz
                   SEQ_%_@_nldm_220123.lib SIMPLE_%_@_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt @ SS] $group]
    }
}
foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_liberty $::env(STAGE_BLOCK_LIB)
read_db $::env(STAGE_DB)

# Estimate the wires from the global routes, as the top's flow does
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing -spef_file $::env(STAGE_SPEF)

# Write the netlist without taps and fillers
set physical {}
foreach vt {R L SL} {
    lappend physical TAPCELL_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $physical $::env(STAGE_NETLIST)
puts "flat_timing: wrote $::env(STAGE_NETLIST) and $::env(STAGE_SPEF) from $::env(STAGE_DB)"
