# Router settings of the top flow

# Keep the logic as synthesized
# Repair may size and buffer, never swap pins, rebuild cones or copy gates, so that equivalence holds.
# Cures against switching neighbours are left out, because no limit asks for them and at the top they
# filled the spine with buffers.
proc router_repair_settings {} {
    set_opt_config -keep_logic 1
    set_signoff_parts -noise_cures 0
}

# Mend slew, load and fanout, on the nets of ports under case analysis too
# scan_en is held constant in mission mode, and the repair leaves such nets alone unless told, which left the
# scan enable of some 6,000 flops on a handful of buffers. The margin covers the few per cent by which sign-off's
# extraction reads slews above the router's.
proc router_repair_design {slew_margin} {
    repair_design -case_ports -slew_margin $slew_margin
}

# Repair setup on the failing paths alone, a few cells at a time
# Sizing every cell of the spine together crowded the rows at the partitions' edges and overflowed the routes there.
proc router_repair_setup {margin} {
    repair_timing -setup -few_cells -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -setup_margin $margin
}

# Repair setup and hold on extracted wires, routing the changes again
proc router_repair_routed {hold_margin top_layer} {
    repair_routed_timing -hold_margin $hold_margin -route_args [list -top_routing_layer $top_layer] \
        -repair_args {-few_cells -skip_pin_swap -skip_gate_cloning -skip_buffer_removal} \
        -design_args {-case_ports -slew_margin 15}
}

# List the worst failing paths with where their time goes
proc router_report_failing {file} {
    report_failing_paths -format tsv -slack_max 0 -max_count 50 -file $file
}

# Free the wires of the nets that an ECO changes
# The router's incremental session takes off the wires of every net whose pins change or move, and its detailed
# route goes on from what is left. Destroying those wires whole as well (odb::dbWire_destroy) left each of the
# nets open at a cell pin on M1, so the session is left to do it.
proc router_release_wires {nets} {
    puts "flow: wires of [llength $nets] nets left to the incremental session"
}

# Keep the named nets to a range of routing layers, which the router's own per-net setting holds
proc router_keep_layers {names layers} {
    foreach name $names {
        set_net_routing -layers $layers [get_nets $name]
    }
}

# Detailed route of a metal-only ECO on M1 to M7
# The named nets are routed first and give way last, and antennas are cured with metal alone, so that no cell
# is added.
proc router_route_metal_eco {first_nets drc_report time_limit} {
    detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -output_drc $drc_report \
        -droute_time_limit $time_limit -bridge_antennas -first_nets $first_nets -verbose 1
}
