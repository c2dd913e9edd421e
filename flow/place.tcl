# Placement: global placement, scan stitch, repair and legal placement

source flow/load.tcl
open_stage 3_pdn
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

global_placement -density $PLACE_DENSITY -timing_driven -routability_driven

source flow/scan_stitch.tcl

# Steps of the level's own once the cells stand, such as letting go of the
# regions that held them in global placement.
if {[info exists PLACE_SCRIPT]} {
  source $PLACE_SCRIPT
}

# repair
estimate_parasitics -placement
if {[info exists BUFFER_PORTS] && $BUFFER_PORTS} {
  buffer_ports -buffer_cell $PORT_BUFFER
}
repair_design
detailed_placement
estimate_parasitics -placement
hook before_repair
repair_timing -setup
mend_port_buffers $PORT_BUFFER
source flow/threshold.tcl
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

save_stage 4_place
write_verilog $build/4_place.v
