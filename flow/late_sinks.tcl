# Late sinks onto the finished tree. Each entry of late_sinks holds a pin,
# the name of the clock net it came from and the time by which it is to lead
# the mean arrival at the clock's registers. The pin gets a buffer of its
# own, fed from the nearest leaf net that the tree's buffers drive from that
# net, or from a net above it short of the clock's own. Of these, and of the
# tree's buffer sizes, the one that brings the pin nearest to its aim is
# kept. A lead of "view" is the block's own insertion delay, read from the
# max_clock_tree_path arc of its slow view at the slew that the pin sees.

set block [ord::get_db_block]
source flow/clock_sinks.tcl

# leaf nets by the net at the top of their tree: those that reach a
# register's clock pin
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $tree_masters} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {!$registers} continue
  lassign [$inst getLocation] x y
  set path [tree_path $net]
  dict lappend leaves [[lindex $path end] getName] [list $path $x $y]
}

# a buffer for each sink, beside its pin and outside its macro
set sinks {}
set count 0
foreach entry $late_sinks {
  lassign $entry iterm root lead
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  if {[dict exists $leaves $root]} {
    foreach leaf [dict get $leaves $root] {
      lassign $leaf path leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $path $distance]
      }
    }
  }
  if {$best eq ""} {
    error "late sinks: no leaf of $root for [[$iterm getInst] getName]"
  }
  set path [lrange [lindex $best 0] 0 end-1]
  set name late_sink_[incr count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $CTS_LATE_BUFFER] $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # outside the macro edge nearest the pin
  set macro [[$iterm getInst] getBBox]
  set gap [dbu 2.0]
  set edges [list \
    [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $gap}] $y] \
    [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $gap}] $y] \
    [list [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - $gap}]] \
    [list [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + $gap}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance buffer_x buffer_y
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  lappend sinks [list $iterm $buffer $path $root $lead]
}

set pin_name [lmap sink $sinks {
  set iterm [lindex $sink 0]
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}]

proc feed {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}

# All sinks start on their leaves. Then each in turn tries every net of its
# path with the others as they stand, and keeps the best.
foreach sink $sinks {
  lassign $sink iterm buffer path
  feed $buffer [lindex $path 0]
}
estimate_parasitics -placement
foreach sink $sinks pin $pin_name {
  lassign $sink iterm buffer path root lead
  if {![info exists target($root)]} {
    set target($root) [mean_register_arrival [lindex [get_property $pin clocks] 0]]
  }
}

foreach sink $sinks pin $pin_name {
  lassign $sink iterm buffer path root lead
  set best {}
  for {set level 0} {$level < [llength $path]} {incr level} {
    feed $buffer [lindex $path $level]
    estimate_parasitics -placement
    set miss [expr {abs([get_property $pin arrival_max_rise] + [sink_lead $iterm $pin $lead] - $target($root))}]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $level $miss]
    }
  }

  # The sizes of the tree's buffers then trim the best level and its
  # neighbours.
  lassign $best level miss
  set best [list $level [$buffer getMaster] $miss]
  foreach near [list [expr {$level - 1}] $level [expr {$level + 1}]] {
    if {$near < 0 || $near >= [llength $path]} continue
    feed $buffer [lindex $path $near]
    foreach name $tree_masters {
      $buffer swapMaster [[ord::get_db] findMaster $name]
      estimate_parasitics -placement
      set miss [expr {abs([get_property $pin arrival_max_rise] + [sink_lead $iterm $pin $lead] - $target($root))}]
      if {$miss < [lindex $best 2]} {
        set best [list $near [$buffer getMaster] $miss]
      }
    }
  }
  lassign $best level master miss
  $buffer swapMaster $master
  feed $buffer [lindex $path $level]
  estimate_parasitics -placement
  puts [format "late sinks: %s from %s, %d levels over the leaf, %s, lead %.1f ps, %.1f ps from its aim" \
    [[$iterm getInst] getName] [[lindex $path $level] getName] $level [$master getName] \
    [sink_lead $iterm $pin $lead] $miss]
}

estimate_parasitics -placement
