# Placid-GCAL floorplan

source flow/libraries.tcl
set build $::env(GCAL_BUILD)
set platform $design(platform)

# read the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach ram $design(rams) { read_lef $platform/lef/$ram.lef }
read_verilog $build/synth/$design(top).v
link_design $design(top)
read_sdc $synth(sdc)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set rams_by_master {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getName] in $design(rams)} { dict lappend rams_by_master [$master getName] $inst }
}

# size the outline
# The core holds the cells and macros at the starting utilization. The die is the core plus an equal margin
# all round, at a height of half the width: (2H - 2m)(H - 2m) = A.
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite $floorplan(site)]] ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set margin $floorplan(core_margin)
set core_need [expr {$cell_area / $floorplan(utilization)}]
set height [expr {(6 * $margin + sqrt(36 * $margin * $margin - 8 * (4 * $margin * $margin - $core_need))) / 4}]
set rows [expr {int(ceil(($height - 2 * $margin) / $row_height))}]

# keep a released outline
# A level that replaces an earlier release gives that release's row count, so that the die, the core and
# every pin stay where the chip expects them whatever its own cells take.
if {[info exists floorplan(rows)]} { set rows $floorplan(rows) }
set height [expr {$rows * $row_height + 2 * $margin}]
set width [expr {$height / $floorplan(aspect)}]
set core_sites [expr {int(round(($width - 2 * $margin) / $site_width))}]
set core [list $margin $margin [expr {$margin + $core_sites * $site_width}] [expr {$margin + $rows * $row_height}]]
puts [format "floorplan: cells and macros %.1f um2, die %.3f x %.3f um, %d rows, utilization %.2f%%" \
    $cell_area $width $height $rows [expr {100 * $cell_area / (($core_sites * $site_width) * ($rows * $row_height))}]]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core -site $floorplan(site)
source $platform/openRoad/make_tracks.tcl
lassign $core core_x0 core_y0 core_x1 core_y1

# place the visibility SRAMs
# Sixteen 256x128 SRAMs stand in one row along the north edge, flush with the core. Each bank of a polarization
# is a facing pair, half 0 mirrored (pins east) and half 1 upright (pins west), across a pin channel. X pairs
# are west, Y pairs east. The buffer numbers its SRAMs {half, pol, bank}. The SRAM pins are on M4 at
# 0.012 + 0.048k from the macro's foot, so the foot stays on the 0.048 M4 grid.
set vis_rams [dict get $rams_by_master fakeram_256x128]
set vis_master [[lindex $vis_rams 0] getMaster]
set vis_width [expr {[$vis_master getWidth] / double($dbu)}]
set vis_height [expr {[$vis_master getHeight] / double($dbu)}]
set channel $floorplan(sram_channel)
set pair_width [expr {2 * $vis_width + $channel}]
set row_width [expr {8 * $pair_width}]
set row_x0 [expr {$core_x0 + round(($core_x1 - $core_x0 - $row_width) / 2 / $site_width) * $site_width}]
if {$row_x0 < $core_x0} {
    error "floorplan: the SRAM row of [format %.2f $row_width] um does not fit the core of [format %.2f [expr {$core_x1 - $core_x0}]] um"
}
set vis_y [expr {floor(($core_y1 - $vis_height) / 0.048) * 0.048}]
foreach inst $vis_rams {
    set index [lindex [regexp -all -inline {\d+} [$inst getName]] end]
    set half [expr {$index >> 3}]
    set pol [expr {($index >> 2) & 1}]
    set bank [expr {$index & 3}]
    set pair [expr {4 * $pol + $bank}]
    set x [expr {$row_x0 + $pair * $pair_width}]
    if {$half} {
        set x [expr {$x + $vis_width + $channel}]
        place_macro -macro_name [$inst getName] -location [list $x $vis_y] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $vis_y] -orientation MY -exact
    }
}

# place the update cluster
# The weighted-vector SRAM stands in the middle of the logic band with its pins east, facing the two gain
# SRAMs across a pin channel. The model SRAM stands west of it with its pins east, towards the broadcast.
set band_y0 $core_y0
set band_y1 [expr {$vis_y - $floorplan(halo)}]
set band_middle [expr {($band_y0 + $band_y1) / 2}]
set wvec [lindex [dict get $rams_by_master fakeram7_64x256] 0]
set small_rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $rams_by_master fakeram7_128x64]]
set wvec_width [expr {[[$wvec getMaster] getWidth] / double($dbu)}]
set wvec_height [expr {[[$wvec getMaster] getHeight] / double($dbu)}]
set small_width [expr {[[[lindex $small_rams 0] getMaster] getWidth] / double($dbu)}]
set small_height [expr {[[[lindex $small_rams 0] getMaster] getHeight] / double($dbu)}]
set cluster_channel $floorplan(cluster_channel)
set cluster_width [expr {2 * $small_width + $wvec_width + 2 * $cluster_channel}]
set cluster_x0 [expr {$core_x0 + round((($core_x0 + $core_x1) / 2 - $cluster_width / 2 - $core_x0) / $site_width) * $site_width}]
set cluster_y0 [expr {round(($band_middle - $wvec_height / 2) / 0.048) * 0.048}]
set model [lindex $small_rams end]
set gains [lrange $small_rams 0 end-1]
place_macro -macro_name [$model getName] -orientation MY -exact \
    -location [list $cluster_x0 [expr {round(($band_middle - $small_height / 2) / 0.048) * 0.048}]]
set wvec_x [expr {$cluster_x0 + $small_width + $cluster_channel}]
place_macro -macro_name [$wvec getName] -orientation MY -exact -location [list $wvec_x $cluster_y0]
set gain_x [expr {$wvec_x + $wvec_width + $cluster_channel}]
set gain_gap [expr {$wvec_height - 2 * $small_height}]
foreach inst $gains offset [list 0 [expr {$small_height + $gain_gap}]] {
    place_macro -macro_name [$inst getName] -orientation R0 -exact \
        -location [list $gain_x [expr {$cluster_y0 + floor($offset / 0.048) * 0.048}]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# free tracks for pins
# The grid stage cuts a strap short at the die edge wherever the track next to a pin lies within the spacing
# that a wide strap needs, which is over twice the least spacing on M5 and M6. A pin's centre therefore keeps
# one track pitch, half its width and that spacing clear of every strap on its layer.
proc free_tracks {layer_name first pitch low high straps strap_width} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set spacing [$layer getSpacing [expr {round($strap_width * $dbu)}]]
    set clear [expr {$pitch + ($spacing + [$layer getWidth] / 2.0) / $dbu}]
    set tracks {}
    for {set at [expr {$first + ceil(($low - $first) / $pitch) * $pitch}]} {$at <= $high} {set at [expr {$at + $pitch}]} {
        set free 1
        foreach {from to} $straps {
            if {$at > $from - $clear && $at < $to + $clear} { set free 0; break }
        }
        if {$free} { lappend tracks [expr {round($at * 1000) / 1000.0}] }
    }
    return $tracks
}

# model the straps of the power grid
# The grid's offset places the centre line of each pair's first strap, as the grid stage draws it, so a pair
# covers one strap width and a half below and above that line, with the spacing between.
proc strap_bands {low high layer} {
    set width $::pdn(${layer}_width)
    set span [expr {2 * $width + $::pdn(${layer}_spacing)}]
    set bands {}
    for {set at [expr {$low + $::pdn(${layer}_offset) - $width / 2}]} {$at < $high} {set at [expr {$at + $::pdn(${layer}_pitch)}]} {
        lappend bands $at [expr {$at + $span}]
    }
    return $bands
}

# place the stream pins
# Inputs enter on the west and outputs leave on the east at the same height, bit for bit, on M6 across the
# middle of the logic band, every second track, clear of the M6 straps.
set m6_straps [strap_bands $core_y0 $core_y1 m6]
set stream_inputs {}
foreach bus {vis_in_valid vis_in_chan vis_in_word vis_in_data res_in_valid res_in_chan res_in_ant res_in_data} {
    set bits [lsort -dictionary [lmap bterm [$block getBTerms] {
        expr {[regexp "^${bus}(\\\[\\d+\\\])?$" [$bterm getName]] ? [$bterm getName] : [continue]}
    }]]
    lappend stream_inputs {*}$bits
}
set tracks [free_tracks M6 0.016 0.064 [expr {$band_y0 + 2}] [expr {$band_y1 - 2}] $m6_straps $pdn(m6_width)]
set tracks [lmap track $tracks { expr {round(($track - 0.016) / 0.064) % $floorplan(stream_pin_tracks) == 0 ? $track : [continue]} }]
set middle [lsearch -sorted -real -bisect $tracks $band_middle]
set first [expr {$middle - [llength $stream_inputs] / 2}]
if {$first < 0 || $first + [llength $stream_inputs] > [llength $tracks]} {
    error "floorplan: [llength $stream_inputs] stream pins do not fit [llength $tracks] free M6 tracks"
}
foreach input $stream_inputs y [lrange $tracks $first [expr {$first + [llength $stream_inputs] - 1}]] {
    set output [string map {_in_ _out_} $input]
    place_pin -pin_name $input -layer $floorplan(stream_layer) -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name $output -layer $floorplan(stream_layer) -location [list $width $y] -force_to_die_boundary
}

# place the south pins
# Scan inputs, the APB inputs, clocks, resets and straps, the APB outputs and the scan outputs run from west
# to east on M5, centred on the middle of the edge, clear of the M5 straps.
set m5_straps [strap_bands $core_x0 $core_x1 m5]
set south_pins {}
foreach pattern {scan_in scan_en test_mode apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata \
                 core_rst_n core_clk apb_clk apb_rst_n copy_id apb_prdata apb_pready apb_pslverr irq scan_out} {
    lappend south_pins {*}[lsort -dictionary [lmap bterm [$block getBTerms] {
        expr {[regexp "^${pattern}(\\\[\\d+\\\])?$" [$bterm getName]] ? [$bterm getName] : [continue]}
    }]]
}
set tracks [free_tracks M5 0.012 0.048 [expr {$core_x0 + 2}] [expr {$core_x1 - 2}] $m5_straps $pdn(m5_width)]
set tracks [lmap track $tracks { expr {round(($track - 0.012) / 0.048) % $floorplan(south_pin_tracks) == 0 ? $track : [continue]} }]
set middle [lsearch -sorted -real -bisect $tracks [expr {$width / 2}]]
set first [expr {$middle - [llength $south_pins] / 2}]
foreach pin $south_pins x [lrange $tracks $first [expr {$first + [llength $south_pins] - 1}]] {
    place_pin -pin_name $pin -layer $floorplan(south_layer) -location [list $x 0] -force_to_die_boundary
}
set placed [llength [concat $south_pins $stream_inputs $stream_inputs]]
if {$placed != [llength [$block getBTerms]]} {
    error "floorplan: $placed of [llength [$block getBTerms]] pins have a place"
}

# cut rows and place taps
# The halo keeps rows a micron from every SRAM edge. On the pin edge that leaves the router room to drop from
# the M4 pins to the cells; in each 6 um pin channel about 4 um of rows remain for the word registers and the
# hold buffers of the SRAM inputs.
tapcell -distance $floorplan(tap_distance) -tapcell_master $floorplan(tap_cell) -endcap_master $floorplan(tap_cell) \
    -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo)

# routing layers
set_routing_layers -signal $floorplan(min_layer)-$floorplan(max_layer) -clock $floorplan(min_layer)-$floorplan(max_layer)

# save
write_db $build/floorplan.odb
write_def $build/floorplan.def
puts "floorplan: done"
