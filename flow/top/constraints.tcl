# Top constraints for hand-off

source [file join [file dirname [info script]] setup.tcl]

set view $::env(VIEW)
set final_def $::env(VIEW_DEF)
set process [dict get $corner_process $view]
file mkdir $build_dir

# Read the layout at one corner with sign-off's parasitics
puts "flow: reading $final_def and $::env(VIEW_SPEF) at $view"
read_top_physical
read_top_timing $view
read_def $final_def
read_spef $::env(VIEW_SPEF)

# Read the mission-mode constraints with the tree built
# Both modes count their budgets from these arrivals. In shift mode the timer passes no clock through a gate whose
# test enable is held at 1, and sign-off measures the gated registers as in mission mode.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# Early and late rise arrival of a clock at a register's clock pin
proc clock_pin_arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]"
    }
    return [list $early $late]
}

proc read_text {path} {
    set source [open $path]
    set text [read $source]
    close $source
    return $text
}

# Measure each clock that the constraints count port budgets from
# Each budget is resolved against the register nearest the mean arrival, on the side that sign-off's timer takes
# from such a reference: the late arrival for -max and the early one for -min, added to an input delay and taken
# from an output delay.
set arrival_line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$}
set references {}
foreach {line name clock} [regexp -all -inline -line $arrival_line [read_text $::env(SDC_FUNC)]] {
    set words [at_mean_arrival $clock]
    if {[lsearch -exact $words -reference_pin] < 0} {
        error "$clock has no built tree in $final_def"
    }
    set pin [lindex $words end]
    lassign [clock_pin_arrival $clock $pin] early late
    set mean [mean_clock_arrival $clock]
    dict set references $clock [dict create pin [get_full_name $pin] early $early late $late mean $mean]
    puts [format "flow: %s mean %.1f ps, reference %s early %.1f late %.1f" $clock $mean [get_full_name $pin] $early $late]
}
if {![dict size $references]} {
    error "$::env(SDC_FUNC) measures no clock arrival"
}

# Write each mode's constraints with the arrivals in place
set layout_hash [lindex [exec sha256sum $final_def] 0]
foreach mode {func shift} {
    set source_sdc $::env(SDC_[string toupper $mode])
    set target $build_dir/${design}_$process.$mode.sdc
    set sink [open $target.tmp w]
    puts $sink "# $design $mode mode at $process, $::env(OUTLINE) outline"
    puts $sink "# Written by flow/top/constraints.tcl from $source_sdc, with the clock arrivals that the port"
    puts $sink "# budgets count from measured on $final_def after its clock tree was built, with the"
    puts $sink "# parasitics of ${design}_$process.spef in the same hand-off."
    puts $sink "# Layout sha256 $layout_hash"
    set clocks {}
    set first 1
    foreach line [split [string trimright [read_text $source_sdc]] "\n"] {
        if {$first} {
            set first 0
            continue
        }
        if {[regexp {^\s*source\s+\S*signoff\S*} $line]} {
            puts $sink "# Time the clocks through their built tree, on which the arrivals below were measured"
            puts $sink "set_propagated_clock \[all_clocks\]"
            continue
        }
        if {[regexp $arrival_line $line -> name clock]} {
            if {![dict exists $references $clock]} {
                error "$source_sdc counts budgets from $clock, which $::env(SDC_FUNC) does not measure"
            }
            dict set clocks $name $clock
            set reference [dict get $references $clock]
            puts $sink [format "# Arrival of %s at %s, the register nearest the mean of %.2f ps: %.2f ps early, %.2f ps late" \
                $clock [dict get $reference pin] [dict get $reference mean] [dict get $reference early] [dict get $reference late]]
            continue
        }
        if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$} $line \
                -> indent command name side budget ports]} {
            if {![dict exists $clocks $name] || ![string is double -strict $budget]} {
                error "can't resolve this line of $source_sdc: $line"
            }
            set clock [dict get $clocks $name]
            set offset [dict get $references $clock [expr {$side eq "max" ? "late" : "early"}]]
            if {$command eq "set_output_delay"} {
                set offset [expr {-$offset}]
            }
            puts $sink [format "%s%s -clock %s -%s %.2f %s" $indent $command $clock $side [expr {$budget + $offset}] $ports]
            continue
        }
        if {[regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built|_outside\M} $line]} {
            error "can't resolve this line of $source_sdc: $line"
        }
        puts $sink $line
    }
    close $sink

    # Refuse a file that still leans on the sign-off helper
    set written [read_text $target.tmp]
    if {[regexp -line {^.*(signoff|sdc\.tcl|at_mean_arrival|mean_clock_arrival|clock_tree_built|reference_pin).*$} $written found]} {
        error "the resolved constraints still name the sign-off helper: $found"
    }
    file rename -force $target.tmp $target
    puts "flow: wrote [file tail $target]"
}
