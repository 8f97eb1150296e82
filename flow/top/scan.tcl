# Top scan flop swap

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. scan.tcl]

open_top_stage 4_pdn
set db [ord::get_db]
set block [ord::get_db_block]

# Swap the spine's flops
swap_scan_flops scan_en

# Give the synchronizers back their plain flops
# Their stages must not shift, so that a chain never ends on a first stage and no scan path
# crosses between the clocks through them.
set synchronizer_stages {*_sync.stage1* *_sync.stage2*}
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^SDFHx([1-3])_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> drive suffix]} continue
    if {![llength [lmap pattern $synchronizer_stages {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set plain [odb::dbInst_create $block [$db findMaster DFFHQNx${drive}_$suffix] $name]
    foreach pin {D CLK QN} {
        if {[dict get $nets $pin] ne "NULL"} {
            [$plain findITerm $pin] connect [dict get $nets $pin]
        }
    }
    incr restored
}
global_connect
puts "scan: $restored synchronizer flops kept plain"

# Check that every other plain flop was swapped
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx} [[$inst getMaster] getName]]} {
        set name [$inst getName]
        if {![llength [lmap pattern $synchronizer_stages {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
            error "scan: flop $name was not swapped"
        }
    }
}

save_stage 4_scan
