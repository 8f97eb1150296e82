# Move the second policy row onto the first

set block [ord::get_db_block]
set first [$block findInst u_match.u_row_way0.u_ram]
set second [$block findInst u_match.u_row_way1.u_ram]
$second setPlacementStatus PLACED
$second setLocation [[$first getBBox] xMin] [[$first getBBox] yMin]
