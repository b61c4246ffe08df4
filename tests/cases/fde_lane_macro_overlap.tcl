# The second SRAM is moved onto the first.
set block [ord::get_db_block]
set srams [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
set first [$block findInst [lindex $srams 0]]
set second [$block findInst [lindex $srams 1]]
$second setPlacementStatus PLACED
$second setOrient [$first getOrient]
$second setLocation {*}[$first getLocation]
