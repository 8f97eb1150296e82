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

# Read timing views for the named corners (slow, typical, fast)
# The macros have only a typical view, which the constraints derate, so the same view serves every corner.
set corner_process {slow SS typical TT fast FF}
proc read_timing {{corners slow}} {
    global platform macro_masters corner_process
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        set process [dict get $corner_process $corner]
        foreach vt {LVT SLVT RVT} {
            foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz
                           SEQ_%_@_nldm_220123.lib SIMPLE_%_@_nldm_211120.lib.gz} {
                read_liberty {*}$options $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt @ $process] $group]
            }
        }
        foreach master $macro_masters {
            read_liberty {*}$options $platform/lib/NLDM/$master.lib
        }
    }
}

# Open the checkpoint of an earlier stage
proc open_stage {name {corners slow}} {
    global build_dir
    puts "flow: reading $name at [join $corners {, }]"
    read_timing $corners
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

# Summarize setup and hold at each corner, with the clock tree when there is one
proc report_corners {stage corners} {
    global build_dir
    file mkdir $build_dir/reports
    set prefix $build_dir/reports/$stage
    set summary [open ${prefix}_summary.rpt w]
    foreach corner $corners {
        set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach {side check} {max setup min hold} {
            puts $summary [format "%-6s %-5s wns %7.1f ps  tns %9.1f ps  worst %7.1f ps" $corner $check \
                [expr {min(0, [worst_slack -$side {*}$scene])}] [total_negative_slack -$side {*}$scene] \
                [worst_slack -$side {*}$scene]]
        }
        report_checks -path_delay max -group_path_count 5 {*}$scene -fields {slew cap fanout} -digits 1 > ${prefix}_${corner}_setup.rpt
        report_checks -path_delay min -group_path_count 5 {*}$scene -digits 1 > ${prefix}_${corner}_hold.rpt
    }
    close $summary
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
    puts "flow: $stage timing"
    puts [string trimright [exec cat ${prefix}_summary.rpt]]
}

# Summarize the clock tree: register latency at each corner, midway between early and late, and the macros' arrival
proc report_tree {stage clock} {
    global build_dir
    set report [open $build_dir/reports/${stage}_clock.rpt w]
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set times [dict values $pins]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts $report [format "%-6s %d registers, latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
            $corner [llength $times] $low $high $mean [expr {$high - $low}]]
    }
    foreach pin [get_pins -quiet *.u_ram/clk] {
        puts $report [format "macro %s arrives at %.1f ps (latest, all corners)" [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
    close $report
    puts [string trimright [exec cat $build_dir/reports/${stage}_clock.rpt]]
}
