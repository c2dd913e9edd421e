# Finish: fill, supply connections, the final database, netlist and GDS

source flow/load.tcl
set ::clock_tree_built 1
open_stage_corners 7_eco

# fill
filler_placement $FILL_CELLS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

save_stage 8_finish
write_verilog $build/8_finish.v

# GDS
# KLayout streams the DEF with the platform's layer map and puts the cells'
# own layouts under their instances. Each cell LEF has its GDS beside it,
# in the platform's gds folder.
set cell_gds {}
foreach lef $::env(LEFS) {
  if {[regsub {/lef/(asap7sc7p5t_\w+)_1x_(\w+)\.lef$} $lef {/gds/\1_\2.gds} gds]} {
    lappend cell_gds $gds
  }
}
# A level's hardened blocks bring their own GDS, and masters that have none,
# such as the platform's memories, are named as allowed to stay empty.
if {[info exists ::env(MACRO_GDS)]} {
  lappend cell_gds {*}$::env(MACRO_GDS)
}
if {![info exists GDS_ALLOW_EMPTY]} {
  set GDS_ALLOW_EMPTY {}
}
exec klayout -zz \
  -rd def_file=$build/8_finish.def \
  -rd gds=$build/8_finish.gds \
  -rd tech=$platform/KLayout/asap7.lyt \
  -rd lefs=[join $::env(LEFS) ,] \
  -rd cells=[join $cell_gds ,] \
  -rd allow_empty=[join $GDS_ALLOW_EMPTY ,] \
  -rd top=$::env(DESIGN) \
  -r flow/merge_gds.py >@ stdout 2>@ stderr

# timing on extracted wires, and the level's own reports
extract_wires $build/8_finish.spef
set figures {}
if {[info exists REPORT_SCRIPT]} {
  set reports $build/reports
  source $REPORT_SCRIPT
  if {[info exists ::rows_over]} {
    lappend figures rows_over $::rows_over
  }
}
stage_figures 8_finish $figures
