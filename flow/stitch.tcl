# Placid-GCAL scan stitch

source flow/libraries.tcl
set build $::env(GCAL_BUILD)
read_db $build/gplace.odb

set block [ord::get_db_block]

# Follow a clock pin back through clock gates and buffers to its clock port.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
        if {$driver eq ""} break
        set through [$driver findITerm CLK]
        if {$through eq "NULL"} { set through [$driver findITerm A] }
        if {$through eq "NULL"} break
        set net [$through getNet]
    }
    return ""
}

# Return the flop that drives a net through buffers and inverters, or nothing.
proc flop_driver {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        if {[string match {*DF*} [[$driver getMaster] getName]]} { return $driver }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# sort the scan flops by clock
set flops {core_clk {} apb_clk {}}
set domain {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $flops $source]} { error "stitch: [$inst getName] is clocked from '$source'" }
    dict lappend flops $source $inst
    dict set domain [$inst getName] $source
}
puts "stitch: [llength [dict get $flops core_clk]] core_clk flops, [llength [dict get $flops apb_clk]] apb_clk flops"

# find the synchronizer first stages
# A first stage takes its D from a flop of the other clock, through buffers and inverters at most. Its second stage is the flop of its own
# clock that its QN feeds, and follows it in the chain, so that no chain ends on a first stage and a first
# stage feeds nothing but its second stage.
set feeder {}
foreach inst [concat {*}[dict values $flops]] {
    set source [flop_driver [[$inst findITerm D] getNet]]
    if {$source ne "" && [dict exists $domain [$source getName]]} { dict set feeder [$inst getName] $source }
}
set first_stages {}
dict for {name source} $feeder {
    if {[dict get $domain [$source getName]] ne [dict get $domain $name]} { dict set first_stages $name 1 }
}
set second_stage {}
foreach inst [concat {*}[dict values $flops]] {
    if {![dict exists $feeder [$inst getName]]} continue
    set source [dict get $feeder [$inst getName]]
    if {[dict exists $first_stages [$source getName]] && ![dict exists $first_stages [$inst getName]]} {
        dict set second_stage [$source getName] $inst
    }
}
puts "stitch: [dict size $first_stages] synchronizer first stages, [dict size $second_stage] of them with a second stage"

# cut the core flops into columns
# Each chain takes one column of the die, climbs its west half and comes down its east half, so that both
# ends lie near the scan pins on the south edge. Chains are numbered from west to east like their pins.
proc location {inst} { lassign [$inst getLocation] x y; return [list $x $y $inst] }
proc serpentine {insts} {
    set spots [lsort -integer -index 0 [lmap inst $insts { location $inst }]]
    set half [expr {[llength $spots] / 2}]
    set up [lsort -integer -index 1 [lrange $spots 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $spots $half end]]
    return [lmap spot [concat $up $down] { lindex $spot 2 }]
}
# Return the clock gate or port that clocks a flop, through clock buffers.
proc clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
        if {$driver eq ""} break
        if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
        set through [$driver findITerm A]
        if {$through eq "NULL"} break
        set net [$through getNet]
    }
    return ""
}

# Chain a column gate by gate, each gate's flops in a serpentine of their own. A scan input fed from a flop
# behind another gate sits on another branch of the tree and needs hold buffers in shift, so a chain that keeps
# each gate's flops together needs them only where it changes gate. The gates are taken from north to south by
# the mean height of their flops, so that the chain ends at the southernmost gate, near its scan output on the
# south edge, and its long wire is the scan input's, which the functional bound of the scan pins times against
# the later clock of the first flop. A chain that ended at the northernmost gate left a long wire at its scan
# output, which missed that bound once a host's clock insertion came before the macro's.
proc gate_groups {insts} {
    set groups {}
    foreach inst $insts { dict lappend groups [clock_gate $inst] $inst }
    set order {}
    dict for {gate members} $groups {
        set total 0
        foreach inst $members { incr total [lindex [$inst getLocation] 1] }
        lappend order [list [expr {$total / [llength $members]}] $gate]
    }
    set sequence [lreverse [lsort -integer -index 0 $order]]
    set chain {}
    foreach entry $sequence {
        lappend chain {*}[serpentine [dict get $groups [lindex $entry 1]]]
    }
    puts "stitch: a column of [llength $insts] flops behind [dict size $groups] clock gates or ports"
    return $chain
}

set core_spots [lsort -integer -index 0 [lmap inst [dict get $flops core_clk] { location $inst }]]
set count [llength $core_spots]
set chains {}
for {set chain 0} {$chain < $scan(core_chains)} {incr chain} {
    set first [expr {$chain * $count / $scan(core_chains)}]
    set last [expr {($chain + 1) * $count / $scan(core_chains) - 1}]
    set column [lmap spot [lrange $core_spots $first $last] { lindex $spot 2 }]
    if {[info exists scan(order)] && $scan(order) eq "gate"} {
        lappend chains [gate_groups $column]
    } else {
        lappend chains [serpentine $column]
    }
}
lappend chains [serpentine [dict get $flops apb_clk]]

# put each second stage behind its first stage
dict for {name next} $second_stage {
    set chains [lmap chain $chains { lsearch -all -inline -not -exact $chain $next }]
    set index 0
    foreach chain $chains {
        set at [lsearch -exact [lmap inst $chain { $inst getName }] $name]
        if {$at >= 0} { lset chains $index [linsert $chain [expr {$at + 1}] $next] }
        incr index
    }
}

# wire the chains
set index 0
foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set previous [$scan_in getNet]
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} { $qn connect [odb::dbNet_create $block "[$inst getName]_scan_qn"] }
        set previous [$qn getNet]
    }

    # Drop the tie that held the scan output low, and its buffers, as they lose their last load.
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads [lmap iterm [$old getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads]} break
        set driver ""
        foreach iterm [$old getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        odb::dbNet_destroy $old
        if {$driver eq ""} break
        set input [$driver findITerm A]
        set old [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
    }

    set ends [lmap inst [list [lindex $chain 0] [lindex $chain end]] { $inst getName }]
    puts "stitch: chain $index of [llength $chain] flops on [dict get $domain [lindex $ends 0]], from [lindex $ends 0] to [lindex $ends 1]"
    incr index
}

# list the chains for the shift test
set list [open $build/scan_chains.txt w]
set index 0
foreach chain $chains {
    foreach inst $chain { puts $list "$index [$inst getName]" }
    incr index
}
close $list

# save
write_db $build/stitch.odb
write_def $build/stitch.def
puts "stitch: done"
