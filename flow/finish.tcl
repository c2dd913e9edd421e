# Finish: fill, supply connections, the final database, netlist and GDS

source flow/load.tcl
source flow/hold_ends.tcl
set ::clock_tree_built 1
# The port paths are timed with FINISH_PORT_MARGINS in this stage
# (constraints/aeq_top.sdc).
if {[info exists FINISH_PORT_MARGINS]} {
  set ::port_margins $FINISH_PORT_MARGINS
}
open_stage_corners 7_eco
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
lassign $DETAIL_ROUTE_LAYERS bottom top

# repair
# The port budgets count from the mean clock arrival, which a session fixes
# when it reads the constraints. The ECO stage moves the clocks, and a
# repair in its own session chased hold on the old arrival (hold buffers of
# 180 ps too many, and 300 ps of setup lost), so what still misses is
# repaired here.
extract_wires $build/8_repair.spef
set repaired 0
if {[worst_slack -max -corner SS] < $ECO_SETUP_MARGIN || [worst_slack -min -corner FF] < $ECO_HOLD_MARGIN} {
  global_route -start_incremental
  hook before_repair
  if {[info exists HOLD_END_CELL]} {
    # Hold buffers come off the late paths, the ends that then miss hold
    # are padded at their own pins, and repair follows.
    set stripped 0
    foreach name [late_path_hold_buffers $ECO_SETUP_MARGIN SS] {
      incr stripped [remove_buffer_by_name $name]
    }
    puts "hold ends: $stripped hold buffers taken off late paths"
    pad_hold_ends $ECO_HOLD_MARGIN $ECO_SETUP_MARGIN FF $HOLD_END_CELL $HOLD_END_LIMIT
  }
  repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
  repair_hold $ECO_HOLD_MARGIN
  mend_port_buffers $PORT_BUFFER
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $build/reports/repair_drc.rpt
  set repaired 1
} else {
  detailed_route -check_only -output_drc $build/reports/repair_drc.rpt
}

# The routing of the repair moves the slacks by a few ps: in a trial on the
# first release layout, ends that the repair had left at 5 ps of hold came
# out at -2.1 ps at FF, and sign-off read setup 3.4 ps below the flow. Up to
# ECO_FINAL_ROUNDS more rounds on extracted wires, while setup stays under
# ECO_FINAL_SETUP or hold under ECO_FINAL_HOLD, pad the ends that miss hold
# at their pins, repair setup, and route.
if {$repaired && [info exists ECO_FINAL_ROUNDS]} {
  for {set round 1} {$round <= $ECO_FINAL_ROUNDS} {incr round} {
    extract_wires $build/8_repair.spef
    set setup [worst_slack -max -corner SS]
    set hold [worst_slack -min -corner FF]
    puts [format "final round %d: setup %.1f ps at SS, hold %.1f ps at FF" $round $setup $hold]
    if {$setup >= $ECO_FINAL_SETUP && $hold >= $ECO_FINAL_HOLD} break
    global_route -start_incremental
    if {$hold < $ECO_FINAL_HOLD && [info exists HOLD_END_CELL]} {
      pad_hold_ends $ECO_HOLD_MARGIN $ECO_FINAL_SETUP FF $HOLD_END_CELL $HOLD_END_LIMIT
    }
    if {[worst_slack -max -corner SS] < $ECO_FINAL_SETUP} {
      repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
      -output_drc $build/reports/repair_drc.rpt
    incr repaired
  }
}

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
    lappend figures {*}$::row_figures rows_over $::rows_over
  }
}
lappend figures repaired $repaired drc [marker_count $build/reports/repair_drc.rpt]
stage_figures 8_finish $figures
