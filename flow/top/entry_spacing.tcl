# Spaced entry lines for the clock ports and the register port's inputs
# Sourced by the entry-line ECO (entry.tcl). Release 1.0 was built without it. It gives each entry line its rule
# and leaves the names of their nets in entry_nets.
#
# The clock ports stand on the south edge at the foot of the central channel, and the register port's inputs on the
# north edge at the foot of the north central channel. The channels carry no logic, so each of these nets runs 117
# to 165 um of wire to its first cell. A timing model holds such a line as one lumped pin capacitance, and the
# less capacitance and resistance the line has, the closer the model's driver delay comes to sign-off's. Twice the
# minimum spacing on M4 to M6 takes away most of the coupling to the channel's other wires. M7 reads more
# resistance per micron than M5 in sign-off's extraction, so its spacing is made large enough that the router keeps
# the vertical runs on M5. On M5 the clock wires take 0.072 um, three times the minimum width, which covers the
# register clock's pin; M5 takes rectangles only, so a wire wider than a pin that it overlaps in part breaks the
# rule, and the clock core's pin on M3 keeps its wire at the minimum width for the same reason.

set block [ord::get_db_block]
set entry_nets {}

create_ndr -name clock_entry -width {M5 0.072} -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.5}
foreach port {clk_core clk_reg} {
    set net [[$block findBTerm $port] getNet]
    assign_ndr -ndr clock_entry -net [$net getName]
    lappend entry_nets [$net getName]
    puts "flow: $port routes with the clock-entry rule"
}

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
