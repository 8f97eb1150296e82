# Scan flop swap and chain stitching

# Swap plain flops for scan flops
# The kit's scan flop SDFH has only QN, like DFFHQN, so each swap keeps the flop's function and name. Flops with an
# asynchronous set or reset have no scan twin and stay as they are. SI takes the flop's own D until stitching.
proc swap_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFF} $name]} {
            continue
        }
        if {![regexp {^DFFHQNx([1-3])_(ASAP7_75t_[A-Z]+)$} $name -> drive suffix]} {
            incr kept
            puts "scan: no scan twin for [$inst getName] ($name)"
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_$suffix]
        set inst_name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
        foreach pin {D CLK QN} {
            set net [dict get $nets $pin]
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        [$scan_inst findITerm SI] connect [dict get $nets D]
        incr swapped
    }
    global_connect
    puts "scan: swapped $swapped flops, $kept without a scan twin"
    return $swapped
}

# Find the clock port that reaches a flop, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Stitch the scan flops into chains by location
# Flops are dealt to chains in strips of equal count from west to east. Each chain runs north up the west half of
# its strip and back south down the east half, so it starts and ends near the spine-facing edge. A chain never ends
# on a flop that matches avoid_last (a synchronizer's first stage). Each scan port gets a buffer, which placement
# legalizes afterwards.
proc stitch_scan_chains {chain_count in_pattern out_pattern buffer_master avoid_last} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set domains {}
    foreach inst [$block getInsts] {
        if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
            continue
        }
        set root [clock_root [$inst findITerm CLK]]
        if {$root eq ""} {
            error "scan flop [$inst getName] has no clock port"
        }
        lassign [$inst getLocation] x y
        dict lappend domains $root [list $inst $x $y]
    }
    if {[dict size $domains] != 1} {
        error "the chains of one partition take one clock domain, found: [dict keys $domains]"
    }
    set flops [lsort -integer -index 1 [dict get $domains [lindex [dict keys $domains] 0]]]
    set total [llength $flops]
    set buffer [$db findMaster $buffer_master]
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set strip [lrange $flops $first $last]
        set middle [expr {[llength $strip] / 2}]
        set north [lsort -integer -index 2 [lrange $strip 0 [expr {$middle - 1}]]]
        set south [lsort -integer -decreasing -index 2 [lrange $strip $middle end]]
        set order [concat $north $south]
        foreach pattern $avoid_last {
            while {[string match $pattern [[lindex $order end 0] getName]]} {
                set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
            }
        }

        # Feed the chain from its scan input through a buffer at the pin
        set in_name [format $in_pattern $chain]
        set in_port [$block findBTerm $in_name]
        set previous_net [odb::dbNet_create $block "scan_in_chain_$chain"]
        set in_buffer [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
        [$in_buffer findITerm A] connect [$in_port getNet]
        [$in_buffer findITerm Y] connect $previous_net
        set pin_box [[lindex [$in_port getBPins] 0] getBBox]
        $in_buffer setLocation [$pin_box xMin] [$pin_box yMax]
        $in_buffer setPlacementStatus PLACED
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

        # Drive the scan output through a buffer in place of its tie cell
        set out_name [format $out_pattern $chain]
        set out_net [[$block findBTerm $out_name] getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set tie [$iterm getInst]
                $iterm disconnect
                set still_used 0
                foreach other [$tie getITerms] {
                    if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
                        set still_used 1
                    }
                }
                if {!$still_used} {
                    odb::dbInst_destroy $tie
                }
            }
        }
        set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
        [$out_buffer findITerm A] connect $previous_net
        [$out_buffer findITerm Y] connect $out_net
        lassign [[lindex $order end 0] getLocation] x y
        $out_buffer setLocation $x $y
        $out_buffer setPlacementStatus PLACED
        lappend lengths [llength $order]
        puts "scan: chain $chain $in_name -> $out_name, [llength $order] flops"
    }
    global_connect
    return $lengths
}
