# Placid-GCAL floorplan and scan check

source flow/settings.tcl
set build $::env(GCAL_BUILD)

# take extra cells off the chains
# An ECO's spare flops stay off the chains by design. GCAL_KEEP_OFF names them, with the reset synchronizers.
if {[info exists ::env(GCAL_KEEP_OFF)]} { lappend scan(keep_off) {*}$::env(GCAL_KEEP_OFF) }
set placed [expr {[info exists ::env(GCAL_DB)] ? $::env(GCAL_DB) : "$build/place.odb"}]
read_db $placed

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

# read the open items
# A miss that signoff/pending lists under this level's key for the item, as GCAL_PENDING names it, is
# printed as OPEN with its row and does not fail the check.
set pending {}
if {[info exists ::env(GCAL_PENDING)]} {
    set rows [open signoff/pending]
    while {[gets $rows line] >= 0} {
        if {[regexp {^(\S+)\s+(.*)$} $line -> key reason]} { dict set pending $key $reason }
    }
    close $rows
}

proc result {ok text {item ""}} {
    if {!$ok && $item ne "" && [info exists ::env(GCAL_PENDING)]} {
        set key "$::env(GCAL_PENDING)_$item"
        if {[dict exists $::pending $key]} {
            puts "OPEN $text, listed in signoff/pending as $key"
            return
        }
    }
    puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
    if {!$ok} { incr ::failures }
}
proc um {value} { expr {$value / double($::dbu)} }

# outline
set ratio [expr {double([$die dy]) / [$die dx]}]
result [expr {abs($ratio - $floorplan(aspect)) < 0.005}] [format "outline %.3f x %.3f um, height over width %.4f (target %.2f)" \
    [um [$die dx]] [um [$die dy]] $ratio $floorplan(aspect)]

# utilization at the floorplan
# The floorplan's own DEF gives the synthesized cells and the macros, before taps and repairs.
set area 0.0
set parts [open $build/floorplan.def]
set in_components 0
while {[gets $parts line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        if {$master ne "NULL" && ![string match TAPCELL* $master_name]} {
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
}
close $parts
set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
result [expr {$utilization <= $floorplan(utilization) && $utilization > $floorplan(utilization) - 0.01}] \
    [format "utilization at the floorplan %.2f%% of the core (target %.0f%%, at most one point under)" \
    [expr {100 * $utilization}] [expr {100 * $floorplan(utilization)}]] utilization

# macros
set vis {}
set cluster {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend vis $inst } else { lappend cluster $inst }
}
result [expr {[llength $vis] == 16 && [llength $cluster] == 4}] "[llength $vis] visibility SRAMs and [llength $cluster] others"
set row_ok 1
set orient_ok 1
set channel_ok 1
set order_ok 1
set boxes {}
foreach inst $vis {
    set box [$inst getBBox]
    if {[$box yMax] > [$core yMax] || [$core yMax] - [$box yMax] > 0.048 * $dbu} { set row_ok 0 }
    set index [lindex [regexp -all -inline {\d+} [$inst getName]] end]
    set half [expr {$index >> 3}]
    set pol [expr {($index >> 2) & 1}]
    set expected [expr {$half ? "R0" : "MY"}]
    if {[$inst getOrient] ne $expected} { set orient_ok 0 }
    dict set boxes $index [list [$box xMin] [$box xMax] $pol]
}
foreach index [dict keys $boxes] {
    if {$index >= 8} continue
    lassign [dict get $boxes $index] west_x0 west_x1 pol
    lassign [dict get $boxes [expr {$index + 8}]] east_x0 east_x1
    if {abs([um [expr {$east_x0 - $west_x1}]] - $floorplan(sram_channel)) > 0.06} { set channel_ok 0 }
    foreach other [dict keys $boxes] {
        lassign [dict get $boxes $other] other_x0 other_x1 other_pol
        if {$pol == 0 && $other_pol == 1 && $west_x0 > $other_x0} { set order_ok 0 }
    }
}
result $row_ok "visibility SRAMs stand in one row flush with the north edge of the core"
result $orient_ok "visibility SRAMs face in pairs: half 0 MY, half 1 R0"
result $channel_ok "pin channels are $floorplan(sram_channel) um wide"
result $order_ok "X pairs stand west of Y pairs"
set band_ok 1
foreach inst $cluster {
    set box [$inst getBBox]
    set row_bottom [tcl::mathfunc::min {*}[lmap inst $vis { [$inst getBBox] yMin }]]
    if {[$box yMax] > $row_bottom || [$box yMin] < [$core yMin]} { set band_ok 0 }
    if {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$core xMin] + [$core xMax]) / 2.0) > 0.25 * [$core dx]} { set band_ok 0 }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { set band_ok 0 }
}
result $band_ok "weighted-vector, gain and model SRAMs stand fixed in the middle of the logic band"

# keep-outs
# No standard cell may enter the halo round a macro.
set halo [expr {round($floorplan(halo) * $dbu) - 1}]
set intruders 0
set macro_boxes [lmap inst [concat $vis $cluster] { $inst getBBox }]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macro_boxes {
        if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo &&
            [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} { incr intruders; break }
    }
}
result [expr {$intruders == 0}] "$intruders cells inside the $floorplan(halo) um macro halo"
set keepout [expr {round($floorplan(edge_keepout) * $dbu)}]
set max_level [[$tech findLayer $floorplan(max_layer)] getRoutingLevel]
set edges {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set level [[$box getTechLayer] getRoutingLevel]
    if {[$box xMin] == [$die xMin] && [$box dx] >= $keepout} { dict set edges west $level 1 }
    if {[$box xMax] == [$die xMax] && [$box dx] >= $keepout} { dict set edges east $level 1 }
}
set edge_ok 1
foreach side {west east} {
    for {set level 1} {$level <= $max_level} {incr level} {
        if {![dict exists $edges $side $level]} { set edge_ok 0 }
    }
}
result $edge_ok "routing keep-outs of $floorplan(edge_keepout) um along the west and east edges on M1 to $floorplan(max_layer)"

# pins
set sides_ok 1
set offsets_ok 1
set layer_ok 1
set pin_y {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} { set sides_ok 0; continue }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[regexp {^(vis|res)_in_} $name]} {
        if {[$box xMin] != [$die xMin]} { set sides_ok 0 }
        if {$layer ne $floorplan(stream_layer)} { set layer_ok 0 }
        dict set pin_y $name [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {[regexp {^(vis|res)_out_} $name]} {
        if {[$box xMax] != [$die xMax]} { set sides_ok 0 }
        if {$layer ne $floorplan(stream_layer)} { set layer_ok 0 }
        dict set pin_y $name [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        if {[$box yMin] != [$die yMin]} { set sides_ok 0 }
        if {$layer ne $floorplan(south_layer)} { set layer_ok 0 }
    }
}
dict for {name y} $pin_y {
    if {![string match *_in_* $name]} continue
    set twin [string map {_in_ _out_} $name]
    if {![dict exists $pin_y $twin] || [dict get $pin_y $twin] != $y} { set offsets_ok 0 }
}
set stream_y [lsort -integer [dict values $pin_y]]
set row_bottom [tcl::mathfunc::min {*}[lmap inst $vis { [$inst getBBox] yMin }]]
set middle [expr {([$core yMin] + $row_bottom) / 2.0}]
set centre [expr {([lindex $stream_y 0] + [lindex $stream_y end]) / 2.0}]
result $sides_ok "stream inputs on the west edge, outputs on the east edge, all other pins on the south edge"
result $offsets_ok "each stream output leaves at the height of its input"
result $layer_ok "stream pins on $floorplan(stream_layer), south pins on $floorplan(south_layer)"
result [expr {abs($centre - $middle) < 0.1 * ($row_bottom - [$core yMin])}] \
    [format "stream pins centred at %.2f um, the logic band's middle is %.2f um" [um $centre] [um $middle]]

# pins clear of the straps
# A pin must keep one track pitch and the wide-metal spacing from every strap that runs along it on its own
# layer, or the grid cuts the strap short at the edge and the router may not leave the pin. Stream pins are
# checked against the M6 straps and south pins against M5.
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict lappend straps [[$box getTechLayer] getName] $box
        }
    }
}
set covered {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set across [expr {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]}]
            if {![dict exists $straps [$layer getName]]} continue
            foreach strap [dict get $straps [$layer getName]] {
                set spacing [expr {[$layer getSpacing [expr {min([$strap dx], [$strap dy])}]] + [$layer getPitch]}]
                if {$across && [$strap dx] > [$strap dy]} {
                    set near [expr {[$box yMax] + $spacing > [$strap yMin] && [$box yMin] - $spacing < [$strap yMax]}]
                } elseif {!$across && [$strap dy] > [$strap dx]} {
                    set near [expr {[$box xMax] + $spacing > [$strap xMin] && [$box xMin] - $spacing < [$strap xMax]}]
                } else {
                    set near 0
                }
                if {$near} { lappend covered [$bterm getName]; break }
            }
        }
    }
}
result [expr {[llength $covered] == 0}] "[llength $covered] pins within a track and the wide-metal spacing of a strap on their layer [lrange $covered 0 5]"

# M6 straps reach both abutting edges
set m6_straps [expr {[dict exists $straps M6] ? [dict get $straps M6] : {}}]
set short [lmap strap $m6_straps {
    expr {[$strap xMin] == [$die xMin] && [$strap xMax] == [$die xMax] ? [continue] : [format %.3f [um [$strap yMin]]]}
}]
result [expr {[llength $m6_straps] > 0 && [llength $short] == 0}] \
    "[expr {[llength $m6_straps] - [llength $short]}] of [llength $m6_straps] M6 straps reach the west and east edges [lrange $short 0 5]"

# routing layers
set top_level [[$tech findLayer $floorplan(max_layer)] getRoutingLevel]
set low_level [[$tech findLayer $floorplan(min_layer)] getRoutingLevel]
result [expr {$floorplan(max_layer) eq "M6" && $low_level >= 1 && $low_level <= $top_level}] \
    "signal routing from $floorplan(min_layer) to $floorplan(max_layer), within M1 to M6"
set grid_top 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {[$box isVia]} continue
            set grid_top [expr {max($grid_top, [$layer getRoutingLevel])}]
        }
    }
}
result [expr {$grid_top == 6}] "the power grid ends on M[set grid_top]"

# scan chains
# Each chain is followed back from its scan output through QN and SI, and through buffers and inverters, to
# its scan input. Chains 0 to 15 must hold core_clk flops alone and chain 16 apb_clk flops alone, and the
# last flop of a chain must not take its D from the other clock.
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
set on_chain {}
set chains_ok 1
set domains_ok 1
set ends_ok 1
set lengths {}
for {set chain 0} {$chain < $scan(core_chains) + $scan(apb_chains)} {incr chain} {
    set clock [expr {$chain < $scan(core_chains) ? "core_clk" : "apb_clk"}]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set length 0
    set ended 0
    while {$net ne "NULL" && $length < 100000} {
        if {$scan_in in [$net getBTerms]} { set ended 1; break }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} break
        if {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            set net [[$driver findITerm A] getNet]
            continue
        }
        if {![string match SDF* [[$driver getMaster] getName]] || [dict exists $on_chain [$driver getName]]} break
        if {$length == 0} {
            set feeder [flop_driver [[$driver findITerm D] getNet]]
            if {$feeder ne "" && [clock_source [$feeder findITerm CLK]] ne $clock} { set ends_ok 0 }
        }
        dict set on_chain [$driver getName] $chain
        if {[clock_source [$driver findITerm CLK]] ne $clock} { set domains_ok 0 }
        incr length
        set net [[$driver findITerm SI] getNet]
    }
    if {!$ended || $length == 0} { set chains_ok 0 }
    lappend lengths $length
}
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name]} { incr scan_flops } elseif {[regexp {^DFF} $name]} { lappend plain_flops [$inst getName] }
}
result $chains_ok "[llength $lengths] chains run from scan_in to scan_out, lengths $lengths"
result $domains_ok "chains 0 to [expr {$scan(core_chains) - 1}] hold core_clk flops and chain $scan(core_chains) apb_clk flops"
result $ends_ok "no chain ends on a synchronizer's first stage"
result [expr {[dict size $on_chain] == $scan_flops}] "[dict size $on_chain] of $scan_flops scan flops on a chain"
set stray [lmap name $plain_flops {
    set off 0
    foreach pattern $scan(keep_off) { if {[string match $pattern $name]} { set off 1 } }
    expr {$off ? [continue] : $name}
}]
result [expr {[llength $stray] == 0}] "[llength $plain_flops] flops without scan, all in $scan(keep_off) [lrange $stray 0 4]"

if {$failures} {
    puts "check_floorplan: $failures checks failed on $placed"
    exit 1
}
puts "check_floorplan: all checks passed on $placed"
