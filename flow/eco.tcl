# ECO on the routed database for the ends that still miss on extracted wires

source flow/load.tcl
set ::clock_tree_built 1
open_stage_corners 6_route
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
extract_wires $build/6_route.spef
file mkdir $build/reports

set setup_before [worst_slack -max -corner SS]
set hold_before [worst_slack -min -corner FF]
puts [format "eco: setup %.1f ps at SS, hold %.1f ps at FF before" $setup_before $hold_before]

# repair
set changed 0
if {$setup_before < $ECO_SETUP_MARGIN || $hold_before < $ECO_HOLD_MARGIN} {
  global_route -start_incremental
  hook before_repair
  repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
  repair_timing -hold -hold_margin $ECO_HOLD_MARGIN
  mend_port_buffers $PORT_BUFFER
  detailed_placement
  check_placement -verbose
  global_route -end_incremental

  lassign $DETAIL_ROUTE_LAYERS bottom top
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $build/reports/eco_drc.rpt
  set changed 1
} else {
  detailed_route -check_only -output_drc $build/reports/eco_drc.rpt
}

save_stage 7_eco
if {$changed} {
  extract_wires $build/7_eco.spef
}
stage_figures 7_eco [list repaired $changed drc [marker_count $build/reports/eco_drc.rpt]]
