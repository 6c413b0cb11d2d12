# Placid-GCAL pair synthesis

lassign $argv file_list out_dir threads
source flow/settings.tcl
file mkdir $out_dir

# standard cells, LVT first, SLVT counted
# The copies are black boxes here, so no SRAM or copy view is read.
set lib_dir $design(platform)/lib/NLDM
set lvt [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_*.lib*]]
set slvt [lsort [glob $lib_dir/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*]]

# Leave out the kit's multi-bit flop views, which have no layout of their own.
set lvt [lsearch -all -inline -not $lvt *FAKE*]
set slvt [lsearch -all -inline -not $slvt *FAKE*]
read_liberty {*}$lvt {*}$slvt
read_lef $design(platform)/lef/asap7_tech_1x_201209.lef
read_lef $design(platform)/lef/asap7sc7p5t_28_L_1x_220121a.lef $design(platform)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set_dont_use $synth(dont_use)

# sources
set sources {}
foreach line [split [read [open $file_list]] \n] {
    set line [string trim [regsub {//.*$|#.*$} $line ""]]
    if {$line eq ""} continue
    lappend sources $line
}

# Keep each copy as an instance of the hardened block, whose body the block's own flow builds.
read_rtl -top gcal_pair -blackbox gcal {*}$sources

# settings
set_thread_count $threads
set_design_rules -same_polarity
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# constraints
read_sdc -read_dir /opt/signoff constraints/gcal_pair_func.sdc

# build
synthesize -effort $synth(effort) -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/gcal_pair.v
