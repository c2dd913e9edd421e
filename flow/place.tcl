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

# tied block pins
# A block's inputs tied to a constant get a tie cell of their own beside the
# block. Where the rows by the blocks were full, the tiles' tied inputs went
# on two shared tie cells across the die, and the routed nets broke the slew
# limit at the far tiles.
set block [ord::get_db_block]
set tied 0
foreach net [$block getNets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} continue
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend groups [[$iterm getInst] getName] $iterm
    }
  }
  if {[dict size $groups] < 2} continue
  dict for {name pins} $groups {
    set tie [odb::dbInst_create $block [[$driver getInst] getMaster] tie_[incr tied]]
    set own [odb::dbNet_create $block tie_[set tied]_net]
    [$tie findITerm [[$driver getMTerm] getName]] connect $own
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $own
    }
    set box [[lindex $pins 0] getBBox]
    set macro [[[lindex $pins 0] getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gap [dbu 2.0]
    set edges [list \
      [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $gap}] $y] \
      [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $gap}] $y] \
      [list [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - $gap}]] \
      [list [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + $gap}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance tie_x tie_y
    $tie setLocation $tie_x $tie_y
    $tie setPlacementStatus PLACED
  }
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}
puts "tied block pins: $tied tie cells beside their blocks"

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
