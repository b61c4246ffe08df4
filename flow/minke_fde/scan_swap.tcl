# Every plain flop of the top becomes the scan flop of the same drive and threshold
# (DFFHQNx* to SDFHx*, both with QN), with its scan enable on scan_en. The lanes are
# hardened and keep their own scan flops. The kit's scan_replace fails on this library,
# so the swap is done on the database. Scan inputs stay open until the chains are
# stitched after the first global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 941 "scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavor]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
        utl::error FLW 942 "no scan flop for [$master getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr plain
    }
}
puts "Scan swap: $swapped flops, $plain plain flops left"
if {$plain > 0} {
    utl::error FLW 943 "$plain flops have no scan twin"
}
