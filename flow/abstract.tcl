# Views of the block for the level above: the abstract LEF, or the timing
# model of one corner, each in a session of its own

source flow/load.tcl

set stage $::env(ABSTRACT_STAGE)
set view $::env(ABSTRACT_VIEW)
set views $build/abstract
file mkdir $views

if {$view eq "lef"} {
  read_db $build/$stage.odb
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
} else {
  # The constraints are read without drivers, so that no arc counts the
  # delay of the clock driver.
  open_stage $stage
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
  estimate_parasitics -placement
  write_timing_model -library_name $::env(DESIGN)_$view -cell_name $::env(DESIGN) \
    $views/$::env(DESIGN)_$view.lib
}
