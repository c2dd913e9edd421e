# Views of the block for the level above: the abstract LEF with the netlist,
# or the timing model and parasitics of one corner, each in a session of its
# own

source flow/load.tcl

set stage $::env(ABSTRACT_STAGE)
set view $::env(ABSTRACT_VIEW)
set views $build/abstract
file mkdir $views

proc routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

if {$view eq "lef"} {
  read_db $build/$stage.odb
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $views/$::env(DESIGN).v
} else {
  # The constraints are read without drivers, so that no arc counts the
  # delay of the clock driver. A routed block is timed through its clock
  # tree on extracted wires, a placed one with an ideal clock on estimates.
  read_libraries
  read_db $build/$stage.odb
  if {[routed]} {
    set ::clock_tree_built 1
    read_constraints
    extract_wires $views/$::env(DESIGN)_$view.spef
  } else {
    read_constraints
    set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
    estimate_parasitics -placement
  }
  write_timing_model -library_name $::env(DESIGN)_$view -cell_name $::env(DESIGN) \
    $views/$::env(DESIGN)_$view.lib
}
