# Partition turned and a cell in a channel

set block [ord::get_db_block]
set turned [$block findInst u_pipe5]
$turned setPlacementStatus PLACED
$turned setOrient MX
$turned setPlacementStatus FIRM
set pipe [[$block findInst u_pipe0] getBBox]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "TAPCELL_ASAP7_75t_R"} {
        $inst setLocation [expr {[$pipe xMax] + 2000}] 50000
        break
    }
}
