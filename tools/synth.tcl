# Placid-GCAL synthesis

lassign $argv file_list out_dir
source flow/settings.tcl
file mkdir $out_dir

# libraries, LVT first, SLVT counted, SRAMs last
set lib_dir $design(platform)/lib/NLDM
set lvt [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_*.lib*]]
set slvt [lsort [glob $lib_dir/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*]]
set rams [lmap ram $design(rams) { set ram $lib_dir/$ram.lib }]

# Leave out the kit's multi-bit flop views, which have no layout of their own.
set lvt [lsearch -all -inline -not $lvt *FAKE*]
set slvt [lsearch -all -inline -not $slvt *FAKE*]
read_liberty {*}$lvt {*}$slvt {*}$rams
read_lef $design(platform)/lef/asap7_tech_1x_201209.lef
read_lef $design(platform)/lef/asap7sc7p5t_28_L_1x_220121a.lef $design(platform)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach ram $design(rams) { read_lef $design(platform)/lef/$ram.lef }
set_dont_use $synth(dont_use)

# sources
set sources {}
set includes {}
foreach line [split [read [open $file_list]] \n] {
    set line [string trim [regsub {//.*$|#.*$} $line ""]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> dir]} { lappend includes {*}[split [string trimright $dir +] +]; continue }
    lappend sources $line
}
set include_options [concat {*}[lmap dir $includes { list -include $dir }]]
read_rtl -top $design(top) {*}$include_options {*}$sources

# settings
set_thread_count $design(threads)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_layout_estimate -figures [list leak_price $synth(leak_price)]

# constraints
read_sdc -read_dir /opt/signoff $synth(sdc)

# build
synthesize -effort $synth(effort) -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/$design(top).v
