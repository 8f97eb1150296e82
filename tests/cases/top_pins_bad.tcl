# East pins of two pipes swapped and a west pin above the reduced height

set block [ord::get_db_block]
proc move_pin {name x y} {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set layer [$box getTechLayer]
    set pin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
}
set top [[$block getDieArea] yMax]
set east [[$block getDieArea] xMax]
move_pin {stack_valid[0]} [expr {$east - 200}] [expr {$top / 2 + 40000}]
move_pin {desc_valid[7]} 0 [expr {$top - 2000}]
