# Scan chains stitched again by clock leaf, once the tree stands

# A hop from Q to SI between two leaves sees their unshared clock path under
# both derates and then takes hold buffers. Each chain keeps its ports and
# flip-flops and takes them leaf by leaf, in the order of the tree.

set block [ord::get_db_block]

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Cells with one input and one output, such as buffers and inverters.
proc restitch_through {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    return ""
  }
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return ""
  }
  return [list [lindex $inputs 0] [lindex $outputs 0]]
}

# The next stage of a chain from a net: the scan input of a flip-flop or
# the chain's scan output, reached through buffers and inverters.
proc restitch_next {net scan_out} {
  set todo [list $net]
  set seen [dict create]
  set found {}
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $scan_out} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $iterm
        }
        continue
      }
      set pins [restitch_through $inst]
      if {$pins ne "" && [[lindex $pins 1] getNet] ne "NULL"} {
        lappend todo [[lindex $pins 1] getNet]
      }
    }
  }
  return $found
}

# The nets from a clock pin up to the clock's port, the port's net last,
# through tree cells and clock gates.
proc restitch_clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend path $net
    set driver [restitch_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[set pins [restitch_through $inst]] ne ""} {
      set net [[lindex $pins 0] getNet]
    } else {
      break
    }
  }
  return $path
}

proc restitch_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Items in the order of a short open path from the point start to the point
# end: nearest neighbour first, then 2-opt. Each item is a list whose first
# element is its point.
proc restitch_path {items start end} {
  set count [llength $items]
  if {$count < 2} {
    return $items
  }
  set left $items
  set order {}
  set here $start
  while {[llength $left]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $left {
      set distance [restitch_distance $here [lindex $item 0]]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $left $best]
    lappend order $item
    set here [lindex $item 0]
    set left [lreplace $left $best $best]
  }

  # Reversing a run between i and j changes only the two joins at its ends.
  set points [concat [list $start] [lmap item $order {lindex $item 0}] [list $end]]
  for {set pass 0} {$pass < 4} {incr pass} {
    set better 0
    for {set i 1} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        set before [expr {[restitch_distance [lindex $points [expr {$i - 1}]] [lindex $points $i]]
          + [restitch_distance [lindex $points $j] [lindex $points [expr {$j + 1}]]]}]
        set after [expr {[restitch_distance [lindex $points [expr {$i - 1}]] [lindex $points $j]]
          + [restitch_distance [lindex $points $i] [lindex $points [expr {$j + 1}]]]}]
        if {$after < $before - 1} {
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          set order [lreplace $order [expr {$i - 1}] [expr {$j - 1}] \
            {*}[lreverse [lrange $order [expr {$i - 1}] [expr {$j - 1}]]]]
          set better 1
        }
      }
    }
    if {!$better} break
  }
  return $order
}

proc restitch_centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# The flip-flops below a tree net, in the order of a path from start to
# end. The flip-flops on the net itself form one item, and each net below
# it another, so a path never leaves a branch before it has taken all of it.
proc restitch_order {node start end} {
  global restitch_flops restitch_children
  set items {}
  if {[info exists restitch_flops($node)]} {
    set points [lmap flop $restitch_flops($node) {lrange $flop 1 2}]
    lappend items [list [restitch_centre $points] flops]
  }
  if {[info exists restitch_children($node)]} {
    foreach child $restitch_children($node) {
      lappend items [list [restitch_centre [restitch_points $child]] net $child]
    }
  }
  set items [restitch_path $items $start $end]
  set ordered {}
  set here $start
  set count [llength $items]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $items $index] - kind child
    set next [expr {$index + 1 < $count ? [lindex $items [expr {$index + 1}] 0] : $end}]
    if {$kind eq "flops"} {
      set flops [restitch_path [lmap flop $restitch_flops($node) {
        list [lrange $flop 1 2] [lindex $flop 0]
      }] $here $next]
      foreach flop $flops {
        lappend ordered [list [lindex $flop 1] {*}[lindex $flop 0]]
      }
    } else {
      lappend ordered {*}[restitch_order $child $here $next]
    }
    set here [lrange [lindex $ordered end] 1 2]
  }
  return $ordered
}

proc restitch_points {node} {
  global restitch_flops restitch_children
  set points {}
  if {[info exists restitch_flops($node)]} {
    lappend points {*}[lmap flop $restitch_flops($node) {lrange $flop 1 2}]
  }
  if {[info exists restitch_children($node)]} {
    foreach child $restitch_children($node) {
      lappend points {*}[restitch_points $child]
    }
  }
  return $points
}

proc restitch_port_point {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaf_hops_before 0
set leaf_hops_after 0
set length_before 0.0
set length_after 0.0
set removed 0

foreach domain [lsort [array names SCAN_CHAINS]] {
  foreach pair $SCAN_CHAINS($domain) {
    lassign $pair scan_in scan_out

    # chain as stitched at placement
    set head [[$block findBTerm $scan_in] getNet]
    set found [restitch_next $head $scan_out]
    set flops {}
    set passed {}
    while {[llength $found] == 1 && [[lindex $found 0] getName] ne $scan_out} {
      set si [lindex $found 0]
      set inst [$si getInst]
      if {![llength $flops]} {
        set head [$si getNet]
      }
      if {[lsearch -exact $passed [$inst getId]] >= 0} {
        error "scan restitch: chain $scan_in loops at [$inst getName]"
      }
      lappend passed [$inst getId]
      lappend flops $inst
      set found [restitch_next [[$inst findITerm QN] getNet] $scan_out]
    }
    if {[llength $found] != 1} {
      error "scan restitch: chain $scan_in forks or breaks after [llength $flops] flip-flops"
    }

    # The chain's end: the cell or port nearest the scan output whose input
    # is still fed from the last flip-flop's output net, the outputs behind
    # it each driving only the next.
    set tail [lindex $found 0]
    set net [$tail getNet]
    while {1} {
      set driver [restitch_driver $net]
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} break
      set pins [restitch_through $inst]
      if {$pins eq "" || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} break
      set tail [lindex $pins 0]
      set net [$tail getNet]
    }

    # tree below the clock's port, over this chain's flip-flops
    array unset restitch_flops
    array unset restitch_children
    set previous_leaf ""
    set here ""
    foreach inst $flops {
      lassign [$inst getLocation] x y
      set point [list [microns $x] [microns $y]]
      if {$here ne ""} {
        set length_before [expr {$length_before + [restitch_distance $here $point]}]
      }
      set here $point
      set path [restitch_clock_path [$inst findITerm CLK]]
      set leaf [lindex $path 0]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr leaf_hops_before
      }
      set previous_leaf $leaf
      lappend restitch_flops([$leaf getName]) [list $inst {*}$point]
      set top [[lindex $path end] getName]
      if {![info exists restitch_children()] || $top ni $restitch_children()} {
        lappend restitch_children() $top
      }
      for {set index 0} {$index < [llength $path] - 1} {incr index} {
        set parent [[lindex $path [expr {$index + 1}]] getName]
        set child [[lindex $path $index] getName]
        if {![info exists restitch_children($parent)] || $child ni $restitch_children($parent)} {
          lappend restitch_children($parent) $child
        }
      }
    }
    set ordered [restitch_order {} [restitch_port_point $scan_in] [restitch_port_point $scan_out]]
    if {[llength $ordered] != [llength $flops]} {
      error "scan restitch: chain $scan_in ordered [llength $ordered] of [llength $flops] flip-flops"
    }

    # Cells left without a load on the old scan paths go after the rewiring.
    set old_cells {}
    foreach inst $flops {
      set net [[$inst findITerm SI] getNet]
      while {[set driver [restitch_driver $net]] ne ""} {
        set cell [$driver getInst]
        if {[restitch_through $cell] eq "" || [string match SDFH* [[$cell getMaster] getName]]} break
        lappend old_cells $cell
        set net [[lindex [restitch_through $cell] 0] getNet]
      }
    }

    # rewiring
    set previous $head
    set previous_leaf ""
    set leaves {}
    set here ""
    foreach entry $ordered {
      set inst [lindex $entry 0]
      if {$here ne ""} {
        set length_after [expr {$length_after + [restitch_distance $here [lrange $entry 1 2]]}]
      }
      set here [lrange $entry 1 2]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr leaf_hops_after
      }
      set previous_leaf $leaf
      dict set leaves $leaf 1
    }
    if {[$tail getNet] ne $previous} {
      $tail disconnect
      $tail connect $previous
    }

    set old_cells [lsort -unique $old_cells]
    set more 1
    while {$more} {
      set more 0
      set kept {}
      foreach cell $old_cells {
        set net [[lindex [restitch_through $cell] 1] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
          lappend kept $cell
          continue
        }
        odb::dbInst_destroy $cell
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
        set more 1
      }
      set old_cells $kept
    }
    puts "scan restitch $scan_in -> $scan_out ($domain): [llength $ordered] flip-flops on [dict size $leaves] leaves"
  }
}
puts "scan restitch: $leaf_hops_before hops between leaves before, $leaf_hops_after after, $removed cells removed"
puts [format "scan restitch: %.0f um between flip-flops before, %.0f um after" $length_before $length_after]
