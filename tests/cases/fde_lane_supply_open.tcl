# The first SRAM loses its power connection.
set block [ord::get_db_block]
set srams [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
[[$block findInst [lindex $srams 0]] findITerm VDD] disconnect
