# Clock tree, then setup repair at SS and hold repair at FF

source flow/load.tcl
open_stage_corners 4_place
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# tree
# The platform's clock wire values are those of the thin layers, about 2.5
# times the resistance of the layers that the trunks take.
set_wire_rc -clock -layers $CTS_WIRE_LAYERS
clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER -max_skew $CTS_MAX_SKEW
set_propagated_clock [all_clocks]

# The port budgets count from the mean clock arrival, so the constraints are
# read again once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# repair
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
hook before_repair
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
check_placement -verbose

estimate_parasitics -placement
file mkdir $build/reports
report_clock_skew -digits 1
report_cts -out_file $build/reports/cts.rpt
report_design_area

save_stage 5_cts
stage_figures 5_cts
