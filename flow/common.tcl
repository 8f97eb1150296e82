# Shared flow setup

set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
set design $::env(DESIGN)
set tap_master TAPCELL_ASAP7_75t_R
set macro_masters {fakeram_256x64 fakeram_256x128}

# Read technology, cells and macros
proc read_physical {} {
    global platform macro_masters
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform/lef/$master.lef
    }
}

# Read slow-corner timing views
# The macros have only a typical view, which the constraints derate.
proc read_timing {} {
    global platform macro_masters
    foreach vt {LVT SLVT RVT} {
        foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                       SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
        }
    }
    foreach master $macro_masters {
        read_liberty $platform/lib/NLDM/$master.lib
    }
}

# Open the checkpoint of an earlier stage
proc open_stage {name} {
    global build_dir
    puts "flow: reading $name"
    read_timing
    read_db $build_dir/$name.odb
}

# Set wire parasitics and routing layers
# Clock wires are estimated on M5, whose resistance is about a third of the platform's default clock estimate.
# The partition routes on M1 to M6 and leaves M7 to the top.
set signal_layers M2-M6
set clock_layers M4-M6
proc set_wires {} {
    global platform signal_layers clock_layers
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Read the mode's constraints
proc read_constraints {mode} {
    read_sdc $::env(SDC_[string toupper $mode])
}

# Bar thin cells, flops without a scan twin, latches and clock gates from repair
proc set_flow_dont_use {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICG*}
}

# Save a stage checkpoint
proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb.tmp
    file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
    puts "flow: wrote $name.odb"
}
