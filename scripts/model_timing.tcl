# Port slacks of a timing model

set corner $::env(MODEL_CORNER)
set ideal_driver $::env(MODEL_IDEAL_DRIVER)

# Read the driver's cells and the model
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_liberty $::env(MODEL_LIB)
read_verilog $::env(MODEL_WRAPPER)
link_design $::env(MODEL_TOP)

# Read the constraints
# For the ideal-driver case the data inputs lose their driving cell. The clock ports keep theirs, because the
# resolved budgets count from clock arrivals that were measured with it.
set source [open $::env(MODEL_SDC)]
set text [read $source]
close $source
set drivers {}
if {$ideal_driver} {
    set kept {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*set_driving_cell\M} $line]} {
            lappend drivers [lrange $line 0 end-1]
            continue
        }
        lappend kept $line
    }
    if {![llength $drivers]} {
        error "$::env(MODEL_SDC) has no set_driving_cell line to take off the data inputs"
    }
    set text [join $kept "\n"]
}
set copy $::env(MODEL_WORK)/constraints.sdc
set sink [open $copy w]
puts $sink $text
close $sink
read_sdc $copy
if {[llength $drivers]} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach pin [get_property $clock sources] {
            lappend clock_ports [get_ports [get_full_name $pin]]
        }
    }
    foreach words $drivers {
        {*}$words $clock_ports
    }
}

# Worst setup and hold slack of every port
# A path group of its own (a bound on a crossing or a reset) counts with the clocked ones.
proc worst_slack {side args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set sink [open $::env(MODEL_OUT) w]
set count 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set setup [worst_slack max -from $port]
        set hold [worst_slack min -from $port]
    } else {
        set setup [worst_slack max -to $port]
        set hold [worst_slack min -to $port]
    }
    puts $sink [join [list $name $direction $setup $hold] "\t"]
    incr count
}
close $sink
puts "model: $count ports timed at $corner"
