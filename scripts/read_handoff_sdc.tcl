# Read one hand-off constraint file on the hand-off netlist

set platform $::env(FLOW_HOME)/platforms/asap7
set folder $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

# Read the kit's views and the partition's, as a chip team would
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$master.lef
}
read_lef $folder/srh_pipe.lef
foreach vt {LVT SLVT RVT} {
    foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz
                   SEQ_%_@_nldm_220123.lib SIMPLE_%_@_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt @ $corner] $group]
    }
}
foreach master {fakeram_256x64 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$master.lib
}
read_liberty $folder/srh_pipe_$corner.lib

# Link the top netlist with its parasitics
read_verilog $folder/srh_top.v
link_design srh_top
read_spef $folder/srh_top_$corner.spef

# Read the constraints and time them
puts "handoff-sdc: reading $::env(HANDOFF_SDC)"
read_sdc $::env(HANDOFF_SDC)
report_worst_slack -max
report_worst_slack -min
puts "handoff-sdc: read $::env(HANDOFF_SDC)"
