# Top constraints for the layout

# Read the functional constraints with ideal drivers for hold at the data inputs
# Hold is timed and repaired as the block's timing models are written, without a driver at any data input, so
# that the block is hold-clean at its boundary behind any neighbour. Setup and slew keep the drivers of the
# constraints, and so do the clock ports at both edges, because an ideal clock port on early timing alone would
# widen every hold check inside by the driver's delay. A driver once set stays for the session, so every read
# in a stage goes through here.
proc read_top_constraints {} {
    global build_dir
    set source [open $::env(SDC_FUNC)]
    set text [read $source]
    close $source
    set drivers [regexp -all -inline -line {^\s*set_driving_cell\M.*$} $text]
    if {![llength $drivers]} {
        error "$::env(SDC_FUNC) has no set_driving_cell line to move to late timing"
    }
    regsub -all -line {^(\s*set_driving_cell)\M} $text {\1 -max} text

    # Give every input's late budget, in release 1.2, the margin by which sign-off reads input paths below the router
    # Sign-off timed a scan input 17 ps slower through its port driver than the router, and the port budgets'
    # reference register 13 ps later, so the layout takes each late input delay 30 ps longer.
    if {[info exists ::env(RELEASE)] && $::env(RELEASE) eq "1.2"} {
        set lines {}
        set widened 0
        foreach line [split $text "\n"] {
            if {[regexp {^(\s*set_input_delay\s.*-max\s+)(\d+)(\s.*)$} $line -> head value tail]} {
                set line "$head[expr {$value + 30}]$tail"
                incr widened
            }
            lappend lines $line
        }
        if {$widened == 0} {
            error "$::env(SDC_FUNC) has no late input delay to widen"
        }
        set text [join $lines "\n"]
    }
    set file $build_dir/srh_top.func.layout.sdc
    set sink [open $file w]
    puts $sink "# Written by flow/top/layout_constraints.tcl from $::env(SDC_FUNC), with the port drivers on late timing alone"
    if {[info exists widened]} {
        puts $sink "# Every late input delay is 30 ps longer than in $::env(SDC_FUNC), for release 1.2's layout stages alone"
    }
    puts -nonewline $sink $text
    close $sink
    read_sdc $file

    # Drive the clock ports on early timing as well
    set clock_ports {}
    foreach clock [all_clocks] {
        lappend clock_ports {*}[get_property $clock sources]
    }
    foreach line $drivers {
        if {![regexp {^\s*set_driving_cell\s+(.*\S)\s+\S+\s*$} $line -> options]} {
            error "can't read the driver options of '$line'"
        }
        set_driving_cell -min {*}$options $clock_ports
    }
}
