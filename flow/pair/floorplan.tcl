# Placid-GCAL pair floorplan

source flow/pair/common.tcl
read_physical
read_verilog $pair(netlist)
link_design $pair(top)
read_sdc $pair(sdc)
set_wire_values

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set copy_master [[ord::get_db] findMaster $pair(block)]
set copy_width [expr {[$copy_master getWidth] / double($dbu)}]
set copy_height [expr {[$copy_master getHeight] / double($dbu)}]

# size the outline
# Two copies side by side, with the strips on the west, east and south. Rows cover the whole die and are
# cut around the copies.
set west $floorplan(west_strip)
set south $floorplan(south_strip)
set width [expr {$west + 2 * $copy_width + $floorplan(east_strip)}]
set height [expr {$south + $copy_height}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $floorplan(site)
source $pair(platform)/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, copies of %.3f x %.3f um" $width $height $copy_width $copy_height]

# place the copies
# Copy 0 stands at the west and copy 1 abuts it exactly, so that each east stream pin of copy 0 touches the
# matching west pin of copy 1.
set seam [expr {$west + $copy_width}]
place_macro -macro_name u_copy0 -location [list $west $south] -orientation R0 -exact
place_macro -macro_name u_copy1 -location [list $seam $south] -orientation R0 -exact
foreach name $pair(copies) {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] x0 y0 x1 y1
    puts [format "floorplan: %s at (%.3f, %.3f) to (%.3f, %.3f) um" $name \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# lay the M5 tracks of each copy
# The copy's width is not a whole number of M5 pitches, so copy 1's south pins lie 12 nm off the tracks
# that suit copy 0. The M5 tracks therefore run in two patterns, one west and one east of the seam, each in
# step with its copy's pins.
set m5 [$tech findLayer $floorplan(south_layer)]
set m5_grid [$block findTrackGrid $m5]
set m5_step 48
odb::dbTrackGrid_destroy $m5_grid
set m5_grid [odb::dbTrackGrid_create $block $m5]
set seam_dbu [expr {round($seam * $dbu)}]
set west_origin 12
set west_count [expr {($seam_dbu - 3 * $m5_step / 4 - $west_origin) / $m5_step + 1}]
set clock_pin [[$block findInst u_copy1] findITerm core_clk]
set east_origin [expr {$seam_dbu + (([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2 - $seam_dbu) % $m5_step}]
set east_count [expr {(round($width * $dbu) - $east_origin) / $m5_step + 1}]
$m5_grid addGridPatternX $west_origin $west_count $m5_step
$m5_grid addGridPatternX $east_origin $east_count $m5_step
$m5_grid addGridPatternY 12 [expr {round($height * $dbu) / $m5_step}] $m5_step
set m5_tracks {}
for {set index 0} {$index < $west_count} {incr index} { lappend m5_tracks [expr {($west_origin + $index * $m5_step) / double($dbu)}] }
for {set index 0} {$index < $east_count} {incr index} { lappend m5_tracks [expr {($east_origin + $index * $m5_step) / double($dbu)}] }

# find where a net meets the copies
proc copy_pins {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $::pair(block)} { lappend found $iterm }
    }
    return $found
}
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# place the stream pins
# Each stream input of the pair faces the west pin of copy 0 that it feeds, and each stream output the east
# pin of copy 1 that drives it, at the same height on M6, so that the copies' pin offsets carry over to the
# pair's edges.
set streams 0
set south_ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[regexp {^(vis|res)_in_} $name]} {
        lassign [pin_centre [lindex [copy_pins $net] 0]] x y
        if {abs($x - $west) > 0.1} { error "floorplan: $name does not meet the west edge of copy 0" }
        place_pin -pin_name $name -layer $floorplan(stream_layer) -location [list 0 $y] -force_to_die_boundary
        incr streams
    } elseif {[regexp {^(vis|res)_out_} $name]} {
        lassign [pin_centre [lindex [copy_pins $net] 0]] x y
        if {abs($x - ($seam + $copy_width)) > 0.1} { error "floorplan: $name does not meet the east edge of copy 1" }
        place_pin -pin_name $name -layer $floorplan(stream_layer) -location [list $width $y] -force_to_die_boundary
        incr streams
    } else {
        lappend south_ports $bterm
    }
}
puts "floorplan: $streams stream pins on the west and east edges"

# place the south pins
# Each south pin goes on the free M5 track nearest the mean of the copy pins on its net: under its own copy
# for a scan chain, near the seam for the shared APB, clock, reset and test pins. Pins whose net meets no copy
# directly (the APB selection and responses) go to the seam. Tracks stay clear of the strips' M5 straps.
set strap_span [expr {2 * $pdn(m5_width) + $pdn(m5_spacing)}]
set clear [expr {([$m5 getSpacing] + [$m5 getWidth] / 2.0) / $dbu}]
set tracks {}
foreach at [lmap at $m5_tracks { expr {[incr counted] % $floorplan(south_pin_tracks) == 0 ? $at : [continue]} }] {
    if {$at < 1 || $at > $width - 1} continue
    set offset [expr {fmod($at - $pdn(m5_offset), $pdn(m5_pitch))}]
    if {$offset < 0} { set offset [expr {$offset + $pdn(m5_pitch)}] }
    if {$offset > $strap_span + $clear && $offset < $pdn(m5_pitch) - $clear} { lappend tracks [expr {round($at * 1000) / 1000.0}] }
}
set wanted {}
foreach bterm $south_ports {
    set xs [lmap iterm [copy_pins [$bterm getNet]] { lindex [pin_centre $iterm] 0 }]
    set target [expr {[llength $xs] ? [tcl::mathop::+ {*}$xs] / [llength $xs] : $seam}]
    lappend wanted [list [$bterm getName] $target]
}
# The pins are placed at their exact track, because the edge snap knows only the west pattern.
set pin_width [expr {[$m5 getWidth] / double($dbu)}]
set pin_length [expr {ceil([$m5 getArea] / double($dbu * $dbu) / $pin_width / 0.004) * 0.004}]
set taken {}
foreach entry [lsort -real -index 1 $wanted] {
    lassign $entry name target
    set best ""
    foreach track $tracks {
        if {[dict exists $taken $track]} continue
        if {$best eq "" || abs($track - $target) < abs($best - $target)} { set best $track }
    }
    dict set taken $best 1
    place_pin -pin_name $name -layer $floorplan(south_layer) -location [list $best [expr {$pin_length / 2}]] \
        -pin_size [list $pin_width $pin_length]
}
puts "floorplan: [llength $south_ports] pins on the south edge"

# cut rows and place taps
tapcell -distance $floorplan(tap_distance) -tapcell_master $floorplan(tap_cell) -endcap_master $floorplan(tap_cell) \
    -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo)
set rows 0
foreach row [$block getRows] { incr rows }
puts "floorplan: $rows row pieces"

# routing layers
set_routing_layers -signal $floorplan(min_layer)-$floorplan(max_layer) -clock $floorplan(min_layer)-$floorplan(max_layer)

# save
write_db $build/floorplan.odb
write_def $build/floorplan.def
puts "floorplan: done"
