# Placid-GCAL pair layout picture

source flow/pair/settings.tcl
set platform $pair(platform)

# read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $pair(views)/$pair(block).lef
read_def build/gcal_pair/final.def

# draw the whole pair
# The chip grid on M7 to M9 is left out, so that the copies' outlines, their M6 straps and the seam between
# them show. Fillers are left out too.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set hidden {-display_option {Layers/M7 false} -display_option {Layers/M8 false} -display_option {Layers/M9 false}
    -display_option {Layers/V6 false} -display_option {Layers/V7 false} -display_option {Layers/V8 false}
    -display_option {{Instances/Physical/Fill cell} false} -display_option {Misc/Instances/Blockages false}}
save_image -resolution [expr {$width / 1200.0}] {*}$hidden $::env(GCAL_IMAGE)

# draw the seam
# A window 24 um wide and 12 um high on the seam, at the height of the stream pins, shows the M6 straps and
# the stream pins of both copies meeting there.
set copy [[ord::get_db_block] findInst [lindex $pair(copies) 1]]
set seam [expr {[[$copy getBBox] xMin] / double($dbu)}]
set bottom [expr {[[$copy getBBox] yMin] / double($dbu)}]
save_image -area [list [expr {$seam - 12}] [expr {$bottom + 40}] [expr {$seam + 12}] [expr {$bottom + 52}]] \
    -resolution [expr {24 / 1200.0}] {*}$hidden $::env(GCAL_SEAM_IMAGE)
puts "image: wrote $::env(GCAL_IMAGE) and $::env(GCAL_SEAM_IMAGE)"
