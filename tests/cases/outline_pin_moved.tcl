# Move one descriptor pin a track east

set bpin [lindex [[[ord::get_db_block] findBTerm {in_data[5]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shape [list [expr {[$box xMin] + 48}] [$box yMin] [expr {[$box xMax] + 48}] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer {*}$shape
