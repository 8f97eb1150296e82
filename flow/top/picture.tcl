# Top layout pictures

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PIPE_LEF)
read_def $::env(PICTURE_DEF)
set view [expr {[info exists ::env(PICTURE_VIEW)] ? $::env(PICTURE_VIEW) : "floorplan"}]

# Route again for the congestion map
# The router's own checkpoint cannot be read here, so the map comes from a global route of the placed DEF
# with the flow's layers and adjustment; the flow's report holds the figures.
if {$view eq "congestion"} {
    source $platform/openRoad/make_tracks.tcl
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -allow_congestion
}

# Frame the die with its pins, or the east end for a close look at the cells
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [$block getDbUnitsPerMicron]
set die_width [expr {[$die xMax] / double($scale)}]
set die_height [expr {[$die yMax] / double($scale)}]
set area [list -12 -12 [expr {$die_width + 12}] [expr {$die_height + 12}]]
if {$view eq "east"} {
    set area [list [expr {$die_width - 70}] 90 $die_width [expr {$die_height - 90}]]
}

# Draw in an offscreen window, with the supply nets hidden and the cells shown as density or as cells
set draw {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Blockages/Placement" visible true
    switch $view {
        density {
            gui::set_heatmap Placement GridX 5
            gui::set_heatmap Placement GridY 5
            gui::set_heatmap Placement ShowLegend 1
            gui::set_display_controls "Heat Maps/Placement Density" visible true
        }
        congestion {
            gui::set_heatmap Routing GridX 5
            gui::set_heatmap Routing GridY 5
            gui::set_heatmap Routing ShowLegend 1
            gui::set_display_controls "Heat Maps/Routing Congestion" visible true
        }
    }
    save_image -area $area -resolution [expr {$view eq "east" ? 0.05 : 0.4}] $::env(PICTURE_FILE)
}
gui::show $draw false
puts "flow: wrote $::env(PICTURE_FILE)"
