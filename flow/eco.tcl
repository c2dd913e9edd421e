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

set aligned 0
set changes [plan_followers]

# The edits below are routed in one incremental round.
set recovered {}
set edited [expr {[llength $changes] || [info exists HOLD_RECOVERY_MARGIN] || [info exists CTS_RETUNED_SINKS]}]
if {$edited} {
  global_route -start_incremental
}

apply_followers $changes

# tile alignment
# The tree stage fed the retuned sinks by estimated wires, which price long
# clock wires high, so once routed the tiles at the end of long feeds came
# up to 110 ps early. An early sink gets buffers of ECO_SINK_DELAY_BUFFER
# in series behind its own buffer, whose short wires the estimates price
# well. A late one sheds such buffers, or else climbs its tree a level at a
# time, which reroutes a trunk that the estimates price 20 to 40 ps high.
# The sizes of its buffer and of the last one added then trim it. A second
# round on the wires as routed makes local changes only. Only sinks more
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

# A sink's buffer far from the driver of its feed gets a repeater halfway
# along the feed, at the buffer's own height, which lies in a channel. The
# tree stage hung early tiles on the upper trunks, and in the first release
# layout wires of 250 to 320 um from there gave the buffers' inputs up to
# 0.365 ns of slew at SS, over the limit of 0.32. An early sink needs the
# repeater's delay anyway. Returns the nets to route again.
proc split_feed {buffer distance} {
  set feed [[$buffer findITerm A] getNet]
  set driver [$feed getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return {}
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  lassign [$buffer getLocation] x y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= [dbu $distance]} {
    return {}
  }
  set name feed_of_[$buffer getName]
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $::ECO_FEED_BUFFER] $name]
  set net [odb::dbNet_create $::block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  [$inst findITerm Y] connect $net
  [$inst findITerm A] connect $feed
  $inst setLocation [expr {($x + $driver_x) / 2}] $y
  $inst setPlacementStatus PLACED
  puts [format "tile alignment: %s gets a repeater on its feed %s of %.0f um" [$buffer getName] \
    [$feed getName] [microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]]
  return [list $feed $net]
}

# A tree buffer that drives nothing but a sink's buffer and stands within
# ECO_SERIES_REACH um of it is one more buffer in series, which a late sink
# sheds like a delay buffer: its input net then reaches the sink's buffer,
# a few um from the pin that it reached before. In the release 1.0 layout
# u_tile_1 hung behind such a leaf buffer (34 ps at SS), and with its delay
# buffer shed and its own buffer at the largest size it stayed 24 ps late,
# since the second round may not climb.
proc series_tree_buffer {buffer} {
  if {![info exists ::ECO_SERIES_REACH]} {
    return ""
  }
  set feed [[$buffer findITerm A] getNet]
  if {[llength [$feed getITerms]] != 2 || [llength [$feed getBTerms]]} {
    return ""
  }
  set driver [tree_driver $feed]
  if {$driver eq ""} {
    return ""
  }
  lassign [$driver getLocation] driver_x driver_y
  lassign [$buffer getLocation] x y
  if {abs($x - $driver_x) + abs($y - $driver_y) > [dbu $::ECO_SERIES_REACH]} {
    return ""
  }
  return $driver
}

# That buffer comes out. Returns its input net, whose wire must go.
proc remove_series_buffer {buffer driver} {
  set feed [[$buffer findITerm A] getNet]
  set input [[$driver findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $input
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $feed
  return $input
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

proc retuned_sinks {} {
  set sinks {}
  foreach inst [$::block getInsts] {
    if {![string match late_sink_* [$inst getName]] || [string match *_delay_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    while {[set delay [next_sink_delay_of_net $net]] ne ""} {
      set net [[$delay findITerm Y] getNet]
    }
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} continue
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      foreach {pattern lead} $::CTS_RETUNED_SINKS {
        if {[string match $pattern $name]} {
          set pin [get_pins $name]
          set target [mean_register_arrival [lindex [get_property $pin clocks] 0]]
          lappend sinks [list $inst $iterm $pin $lead $target]
        }
      }
    }
  }
  return $sinks
}

# Early sinks go first, since they change only their own short nets. The
# wires of the nets that change come out at the end, so that every trial
# reads the routed trunks. Returns the tiles that changed.
proc align_tiles {climb} {
  set sinks [retuned_sinks]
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
      set loads [[$buffer findITerm Y] getNet]
      lappend unrouted $loads
      set split {}
      if {$climb && $miss < 0 && [info exists ::ECO_FEED_SPLIT]} {
        set split [split_feed $buffer $::ECO_FEED_SPLIT]
        lappend unrouted {*}$split
      }
      set shed 0
      while {[sink_miss $sink] > $::ECO_SINK_TOLERANCE && [set delay [next_sink_delay $buffer]] ne ""} {
        lappend unrouted [[$delay findITerm Y] getNet]
        remove_sink_delay $buffer $delay
        incr shed
      }
      trim_master $buffer $sink
      set bypassed 0
      while {[sink_miss $sink] > $::ECO_SINK_TOLERANCE && [set series [series_tree_buffer $buffer]] ne ""} {
        lappend unrouted [remove_series_buffer $buffer $series]
        incr bypassed
        trim_master $buffer $sink
      }
      set feed [[$buffer findITerm A] getNet]
      set path [tree_path $feed]
      set level 0
      # A sink whose feed was just split does not climb past its repeater.
      while {$climb && ![llength $split] && [sink_miss $sink] > $::ECO_SINK_TOLERANCE && $level < [llength $path] - 1} {
        incr level
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [lindex $path $level]
        trim_master $buffer $sink
      }
      if {$level} {
        lappend unrouted $feed [lindex $path $level]
      }
      set added {}
      while {[sink_miss $sink] < -$::ECO_SINK_TOLERANCE} {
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
      puts [format "tile alignment: %s %+.1f ps from its aim, %d levels up, %d buffers out, %d tree buffers out, %d in, %s, %+.1f ps" \
        $tile $miss $level $shed $bypassed [llength $added] [[$buffer getMaster] getName] [sink_miss $sink]]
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

proc report_tiles {when} {
  foreach sink [retuned_sinks] {
    lassign $sink buffer iterm
    puts [format "tile alignment: %s %+.1f ps from its aim %s" [[$iterm getInst] getName] [sink_miss $sink] $when]
  }
}

set moved {}
set sink_delays 0
if {[info exists CTS_RETUNED_SINKS]} {
  source flow/clock_sinks.tcl
  set moved [align_tiles 1]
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
  if {[info exists CTS_RETUNED_SINKS]} {
    report_tiles "once routed"
    set again [align_tiles 0]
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
    if {[info exists CTS_RETUNED_SINKS]} {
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
