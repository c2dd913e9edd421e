# ECO on the routed database: clocks aligned on extracted wires and spare
# hold buffers taken out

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

source flow/hold_ends.tcl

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
# then loses or gains buffers. The chain is all cells and the leader's tree
# largely wire, so the two scale apart between the corners: aligned at SS,
# axi_clk came 37 ps early at FF and hold repair on its crossings cost 300
# ps of setup. The count taken is the one whose larger offset of the two
# corners is least, with each buffer worth the chain's own delay scaled by
# the follower's arrival at that corner. The nets that
# change are routed again.
proc corner_means {clock} {
  set means {}
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    dict set means $corner [::clock_arrival::mean $pins]
  }
  return $means
}

# Returns the changes of follower chains: clock, count, chain.
proc plan_followers {} {
  set changes {}
  if {![info exists ::CTS_FOLLOW]} {
    return {}
  }
  foreach {clock leader} $::CTS_FOLLOW {
    set chain [follower_chain $clock]
    set follower [corner_means $clock]
    set leading [corner_means $leader]
    set slow [lindex $::timing_corners 0]
    set step 0.0
    foreach inst $chain {
      set step [expr {$step + [get_property [get_pins [$inst getName]/Y] arrival_max_rise] \
        - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
    }
    set step [expr {[llength $chain] ? $step / [llength $chain] : 0.0}]
    set best {}
    for {set count [expr {-[llength $chain]}]} {$count <= [llength $chain]} {incr count} {
      set worst 0.0
      dict for {corner time} $follower {
        set shift [expr {$count * $step * $time / [dict get $follower $slow]}]
        set worst [expr {max($worst, abs($time - $shift - [dict get $leading $corner]))}]
      }
      if {$best eq "" || $worst < [lindex $best 1]} {
        set best [list $count $worst]
      }
    }
    set count [lindex $best 0]
    set offsets [lmap {corner time} $follower {format "%s %+.1f" $corner [expr {$time - [dict get $leading $corner]}]}]
    puts [format "clock alignment: %s after %s by %s, %d buffers of %.1f ps, %+d" \
      $clock $leader [join $offsets ", "] [llength $chain] $step [expr {-$count}]]
    if {$count != 0} {
      lappend changes $clock $count $chain
    }
  }
  return $changes
}

# Takes buffers off the start of a chain, or adds them at its port.
proc apply_followers {changes} {
  foreach {clock count chain} $changes {
    if {$count > 0} {
      foreach inst [lrange $chain 0 [expr {$count - 1}]] {
        remove_buffer_by_name [$inst getName]
      }
    } else {
      set port [lindex [get_property [get_clocks $clock] sources] 0]
      set bterm [$::block findBTerm [get_full_name $port]]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      for {set added 0} {$added < -$count} {incr added} {
        insert_buffer -buffer_cell $::CTS_FOLLOW_BUFFER -net [[$bterm getNet] getName] \
          -buffer_name ${clock}_follow_buffer -net_name ${clock}_follow_net \
          -location [list [microns [$box xMax]] [microns [$box yMin]]]
      }
    }
  }
}

# The edits below are routed in one incremental round.
set aligned 0
set recovered {}
set edited [expr {[info exists CTS_FOLLOW] || [info exists HOLD_RECOVERY_MARGIN] || [info exists CTS_PLANNED_SINKS]}]
if {$edited} {
  global_route -start_incremental
}

# register pads
# Estimated wires price the builder's long trunks higher than the plan's
# feeds, and in a release run the routed registers came 27 to 42 ps ahead
# of the tiles, which no tile's own buffer can take back. The register tree
# takes pads at its root, as the clock plan pads it, while the tiles stay
# behind the registers' mean. The pads are cells alone and shrink more than
# the feeds' wires at FF: with a third pad the tiles came 1.5 ps early at
# SS and up to 18.6 ps early at FF, and flat timing missed hold by 6.9 ps
# on the tiles' result paths.
set register_pads 0
if {[info exists CTS_PLANNED_SINKS]} {
  source flow/clock_plan.tcl
  set sinks [plan_sinks]
  set head [$block findInst plan_root]
  while {[set driver [tree_driver [[$head findITerm A] getNet]]] ne ""} {
    set head $driver
  }
  set source [[$head findITerm A] getNet]
  while {$register_pads < $CLOCK_PLAN_PAD_MAX} {
    set miss [expr {[plan_tile_mean $sinks] - [mean_register_arrival clk]}]
    if {$miss <= 0} break
    set loads {}
    foreach iterm [$source getITerms] {
      if {[$iterm getInst] ne $head && [$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set pad [plan_pad eco_pad_[incr register_pads] $source $loads]
    set after [expr {[plan_tile_mean $sinks] - [mean_register_arrival clk]}]
    if {$after < 0} {
      plan_unpad $pad
      incr register_pads -1
      break
    }
    puts [format "register pads: one more, tiles %+.1f ps from the registers" $after]
  }
  if {$register_pads && [$source getWire] ne "NULL"} {
    odb::dbWire_destroy [$source getWire]
  }
}

set changes [plan_followers]
apply_followers $changes

# tile alignment
# The clock plan sized the tiles' own buffers on estimated wires. Once
# routed, a tile that is early gets buffers of ECO_SINK_DELAY_BUFFER in
# series behind its own buffer, up to ECO_SINK_DELAY_MAX, and a late one
# sheds them. The sizes of its buffer and of the last one added then trim
# it. A second round on the wires as routed does the same. Only sinks more
# than ECO_SINK_TOLERANCE from their aim change.
proc sink_miss {sink} {
  lassign $sink buffer iterm pin lead target
  expr {[get_property $pin arrival_max_rise] + [sink_lead $iterm $pin $lead] - $target}
}

# A buffer between a sink's buffer and its loads.
proc add_sink_delay {buffer master} {
  set loads [[$buffer findITerm Y] getNet]
  set name [$buffer getName]_delay_[incr ::sink_delays]
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] disconnect
  [$buffer findITerm Y] connect $net
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $loads
  lassign [$buffer getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# The delay buffer right behind a sink's buffer, or behind a net, if there
# is one.
proc next_sink_delay {buffer} {
  next_sink_delay_of_net [[$buffer findITerm Y] getNet]
}

proc next_sink_delay_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[string match *_delay_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# That buffer comes out, and its loads go back to the sink's buffer.
proc remove_sink_delay {buffer delay} {
  set net [[$buffer findITerm Y] getNet]
  set loads [[$delay findITerm Y] getNet]
  [$delay findITerm Y] disconnect
  [$buffer findITerm Y] disconnect
  [$buffer findITerm Y] connect $loads
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
}

# The size of a buffer that brings a sink nearest its aim.
proc trim_master {inst sink} {
  set best [list [$inst getMaster] [expr {abs([sink_miss $sink])}]]
  foreach name $::tree_masters {
    $inst swapMaster [[ord::get_db] findMaster $name]
    set error [expr {abs([sink_miss $sink])}]
    if {$error < [lindex $best 1]} {
      set best [list [$inst getMaster] $error]
    }
  }
  $inst swapMaster [lindex $best 0]
}

# The sinks of the clock plan: each pin that CTS_PLANNED_SINKS names, with
# the buffer of its own that the plan gave it, above any delay buffers.
proc planned_sinks {} {
  set sinks {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      foreach {pattern lead} $::CTS_PLANNED_SINKS {
        if {![string match $pattern $name] || [set net [$iterm getNet]] eq "NULL"} continue
        set buffer [tree_driver $net]
        while {$buffer ne "" && [string match *_delay_* [$buffer getName]]} {
          set buffer [tree_driver [[$buffer findITerm A] getNet]]
        }
        if {$buffer eq ""} {
          error "tile alignment: no buffer of its own drives $name"
        }
        set pin [get_pins $name]
        set target [mean_register_arrival [lindex [get_property $pin clocks] 0]]
        lappend sinks [list $buffer $iterm $pin $lead $target]
      }
    }
  }
  return $sinks
}

# Early sinks go first, since they add to their own short nets only. The
# wires of the nets that change come out at the end. Returns the tiles
# that changed.
proc align_tiles {} {
  set sinks [planned_sinks]
  set unrouted {}
  set done {}
  set moved {}
  foreach pass {early late} {
    foreach sink $sinks {
      lassign $sink buffer iterm
      set tile [[$iterm getInst] getName]
      if {$tile in $done} continue
      set miss [sink_miss $sink]
      if {$pass eq "early" && $miss > 0} continue
      lappend done $tile
      if {abs($miss) <= $::ECO_SINK_TOLERANCE} {
        puts [format "tile alignment: %s %+.1f ps from its aim, stays" $tile $miss]
        continue
      }
      lappend unrouted [[$buffer findITerm Y] getNet]
      set shed 0
      while {[sink_miss $sink] > $::ECO_SINK_TOLERANCE && [set delay [next_sink_delay $buffer]] ne ""} {
        lappend unrouted [[$delay findITerm Y] getNet]
        remove_sink_delay $buffer $delay
        incr shed
      }
      trim_master $buffer $sink
      set added {}
      while {[sink_miss $sink] < -$::ECO_SINK_TOLERANCE && [sink_delays $buffer] < $::ECO_SINK_DELAY_MAX} {
        set before [expr {abs([sink_miss $sink])}]
        set delay [add_sink_delay $buffer $::ECO_SINK_DELAY_BUFFER]
        trim_master $delay $sink
        if {abs([sink_miss $sink]) >= $before} {
          remove_sink_delay $buffer $delay
          break
        }
        lappend added $delay
      }
      trim_master $buffer $sink
      if {[llength $added]} {
        trim_master [lindex $added end] $sink
      } elseif {[set delay [next_sink_delay $buffer]] ne ""} {
        trim_master $delay $sink
      }
      puts [format "tile alignment: %s %+.1f ps from its aim, %d buffers out, %d in, %s, %+.1f ps" \
        $tile $miss $shed [llength $added] [[$buffer getMaster] getName] [sink_miss $sink]]
      lappend moved $tile
    }
  }
  foreach net $unrouted {
    if {![catch {$net getWire} wire] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return $moved
}

# The delay buffers behind a sink's buffer.
proc sink_delays {buffer} {
  set count 0
  set net [[$buffer findITerm Y] getNet]
  while {[set delay [next_sink_delay_of_net $net]] ne ""} {
    incr count
    set net [[$delay findITerm Y] getNet]
  }
  return $count
}

proc report_tiles {when} {
  foreach sink [planned_sinks] {
    lassign $sink buffer iterm
    puts [format "tile alignment: %s %+.1f ps from its aim %s" [[$iterm getInst] getName] [sink_miss $sink] $when]
  }
}

set moved {}
set sink_delays 0
if {[info exists CTS_PLANNED_SINKS]} {
  source flow/clock_sinks.tcl
  set moved [align_tiles]
}

# hold recovery
# Hold repair at the tree stage works on estimated wires and clocks, and
# once routed some of its buffers guard nothing. They cost setup, and on
# the paths from the tiles' results into the chain they also spend the
# result row's share, which the path's own slack doesn't show. A hold
# buffer comes out where the hold slack through it, less its own delay,
# keeps HOLD_RECOVERY_MARGIN. With HOLD_RECOVERY_SETUP set, only buffers
# under that much setup slack are tried. Buffers go from the tightest setup
# first, and the slacks are read again after each, on the wires as they
# were extracted.
# Every clock change above is in before the buffers are judged, and a
# second pass follows the routing of the first, since moving a clock by
# tens of ps changes which buffers guard anything.
proc recover_hold {} {
  set candidates {}
  set taken {}
  foreach inst [$::block getInsts] {
    if {![string match hold* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set slack [get_property [get_pins [$inst getName]/Y] slack_max]
    if {$slack eq ""} continue
    if {![info exists ::HOLD_RECOVERY_SETUP] || $slack < $::HOLD_RECOVERY_SETUP} {
      lappend candidates [list [$inst getName] $slack]
    }
  }
  foreach candidate [lsort -real -index 1 $candidates] {
    set name [lindex $candidate 0]
    set output [get_pins $name/Y]
    set hold [get_property $output slack_min]
    set delay [expr {[get_property $output arrival_min] - [get_property [get_pins $name/A] arrival_min]}]
    if {$hold eq "" || $hold - $delay < $::HOLD_RECOVERY_MARGIN} continue
    if {[remove_buffer_by_name $name]} {
      lappend taken $name
    }
  }
  puts [format "hold recovery: %d of %d hold buffers taken out" [llength $taken] [llength $candidates]]
  return $taken
}

if {[info exists HOLD_RECOVERY_MARGIN]} {
  set recovered [recover_hold]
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
      set follower [corner_means $clock]
      set leading [corner_means $leader]
      puts [format "clock alignment: %s after %s by %s once routed" $clock $leader \
        [join [lmap {corner time} $follower {format "%s %+.1f" $corner [expr {$time - [dict get $leading $corner]}]}] ", "]]
    }
  }
  global_route -start_incremental
  # The tiles' new feeds move the leader's registers too, so the followers
  # are aligned again on the routed wires.
  set changes_again [plan_followers]
  apply_followers $changes_again
  set again {}
  if {[info exists CTS_PLANNED_SINKS]} {
    report_tiles "once routed"
    set again [align_tiles]
  }
  set again_recovered {}
  if {[info exists HOLD_RECOVERY_MARGIN]} {
    set again_recovered [recover_hold]
    set recovered [concat $recovered $again_recovered]
  }
  if {[llength $again] || [llength $again_recovered] || [llength $changes_again]} {
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
      -output_drc $build/reports/eco_align_drc.rpt
    extract_wires $build/7_eco_align.spef
    if {[info exists CTS_PLANNED_SINKS]} {
      report_tiles "after the second round"
    }
    if {[info exists CTS_FOLLOW]} {
      foreach {clock leader} $CTS_FOLLOW {
        set follower [corner_means $clock]
        set leading [corner_means $leader]
        puts [format "clock alignment: %s after %s by %s after the second round" $clock $leader \
          [join [lmap {corner time} $follower {format "%s %+.1f" $corner [expr {$time - [dict get $leading $corner]}]}] ", "]]
      }
    }
    set moved [lsort -unique [concat $moved $again]]
  } else {
    global_route -end_incremental
  }
  set aligned 1
}

# The repair of what still misses runs in the finish stage, in a session
# that reads the constraints once these clocks stand.
detailed_route -check_only -output_drc $build/reports/eco_drc.rpt

save_stage 7_eco
if {$aligned} {
  extract_wires $build/7_eco.spef
}
stage_figures 7_eco [list aligned $aligned moved [llength $moved] recovered [llength $recovered] drc [marker_count $build/reports/eco_drc.rpt]]
