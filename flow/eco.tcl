# ECO on the routed database: clocks that follow another aligned on
# extracted wires, then repair of the ends that still miss

source flow/load.tcl
set ::clock_tree_built 1
open_stage_corners 6_route
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
extract_wires $build/6_route.spef
file mkdir $build/reports
set block [ord::get_db_block]
lassign $DETAIL_ROUTE_LAYERS bottom top

set setup_before [worst_slack -max -corner SS]
set hold_before [worst_slack -min -corner FF]
puts [format "eco: setup %.1f ps at SS, hold %.1f ps at FF before" $setup_before $hold_before]

# Takes a buffer out: its loads go to its input net, whose wire is routed
# anew.
proc remove_buffer_by_name {name} {
  set inst [$::block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]]} {
    return 0
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
  return 1
}

# The buffers of a follower chain, from its clock port down.
proc follower_chain {clock} {
  set port [lindex [get_property [get_clocks $clock] sources] 0]
  set net [[$::block findBTerm [get_full_name $port]] getNet]
  set chain {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match ${clock}_follow_buffer* [$inst getName]] && [$iterm isInputSignal]} {
        set next $inst
      }
    }
    if {$next eq ""} break
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
  return $chain
}

# clock alignment
# The tree stage lengthens a following clock's root on estimated wires,
# which price the long trunks of the leading clock about 10% above
# extraction, so once routed the follower came 60 to 85 ps late. Its chain
# loses or gains buffers until its registers' mean lies within half a
# buffer of the leader's. The nets that change are routed again.
set aligned 0
set changes {}
if {[info exists CTS_FOLLOW]} {
  foreach {clock leader} $CTS_FOLLOW {
    set chain [follower_chain $clock]
    set lag [expr {[mean_register_arrival $clock] - [mean_register_arrival $leader]}]
    set step 0.0
    foreach inst $chain {
      set step [expr {$step + [get_property [get_pins [$inst getName]/Y] arrival_max_rise] \
        - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
    }
    set step [expr {[llength $chain] ? $step / [llength $chain] : 0.0}]
    set count [expr {$step > 0 ? round($lag / $step) : 0}]
    set count [expr {min($count, [llength $chain])}]
    puts [format "clock alignment: %s %.1f ps after %s, %d buffers of %.1f ps, %+d" \
      $clock $lag $leader [llength $chain] $step [expr {-$count}]]
    if {$count != 0} {
      lappend changes $clock $count $chain
    }
  }
}

# The edits below are routed in one incremental round.
set recovered {}
set edited [expr {[llength $changes] || [info exists HOLD_RECOVERY_SETUP]}]
if {$edited} {
  global_route -start_incremental
}

foreach {clock count chain} $changes {
  if {$count > 0} {
    foreach inst [lrange $chain 0 [expr {$count - 1}]] {
      remove_buffer_by_name [$inst getName]
    }
  } else {
    set port [lindex [get_property [get_clocks $clock] sources] 0]
    set bterm [$block findBTerm [get_full_name $port]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    for {set added 0} {$added < -$count} {incr added} {
      insert_buffer -buffer_cell $CTS_FOLLOW_BUFFER -net [[$bterm getNet] getName] \
        -buffer_name ${clock}_follow_buffer -net_name ${clock}_follow_net \
        -location [list [microns [$box xMax]] [microns [$box yMin]]]
    }
  }
}

# hold recovery
# Hold repair at the tree stage works on estimated wires and clocks, and
# once routed some of its buffers guard nothing but cost setup, as on the
# paths from the tiles' results into the chain. A hold buffer on a path
# with less than HOLD_RECOVERY_SETUP of setup slack comes out where the
# hold slack through it, less its own delay, keeps HOLD_RECOVERY_MARGIN.
# Buffers go from the tightest setup first, and the slacks are read again
# after each, on the wires as they were extracted.
if {[info exists HOLD_RECOVERY_SETUP]} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set slack [get_property [get_pins [$inst getName]/Y] slack_max]
    if {$slack ne "" && $slack < $HOLD_RECOVERY_SETUP} {
      lappend candidates [list [$inst getName] $slack]
    }
  }
  foreach candidate [lsort -real -index 1 $candidates] {
    set name [lindex $candidate 0]
    set output [get_pins $name/Y]
    set hold [get_property $output slack_min]
    set delay [expr {[get_property $output arrival_min] - [get_property [get_pins $name/A] arrival_min]}]
    if {$hold eq "" || $hold - $delay < $HOLD_RECOVERY_MARGIN} continue
    if {[remove_buffer_by_name $name]} {
      lappend recovered $name
    }
  }
  puts [format "hold recovery: %d of %d hold buffers under %s ps of setup slack taken out" \
    [llength $recovered] [llength $candidates] $HOLD_RECOVERY_SETUP]
}

if {$edited} {
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $build/reports/eco_align_drc.rpt
  extract_wires $build/7_eco_align.spef
  if {[info exists CTS_FOLLOW]} {
    foreach {clock leader} $CTS_FOLLOW {
      puts [format "clock alignment: %s %.1f ps after %s once routed" $clock \
        [expr {[mean_register_arrival $clock] - [mean_register_arrival $leader]}] $leader]
    }
  }
  set aligned 1
}

# repair
set setup_now [worst_slack -max -corner SS]
set hold_now [worst_slack -min -corner FF]
set changed 0
if {$setup_now < $ECO_SETUP_MARGIN || $hold_now < $ECO_HOLD_MARGIN} {
  global_route -start_incremental
  hook before_repair
  repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
  repair_timing -hold -hold_margin $ECO_HOLD_MARGIN
  mend_port_buffers $PORT_BUFFER
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $build/reports/eco_drc.rpt
  set changed 1
} else {
  detailed_route -check_only -output_drc $build/reports/eco_drc.rpt
}

save_stage 7_eco
if {$changed || $aligned} {
  extract_wires $build/7_eco.spef
}
stage_figures 7_eco [list aligned $aligned recovered [llength $recovered] repaired $changed drc [marker_count $build/reports/eco_drc.rpt]]
