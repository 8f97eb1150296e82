# Top scan stitching

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. scan.tcl]

open_top_stage 5_global_place
set db [ord::get_db]
set block [ord::get_db_block]

# Spine chains of each clock domain
set domain_chains {clk_core {64 65 66 67 68} clk_reg {69}}

# Sort the scan flops by the clock that reaches them
set domains {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domain_chains $root]} {
        error "scan: flop [$inst getName] is clocked from '$root', which has no spine chain"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $root [list $inst $x $y]
}

# Order a chain's flops
# A chain takes a strip of the die from west to east, runs north up its west half and back south down its east half.
proc chain_order {strip} {
    set middle [expr {[llength $strip] / 2}]
    set north [lsort -integer -index 2 [lrange $strip 0 [expr {$middle - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $strip $middle end]]
    return [concat $north $south]
}

# Stitch one chain from its scan input to its scan output
# The scan output's tie-off is replaced by a buffer beside the last flop, which placement legalizes.
proc stitch_chain {chain order} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set previous_net [$in_port getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_in_$chain"]
        $in_port connect $previous_net
    }
    foreach entry $order {
        set inst [lindex $entry 0]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous_net
        set qn [$inst findITerm QN]
        set previous_net [$qn getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            $qn connect $previous_net
        }
    }
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set inputs [lmap term [$driver getITerms] {
            expr {[$term getSigType] eq "SIGNAL" && [$term isInputSignal] ? $term : [continue]}}]
        set tie_net [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
        odb::dbInst_destroy $driver
        if {$tie_net ne "NULL" && ![llength [lmap term [$tie_net getITerms] {
                expr {[$term isInputSignal] ? $term : [continue]}}]]} {
            foreach term [$tie_net getITerms] {
                odb::dbInst_destroy [$term getInst]
            }
            odb::dbNet_destroy $tie_net
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $order end 0] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain scan_in\[$chain\] -> scan_out\[$chain\], [llength $order] flops"
    return [llength $order]
}

# Deal each domain's flops to its chains in strips of equal count from west to east
dict for {domain chains} $domain_chains {
    if {![dict exists $domains $domain]} {
        error "scan: no scan flops on $domain"
    }
    set flops [lsort -integer -index 1 [dict get $domains $domain]]
    set total [llength $flops]
    set count [llength $chains]
    set lengths {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        lappend lengths [stitch_chain [lindex $chains $index] [chain_order [lrange $flops $first $last]]]
    }
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        error "scan: chains on $domain are not balanced: $lengths"
    }
    puts "scan: $domain chains [join $chains {, }] of $lengths flops"
}

# Remove the buffers that served a scan input before stitching and now drive nothing
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} continue
        set signals [lmap term [$inst getITerms] {expr {[$term getSigType] eq "SIGNAL" ? $term : [continue]}}]
        if {[llength $signals] != 2} continue
        set output [lindex [lmap term $signals {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
        if {$output eq ""} continue
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set found 1
    }
}
puts "scan: removed $removed buffers left driving nothing"
global_connect

save_stage 5_stitch
