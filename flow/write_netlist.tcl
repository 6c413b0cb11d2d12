# Placid-GCAL placed netlist

source flow/libraries.tcl
read_db $::env(GCAL_DB)

# write the netlist for the shift simulation
write_verilog $::env(GCAL_NETLIST)
puts "netlist: wrote $::env(GCAL_NETLIST)"
