# Planned feeds of the tiles' clock pins
# The tiles' pins come off the clock before the register tree is built, and
# a tree of our own feeds them after it: a root beside the clock port, a
# repeater in the band, a center buffer in the spine channel, one buffer for
# each side of the spine in each row of tiles, in that side's spine channel,
# and one beside each tile's pin. Every tile then passes
# the same five cells, and the wires differ by a few tens of um. The
# register tree is padded at its root until its mean meets the tiles'
# registers, or the feeds' root is, and each tile's own buffer is sized to
# bring its registers nearest that mean.

set block [ord::get_db_block]
source flow/clock_sinks.tcl

# The pins that the plan feeds, with their leads, taken off the clock.
proc plan_take_sinks {} {
  set sinks {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      foreach {pattern lead} $::CTS_PLANNED_SINKS {
        if {[string match $pattern $name] && [$iterm getNet] ne "NULL"} {
          lappend sinks [list $iterm [[$iterm getNet] getName] $lead]
          $iterm disconnect
          break
        }
      }
    }
  }
  return $sinks
}

proc plan_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# A point outside the macro edge nearest a pin, in dbu.
proc beside_pin {iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro [[$iterm getInst] getBBox]
  set gap [dbu 2.0]
  set edges [list \
    [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $gap}] $y] \
    [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $gap}] $y] \
    [list [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - $gap}]] \
    [list [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + $gap}]]]
  return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

# The feeds, from the net of the clock port that the pins came from.
proc plan_build {sinks} {
  set first [lindex $sinks 0 0]
  set source [$::block findNet [lindex $sinks 0 1]]

  # spine channels: halfway across the channel on each side of the spine
  # memories
  set spine_west ""
  set spine_east ""
  foreach name $::SPINE_MEMORIES {
    set box [[$::block findInst $name] getBBox]
    if {$spine_west eq "" || [$box xMin] < $spine_west} {
      set spine_west [$box xMin]
    }
    if {$spine_east eq "" || [$box xMax] > $spine_east} {
      set spine_east [$box xMax]
    }
  }
  set spine_west [expr {$spine_west - [dbu [expr {$::CHANNEL / 2.0}]]}]
  set spine_east [expr {$spine_east + [dbu [expr {$::CHANNEL / 2.0}]]}]
  set spine_x $spine_west

  # rows by the height of the buffers beside the pins
  set rows [dict create]
  foreach sink $sinks {
    lassign [beside_pin [lindex $sink 0]] x y
    dict lappend rows $y $sink
  }
  set heights [lsort -integer [dict keys $rows]]
  set center_y [expr {([lindex $heights 0] + [lindex $heights end]) / 2}]

  # root beside the port, repeater halfway to the center buffer
  set bterm [lindex [$source getBTerms] 0]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set root_x [expr {[$box xMax] + [dbu 2.0]}]
  set root_y [$box yMin]
  set length [expr {abs($spine_x - $root_x) + abs($center_y - $root_y)}]
  set half [expr {$length / 2}]
  if {$half <= abs($spine_x - $root_x)} {
    set repeater_x [expr {$root_x + $half}]
    set repeater_y $root_y
  } else {
    set repeater_x $spine_x
    set repeater_y [expr {$root_y + ($half - abs($spine_x - $root_x)) * ($center_y > $root_y ? 1 : -1)}]
  }
  set net [plan_buffer plan_root $::CLOCK_PLAN_BUFFER $root_x $root_y $source]
  set net [plan_buffer plan_repeater $::CLOCK_PLAN_BUFFER $repeater_x $repeater_y $net]
  set center [plan_buffer plan_center $::CLOCK_PLAN_BUFFER $spine_x $center_y $net]
  puts [format "clock plan: root at %.1f %.1f, repeater at %.1f %.1f, center at %.1f %.1f, %d rows" \
    [microns $root_x] [microns $root_y] [microns $repeater_x] [microns $repeater_y] \
    [microns $spine_x] [microns $center_y] [llength $heights]]

  # one row buffer for each side of the spine in each row
  set row 0
  foreach y $heights {
    set row_nets [dict create]
    foreach sink [dict get $rows $y] {
      lassign $sink iterm
      lassign [beside_pin $iterm] x y
      set side [expr {$x < $spine_west ? "west" : "east"}]
      if {![dict exists $row_nets $side]} {
        set row_x [expr {$side eq "west" ? $spine_west : $spine_east}]
        dict set row_nets $side [plan_buffer plan_row_${row}_$side $::CLOCK_PLAN_BUFFER $row_x $y $center]
      }
      set tile [[$iterm getInst] getName]
      set net [plan_buffer plan_sink_$tile $::CLOCK_PLAN_BUFFER $x $y [dict get $row_nets $side]]
      $iterm connect $net
    }
    incr row
  }
  estimate_parasitics -placement
}

# The plan's sinks as the ECO stage sees them: buffer, pin, lead and aim.
proc plan_sinks {} {
  set sinks {}
  foreach inst [$::block getInsts] {
    if {![string match plan_sink_* [$inst getName]] || [string match *_delay_* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} continue
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      foreach {pattern lead} $::CTS_PLANNED_SINKS {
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

proc plan_tile_mean {sinks} {
  set total 0.0
  foreach sink $sinks {
    lassign $sink buffer iterm pin lead
    set total [expr {$total + [get_property $pin arrival_max_rise] + [sink_lead $iterm $pin $lead]}]
  }
  expr {$total / [llength $sinks]}
}

# A buffer of the pad cell between a net and the loads given, beside the
# first load.
proc plan_pad {name net loads} {
  set first [[lindex $loads 0] getInst]
  lassign [$first getLocation] x y
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $::CLOCK_PLAN_PAD] $name]
  set out [odb::dbNet_create $::block ${name}_clock]
  $out setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc plan_unpad {inst} {
  set net [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  foreach load [$out getITerms] {
    if {[$load getInst] eq $inst} continue
    $load disconnect
    $load connect $net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

# Pads at the root of whichever of the register tree and the feeds is the
# earlier, while each brings the two nearer, then the tiles' own buffers
# sized to the registers' mean.
proc plan_align {clock} {
  set sinks [plan_sinks]
  set head [$::block findInst plan_root]
  set source [[$head findITerm A] getNet]
  set count 0
  while {$count < $::CLOCK_PLAN_PAD_MAX} {
    set miss [expr {[plan_tile_mean $sinks] - [mean_register_arrival $clock]}]
    if {$miss > 0} {
      set loads {}
      foreach iterm [$source getITerms] {
        if {[$iterm getInst] ne $head && [$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set side registers
    } else {
      set loads [list [$head findITerm A]]
      set side tiles
    }
    set pad [plan_pad plan_pad_[incr count] $source $loads]
    estimate_parasitics -placement
    set after [expr {[plan_tile_mean $sinks] - [mean_register_arrival $clock]}]
    if {abs($after) >= abs($miss)} {
      plan_unpad $pad
      estimate_parasitics -placement
      incr count -1
      break
    }
    # The feeds' branch now starts at its pad.
    if {$side eq "tiles"} {
      set head $pad
    }
    puts [format "clock plan: the %s padded, tiles %+.1f ps from the registers" $side $after]
  }
  set target [mean_register_arrival $clock]
  foreach sink $sinks {
    lassign $sink buffer iterm pin lead
    set best {}
    foreach name $::CLOCK_PLAN_SIZES {
      $buffer swapMaster [[ord::get_db] findMaster $name]
      estimate_parasitics -placement
      set miss [expr {[get_property $pin arrival_max_rise] + [sink_lead $iterm $pin $lead] - $target}]
      if {$best eq "" || abs($miss) < abs([lindex $best 1])} {
        set best [list $name $miss]
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    puts [format "clock plan: %s %s, %+.1f ps from the registers' mean" \
      [[[lindex $sink 1] getInst] getName] [lindex $best 0] [lindex $best 1]]
  }
  estimate_parasitics -placement
  puts [format "clock plan: registers at %.1f ps, %d pads" [mean_register_arrival $clock] $count]
}
