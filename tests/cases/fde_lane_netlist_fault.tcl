# One AND gate of the datapath becomes an OR gate.
set block [ord::get_db_block]
set gates [lsort [lmap inst [$block getInsts] {expr {[string match AND2x2_* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]]
set gate [$block findInst [lindex $gates [expr {[llength $gates] / 2}]]]
set master [[$gate getMaster] getName]
$gate swapMaster [[ord::get_db] findMaster [string map {AND2 OR2} $master]]
puts "Fault: [$gate getName] from $master to [[$gate getMaster] getName]"
