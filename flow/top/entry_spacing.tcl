# Spaced entry lines

set block [ord::get_db_block]
set entry_nets {}

# Space the clock lines 0.3 um on M5, where they rise, and keep them on M4 to M6
# Each line runs through a channel without logic to its first cell, and a timing model holds it as a lumped pin
# capacitance, so the less it couples, the closer the model's driver delay comes to sign-off's. Every layer keeps
# its minimum width, because a wider M5 wire is written as a taper without the rule's spacing.
create_ndr -name clock_entry -spacing {M4 0.048 M5 0.3 M6 0.064 M7 0.5}
foreach port {clk_core clk_reg} {
    set net [[$block findBTerm $port] getNet]
    assign_ndr -ndr clock_entry -net [$net getName]
    lappend entry_nets [$net getName]
    puts "flow: $port routes with the clock-entry rule"
}
router_keep_layers $entry_nets M4-M6

# Give the register port's inputs twice the minimum spacing on M4 to M6
create_ndr -name register_entry -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.5}
set register_inputs 0
foreach port [get_ports -quiet {reg_req reg_write reg_addr[*] reg_wdata[*]}] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    assign_ndr -ndr register_entry -net [$net getName]
    lappend entry_nets [$net getName]
    incr register_inputs
}
if {$register_inputs != 58} {
    error "found $register_inputs register port inputs, not 58"
}
puts "flow: $register_inputs register port inputs route with the register-entry rule"

# Route the other south-edge inputs under the register port's rule on the clocks' layers
# They share the central channel with the clock lines. On the next tracks and on the layers above and below they
# added 8.8 fF to the core clock's line, and packed at the minimum spacing six of them reached 0.35 ns of slew.
set entry_neighbours {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getName] in $entry_nets} continue
    if {[[$bterm getBBox] yMin] == 0} {
        lappend entry_neighbours [$net getName]
    }
}
if {![llength $entry_neighbours]} {
    error "found no other input on the south edge"
}
foreach name $entry_neighbours {
    assign_ndr -ndr register_entry -net $name
}
router_keep_layers $entry_neighbours M4-M6
puts "flow: [llength $entry_neighbours] other south-edge inputs route with the register-entry rule on M4 to M6"
