# Routing: global route, repair on its wires, antennas and detailed route

source flow/load.tcl
set ::clock_tree_built 1
open_stage_corners 5_cts
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
file mkdir $build/reports

# global route
# A route without overflow writes no congestion report, so an old one is
# removed first.
foreach {layer adjustment} $GRT_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $build/reports/congestion.rpt
global_route -allow_congestion -congestion_report_file $build/reports/congestion.rpt

estimate_parasitics -global_routing
stage_figures 6_route_global [list overflow [marker_count $build/reports/congestion.rpt]]

# repair on the global routes
if {[worst_slack -max -corner SS] < 0 || [worst_slack -min -corner FF] < 0} {
  global_route -start_incremental
  repair_design
  hook before_repair
  repair_timing -setup -setup_margin $SETUP_MARGIN
  repair_hold $HOLD_MARGIN
  mend_port_buffers $PORT_BUFFER
  detailed_placement
  check_placement -verbose
  file delete $build/reports/congestion.rpt
  global_route -end_incremental
  estimate_parasitics -global_routing
  stage_figures 6_route_global [list overflow [marker_count $build/reports/congestion.rpt]]
}

# Detailed routing starts only from a global route without overflow.
set overflow [marker_count $build/reports/congestion.rpt]
if {$overflow > 0} {
  error "global route: $overflow overfull gcells, see $build/reports/congestion.rpt"
}

# antennas
# The platform's LEF has no antenna rules and no diode cell, so only metal
# bridges could serve, and on ASAP7 the repair finds nothing to do.
repair_antennas -jumper_only

# detailed route
# The thread count is the one that the session was started with.
lassign $DETAIL_ROUTE_LAYERS bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $build/reports/route_drc.rpt

# The router's patches are lost in extraction, so the stage is saved first.
save_stage 6_route
extract_wires $build/6_route.spef
stage_figures 6_route [list drc [marker_count $build/reports/route_drc.rpt]]
