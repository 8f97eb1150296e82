# Partition layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Frame the die with a small margin
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set area [list -2 -2 [expr {[$die xMax] / $scale + 2}] [expr {[$die yMax] / $scale + 2}]]

# Draw the routed layout without the supply straps, which would hide the cells
set draw {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    save_image -area $area -resolution 0.25 $::env(PICTURE_FILE)
}
gui::show $draw false
puts "flow: wrote $::env(PICTURE_FILE)"
