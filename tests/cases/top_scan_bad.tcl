# Spine chain broken at one flop

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match u_lane3.result_stack_q* [$inst getName]] && [regexp {^SDFH} [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}
