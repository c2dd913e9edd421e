# Floorplan targets held against a placed design and the flow's settings,
# with exit status 1 on any miss

source flow/load.tcl

set input $::env(CHECK_INPUT)
if {[file extension $input] eq ".def"} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $input
} else {
  read_db $input
}

set block [ord::get_db_block]
set misses 0

proc verdict {ok name detail} {
  puts [format "%-5s %-20s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::misses
  }
}

proc routing_level {layer} {
  [[ord::get_db_tech] findLayer $layer] getRoutingLevel
}

# utilization
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
lassign $CHECK_UTILIZATION low high
verdict [expr {$utilization >= $low && $utilization <= $high}] utilization \
  [format "%.1f%% of the core, target %s to %s%%" $utilization $low $high]

# pin sides
# Every port has a pin on the edge that the settings give it.
set die [$block getDieArea]
proc edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set wanted {}
foreach edge [array names PINS] {
  foreach pattern [concat {*}$PINS($edge)] {
    set pattern [string map {[ \\[ ] \\]} $pattern]
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        dict set wanted [$bterm getName] $edge
      }
    }
  }
}
set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend wrong "$name (no pin)"
    continue
  }
  set edge [edge_of [[lindex $pins 0] getBBox]]
  if {![dict exists $wanted $name]} {
    lappend wrong "$name (no side in the settings)"
  } elseif {[dict get $wanted $name] ne $edge} {
    lappend wrong "$name ($edge, not [dict get $wanted $name])"
  }
  incr checked
}
verdict [expr {![llength $wrong]}] pin_sides \
  "$checked ports[expr {[llength $wrong] ? ", off: [lrange $wrong 0 9]" : ""}]"

# pin order
# Along each edge, from the south west, the ports follow the order of the
# settings' patterns, and where a pair of patterns is given, the n-th port
# of the first stands next to the n-th port of the second.
set wrong {}
set ordered_count 0
foreach edge [array names PINS] {
  set along {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} continue
    set box [[lindex $pins 0] getBBox]
    if {[edge_of $box] ne $edge} continue
    if {$edge in {west east}} {
      dict set along [$bterm getName] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    } else {
      dict set along [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2.0}]
    }
  }
  set order [dict keys [lsort -stride 2 -index 1 -real $along]]
  set rank {}
  set pairs {}
  set group 0
  foreach item $PINS($edge) {
    set lists {}
    foreach pattern $item {
      set pattern [string map {[ \\[ ] \\]} $pattern]
      set names [lsort -dictionary [lsearch -all -inline -glob $order $pattern]]
      foreach name $names {
        if {![dict exists $rank $name]} {
          dict set rank $name $group
        }
      }
      lappend lists $names
    }
    if {[llength $lists] == 2} {
      foreach first [lindex $lists 0] second [lindex $lists 1] {
        lappend pairs $first $second
      }
    }
    incr group
  }
  set highest -1
  foreach name $order {
    if {![dict exists $rank $name]} continue
    incr ordered_count
    if {[dict get $rank $name] < $highest} {
      lappend wrong "$name on the $edge edge after a later group"
    }
    set highest [expr {max($highest, [dict get $rank $name])}]
  }
  foreach {first second} $pairs {
    if {abs([lsearch -exact $order $first] - [lsearch -exact $order $second]) != 1} {
      lappend wrong "$first not beside $second"
    }
  }
}
verdict [expr {![llength $wrong]}] pin_order \
  "$ordered_count ports[expr {[llength $wrong] ? ", off: [lrange $wrong 0 5]" : ""}]"

# routing layers
# Signal pins stay within the routing layers, and the supply pins are on the
# layer that the level above joins.
set top_level [routing_level $MAX_ROUTING_LAYER]
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_layers $layer 1
      } elseif {[routing_level $layer] > $top_level} {
        lappend high_pins "[$bterm getName] on $layer"
      }
    }
  }
}
verdict [expr {![llength $high_pins]}] signal_layers \
  "pins up to $MAX_ROUTING_LAYER[expr {[llength $high_pins] ? ", above: [lrange $high_pins 0 9]" : ""}]"
set supply_layers [dict keys $supply_layers]
verdict [expr {$supply_layers eq [list $PDN_PIN_LAYER]}] supply_layers \
  "supply pins on {$supply_layers}, wanted $PDN_PIN_LAYER"
set grid_high {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [routing_level $PDN_PIN_LAYER]} {
        dict set grid_high [$layer getName] 1
      }
    }
  }
}
verdict [expr {![dict size $grid_high]}] grid_layers \
  "grid up to $PDN_PIN_LAYER[expr {[dict size $grid_high] ? ", above: [dict keys $grid_high]" : ""}]"

proc centre_x {inst} {
  set box [$inst getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0}
}

# The side of an instance on which its signal pins of a name pattern lie.
proc pin_side {inst pattern} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  if {!$count} {
    return none
  }
  expr {$sum / $count < [centre_x $inst] ? "west" : "east"}
}

# macros
# Orientation as the settings give it, nothing overlapping, and no channel
# between two neighbouring macros wider than CHANNEL_MAX.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  verdict 1 macros "none at this level"
} else {
  set wrong {}
  foreach {pattern orientation} $MACRO_ORIENTATIONS {
    set matched 0
    foreach inst $macros {
      if {![string match $pattern [$inst getName]]} continue
      incr matched
      if {[$inst getOrient] ne $orientation} {
        lappend wrong "[$inst getName] [$inst getOrient], not $orientation"
      }
    }
    if {!$matched} {
      lappend wrong "$pattern matches no macro"
    }
  }
  verdict [expr {![llength $wrong]}] macro_orientation \
    "[llength $macros] macros[expr {[llength $wrong] ? ", off: [lrange $wrong 0 9]" : ""}]"

  # Each tile turns its memory pins towards its own memory, and the memory
  # turns its pins towards the tile.
  if {[info exists TILE_MEMORY_INSTANCE]} {
    set wrong {}
    set pairs 0
    while {[set tile [$block findInst [format $TILE_INSTANCE $pairs]]] ne "NULL"} {
      set memory [$block findInst [format $TILE_MEMORY_INSTANCE $pairs]]
      incr pairs
      if {$memory eq "NULL"} {
        lappend wrong "[$tile getName] has no [format $TILE_MEMORY_INSTANCE [expr {$pairs - 1}]]"
        continue
      }
      set towards [expr {[centre_x $memory] < [centre_x $tile] ? "west" : "east"}]
      set back [expr {$towards eq "west" ? "east" : "west"}]
      set tile_side [pin_side $tile mem_*]
      set memory_side [pin_side $memory *]
      if {$tile_side ne $towards || $memory_side ne $back} {
        lappend wrong "[$tile getName] pins $tile_side, [$memory getName] pins $memory_side"
      }
    }
    verdict [expr {$pairs && ![llength $wrong]}] memory_facing \
      "$pairs tiles[expr {[llength $wrong] ? ", off: [lrange $wrong 0 5]" : ""}]"
  }

  # Fenced regions and hard blockages fill a space as a macro does, so they
  # bound a channel too.
  set overlaps {}
  set wide {}
  set boxes [lmap inst $macros {
    set box [$inst getBBox]
    list [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
  }]
  set fillers {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fillers [list "region [$region getName]" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend fillers [list blockage [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  foreach a $boxes {
    lassign $a name ax0 ay0 ax1 ay1
    foreach b [concat $boxes $fillers] {
      lassign $b other bx0 by0 bx1 by1
      if {$name eq $other} continue
      set x_overlap [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      set y_overlap [expr {min($ay1, $by1) - max($ay0, $by0)}]
      if {$x_overlap > 0 && $y_overlap > 0 && $name < $other && $b in $boxes} {
        lappend overlaps "$name/$other"
      }
      # the nearest neighbour to the east and to the north
      if {$y_overlap > 0 && $bx0 >= $ax1} {
        dict lappend east $name [expr {$bx0 - $ax1}]
      }
      if {$x_overlap > 0 && $by0 >= $ay1} {
        dict lappend north $name [expr {$by0 - $ay1}]
      }
    }
  }
  foreach direction {east north} {
    if {![info exists $direction]} continue
    dict for {name gaps} [set $direction] {
      set gap [tcl::mathfunc::min {*}$gaps]
      if {$gap > $CHANNEL_MAX} {
        lappend wide [format "%s %s %.2f um" $name $direction $gap]
      }
    }
  }
  verdict [expr {![llength $overlaps]}] macro_overlap \
    "[expr {[llength $overlaps] ? $overlaps : "none"}]"
  verdict [expr {![llength $wide]}] channels \
    "at most $CHANNEL_MAX um[expr {[llength $wide] ? ", wider: [lrange $wide 0 9]" : ""}]"
}

puts "check_floorplan: $misses misses"
if {$misses} {
  exit 1
}
