# Spaced entry lines for the clock ports and the register port's inputs
# Sourced by the entry-line ECO (entry.tcl). Release 1.0 was built without it. It gives each entry line its rule,
# leaves the names of their nets in entry_nets, and those of the other south-edge inputs, which are routed again
# around the clock lines under the register port's rule, in entry_neighbours.
#
# The clock ports stand on the south edge at the foot of the central channel, and the register port's inputs on the
# north edge at the foot of the north central channel. The channels carry no logic, so each of these nets runs 117
# to 165 um of wire to its first cell. A timing model holds such a line as one lumped pin capacitance, and the
# less capacitance and resistance the line has, the closer the model's driver delay comes to sign-off's.
#
# The register port's inputs take twice the minimum spacing on M4 to M6, which takes away most of the coupling to
# the channel's other wires. The clock lines take 0.3 um on M5, where they rise: in the reduced outline the scan
# inputs ran on the next tracks but one and on the layers below and above, and added 8.8 fF to the clock core's
# line in sign-off's extraction (14.4 fF in all). The clocks are kept to M4 to M6, so that they rise on M5 alone,
# which reads less resistance per micron than M3 and M7 in sign-off's extraction, and the other south-edge inputs
# are kept to the same layers, so that none runs under or over a clock line. Those inputs take the register port's
# rule as well: packed on M5 at the minimum spacing, six of them reached 0.35 ns of slew at their first cell in
# sign-off, over the 0.32 ns limit, and with twice the spacing they read as in release 1.0. Every layer keeps its
# minimum width:
# a wider wire on M5 is written as a taper, without the rule's spacing, because the cuts under it would have to be
# as wide as the metal.

set block [ord::get_db_block]
set entry_nets {}

create_ndr -name clock_entry -spacing {M4 0.048 M5 0.3 M6 0.064 M7 0.5}
foreach port {clk_core clk_reg} {
    set net [[$block findBTerm $port] getNet]
    assign_ndr -ndr clock_entry -net [$net getName]
    lappend entry_nets [$net getName]
    puts "flow: $port routes with the clock-entry rule"
}
router_keep_layers $entry_nets M4-M6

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

# The other inputs on the south edge share the central channel with the clock lines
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
