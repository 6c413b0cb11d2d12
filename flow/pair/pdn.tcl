# Placid-GCAL pair power grid

source flow/pair/common.tcl
read_db $build/floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strip and chip grid
# Rails on M1 and M2 follow the strips' rows and drop onto M5 straps. M6 straps in the west and east strips
# continue the copies' own M6 straps at the same heights, and one more pair serves the south strip. M7, M8
# and M9 run over the whole pair as the chip's grid would, and M9 holds the pair's supply pins.
set south_m6 [expr {$floorplan(south_strip) / 2 - $pdn(m6_width) - $pdn(m6_spacing) / 2}]
set copy_m6 [expr {$floorplan(south_strip) + $pdn(m6_offset)}]
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND -pins M9
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn(m5_width) -spacing $pdn(m5_spacing) -pitch $pdn(m5_pitch) -offset $pdn(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $pdn(m6_width) -spacing $pdn(m6_spacing) -pitch $pdn(m6_pitch) -offset $copy_m6 \
    -starts_with GROUND
add_pdn_stripe -grid core -layer M6 -width $pdn(m6_width) -spacing $pdn(m6_spacing) -pitch $pdn(m6_pitch) -offset $south_m6 \
    -starts_with GROUND -number_of_straps 1
add_pdn_stripe -grid core -layer M7 -width $pdn(m7_width) -spacing $pdn(m7_spacing) -pitch $pdn(m7_pitch) -offset $pdn(m7_offset)
add_pdn_stripe -grid core -layer M8 -width $pdn(m8_width) -spacing $pdn(m8_spacing) -pitch $pdn(m8_pitch) -offset $pdn(m8_offset)
add_pdn_stripe -grid core -layer M9 -width $pdn(m9_width) -spacing $pdn(m9_spacing) -pitch $pdn(m9_pitch) -offset $pdn(m9_offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts at 78 nm, because the default arrays put them 34 nm apart and the kit asks for 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn(m6_m7_cut_pitch)
add_pdn_connect -grid core -layers {M7 M8}
# Space the V8 cuts at 114 nm, as the default array breaks the kit's cut spacing on M8 and M9.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn(m8_m9_cut_pitch)

# copy grid
# Each copy's supply pins are its M6 straps. The chip grid's M7 straps cross them and drop vias onto them.
define_pdn_grid -name copies -voltage_domains CORE -macro -cells $pair(block) -halo [lrepeat 4 $floorplan(halo)]
add_pdn_connect -grid copies -layers {M6 M7} -cut_pitch $pdn(m6_m7_cut_pitch)

pdngen

# check the supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# save
write_db $build/pdn.odb
write_def $build/pdn.def
puts "pdn: done"
