# Register landing report

# Span of each lane's four register classes, and how many stand in each strip
# The classes are the groups that global placement fenced.
proc report_landing {file} {
    set block [ord::get_db_block]
    set die_width [um [[$block getDieArea] xMax]]
    set strip [floorplan_value strip_width]
    set report [open $file w]
    set header [format "%-8s %4s %9s %9s %9s %9s %9s %9s %6s %6s %6s" class pipe registers min_x mean_x max_x min_y max_y west spine east]
    puts $report $header
    puts "flow: landing $header"
    foreach group [lsort -dictionary [lmap group [$block getGroups] {$group getName}]] {
        if {![regexp {^(west|retime|result|east)_(\d)$} $group -> class pipe]} continue
        set members [lmap inst [[$block findGroup $group] getInsts] {
            expr {[[$inst getMaster] isSequential] ? $inst : [continue]}
        }]
        set xs [lmap inst $members {um [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]}]
        set ys [lmap inst $members {um [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]}]
        set west 0
        set east 0
        foreach x $xs {
            if {$x < $strip} { incr west }
            if {$x > $die_width - $strip} { incr east }
        }
        set count [llength $xs]
        if {!$count} {
            error "flow: no $class registers found for pipe $pipe"
        }
        set line [format "%-8s %4d %9d %9.1f %9.1f %9.1f %9.1f %9.1f %6d %6d %6d" $class $pipe $count \
            [tcl::mathfunc::min {*}$xs] [expr {[tcl::mathop::+ {*}$xs] / $count}] [tcl::mathfunc::max {*}$xs] \
            [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] \
            $west [expr {$count - $west - $east}] $east]
        puts $report $line
        puts "flow: landing $line"
    }
    close $report
}
