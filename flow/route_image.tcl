# Placid-GCAL routed layout picture

source flow/settings.tcl
set platform $design(platform)

# read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach ram $design(rams) { read_lef $platform/lef/$ram.lef }
read_def $::env(GCAL_DEF)

# draw cells, macros and the clock wires
# The supply grid, the signal wires and the fillers are left out, because they would cover the cells. The
# rows are shaded by placement density, because single cells are too small to draw at this width.
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 1200.0}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {{Heat Maps/Placement Density} true} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(GCAL_IMAGE)
