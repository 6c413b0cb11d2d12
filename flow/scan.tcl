# Placid-GCAL scan flop swap

source flow/libraries.tcl
set build $::env(GCAL_BUILD)
read_db $build/pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# swap the flops for their scan twins
# Each flop gets the scan flop of the same drive and threshold. D, CLK and QN keep their nets, SE joins
# scan_en, and SI stays open until the chains are stitched after a first placement. The reset
# synchronizers keep their plain flops and stay off the chains.
set twins [dict create {*}$scan(swap)]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(\w+?)_ASAP7_75t_(\w+)$} [$master getName] -> kind flavour]} continue
    if {![dict exists $twins $kind]} {
        if {[$master isSequential] && ![string match ICG* $kind]} { lappend kept [$inst getName] }
        continue
    }
    set name [$inst getName]
    set off 0
    foreach pattern $scan(keep_off) { if {[string match $pattern $name]} { set off 1 } }
    if {$off} {
        lappend kept $name
        continue
    }
    set twin [$db findMaster [dict get $twins $kind]_ASAP7_75t_$flavour]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { if {$net ne "NULL"} { [$inst findITerm $pin] connect $net } }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops, [llength $kept] sequential cells kept off the chains"
foreach name [lsort $kept] { puts "scan: kept off $name" }

# save
write_db $build/scan.odb
write_def $build/scan.def
puts "scan: done"
