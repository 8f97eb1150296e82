# Flat timing across the hierarchy

set failures {}
proc fail {text} {
    global failures
    puts "flat_timing: FAIL $text"
    lappend failures $text
}

# Check the inputs
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : ""}]
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : ""}]
if {$mode ni {func shift} || $corner ni {SS FF}} {
    puts "flat_timing: FAIL FLAT_MODE must be func or shift and FLAT_CORNER SS or FF"
    exit 1
}
set block ""
set inputs {FLAT_DESIGN FLAT_NETLIST FLAT_SPEF FLAT_SDC FLAT_REPORTS}
if {[info exists ::env(FLAT_BLOCK)] && $::env(FLAT_BLOCK) ne ""} {
    set block $::env(FLAT_BLOCK)
    lappend inputs FLAT_BLOCK_NETLIST FLAT_BLOCK_SPEF
}
foreach name $inputs {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "flat_timing: FAIL missing input $name"
        exit 1
    }
    if {$name ni {FLAT_DESIGN FLAT_REPORTS} && ![file isfile $::env($name)]} {
        set kind [expr {[string match *SPEF $name] ? "parasitics file" : "input"}]
        puts "flat_timing: FAIL missing $kind $::env($name) ($name)"
        exit 1
    }
}
set design $::env(FLAT_DESIGN)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
puts "flat_timing: $design, $mode mode at $corner"

# Read the cells, then the macros
# The cells come first, because the first library sets the time unit (ps) that the constraints use.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT RVT} {
    foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz
                   SEQ_%_@_nldm_220123.lib SIMPLE_%_@_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt @ $corner] $group]
    }
}
foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Link both levels' netlists
# No view of the block is read, so each of its instances is linked from its own netlist.
if {$block ne ""} {
    read_verilog $::env(FLAT_BLOCK_NETLIST)
}
read_verilog $::env(FLAT_NETLIST)
if {![link_design -no_black_boxes $design]} {
    puts "flat_timing: FAIL $design does not link: a cell is in no netlist or Liberty file"
    exit 1
}
set instances {}
if {$block ne ""} {
    set instances [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == $block" *] {get_full_name $cell}]]
    if {![llength $instances]} {
        puts "flat_timing: FAIL $design holds no instance of $block"
        exit 1
    }
    puts "flat_timing: [llength $instances] instances of $block: [join $instances {, }]"
}

# Read the parasitics of each level
read_spef $::env(FLAT_SPEF)
foreach instance $instances {
    read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}

# Check that every driven net has parasitics
# Dangling outputs (an adder's unused carry, a buffer with no load) have no wire, so they are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match Found* $pin]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net eq ""} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend bare $pin
    }
}
if {[llength $bare]} {
    fail "[llength $bare] driven nets have no parasitics, [lindex $bare 0] first"
} else {
    puts "flat_timing: every driven net has parasitics"
}

# Read the mode's constraints on the routed clock tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Check for unconstrained endpoints
# check_setup also lists endpoints whose only constraint is a path delay from an unclocked port (the reset pins'
# bound), so an endpoint counts as unconstrained only when no timed path reaches it.
with_output_to_variable gaps {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
set bounded 0
foreach line [split $gaps "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name]} continue
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
        lappend unconstrained $name
        continue
    }
    with_output_to_variable path {report_checks -to $object -path_delay max -format end}
    if {[regexp {\((MET|VIOLATED)\)} $path]} {
        incr bounded
    } else {
        lappend unconstrained $name
    }
}
if {$bounded} {
    puts "flat_timing: $bounded endpoints are timed by a path delay bound alone"
}
if {[llength $unconstrained]} {
    set out [open $reports/unconstrained.rpt w]
    puts $out [join $unconstrained "\n"]
    close $out
    puts [join [lrange $unconstrained 0 9] "\n"]
    fail "$mode mode leaves [llength $unconstrained] endpoints unconstrained, listed in $reports/unconstrained.rpt"
} else {
    puts "flat_timing: every endpoint is constrained"
}

# Summarize setup and hold
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_paths.rpt

# Report the worst paths across a block's boundary
# Every port of a block instance but its clock (clk_core) is a boundary pin, so these are the paths from the top into a block,
# from a block to the top, and from block to block.
set crossing_setup ""
set crossing_hold ""
if {[llength $instances]} {
    set boundary {}
    foreach instance $instances {
        foreach pin [get_pins $instance/*] {
            if {![string match clk* [get_property $pin name]]} {
                lappend boundary $pin
            }
        }
    }
    puts "flat_timing: [llength $boundary] boundary pins"
    report_checks -path_delay max -through $boundary -group_path_count 20 -format end -digits 1 \
        > $reports/crossing_setup_end.rpt
    report_checks -path_delay max -through $boundary -group_path_count 3 -fields {slew cap fanout} -digits 1 \
        > $reports/crossing_setup_paths.rpt
    report_checks -path_delay min -through $boundary -group_path_count 20 -format end -digits 1 \
        > $reports/crossing_hold_end.rpt
    report_checks -path_delay min -through $boundary -group_path_count 3 -digits 1 \
        > $reports/crossing_hold_paths.rpt
    foreach {side file} {setup crossing_setup_paths.rpt hold crossing_hold_paths.rpt} {
        set text [exec cat $reports/$file]
        if {[regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
            set crossing_$side $slack
        }
    }
    puts "flat_timing: worst crossing paths"
    puts [string trimright [exec cat $reports/crossing_setup_end.rpt]]
    puts [string trimright [exec cat $reports/crossing_hold_end.rpt]]
}

# Write the summary line
set summary [format "%-5s %-2s  setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps  tns %10.1f ps" \
    $mode $corner [expr {min(0, $setup_wns)}] $setup_tns [expr {min(0, $hold_wns)}] $hold_tns]
append summary [format "  worst setup %8.1f ps  hold %8.1f ps" $setup_wns $hold_wns]
if {[llength $instances]} {
    append summary "  crossing setup [expr {$crossing_setup eq {} ? {none} : $crossing_setup}]"
    append summary " hold [expr {$crossing_hold eq {} ? {none} : $crossing_hold}]"
}
set out [open $reports/summary.rpt w]
puts $out $summary
close $out
puts "flat_timing: $summary"

# Judge setup and hold
if {$setup_wns < 0} {
    fail "setup misses by [format %.1f [expr {-$setup_wns}]] ps at $corner"
}
if {$hold_wns < 0} {
    fail "hold misses by [format %.1f [expr {-$hold_wns}]] ps at $corner"
}
if {[llength $failures]} {
    puts "flat_timing: FAIL $mode $corner, [llength $failures] faults"
    exit 1
}
puts "flat_timing: PASS $mode $corner"
