# Planned trees from the stall, reset and broadcast registers to the tiles'
# pins, sourced by the top's floorplan once the registers and rooms stand

# The cell that drives a pin through buffers and inverters, and whether the
# pin sees its output inverted.
proc tree_source {iterm} {
  set inverted 0
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)x} [[$inst getMaster] getName] -> kind]} {
      return [list $driver $inverted]
    }
    set inverted [expr {$inverted ^ ($kind eq "INV")}]
    set iterm [$inst findITerm A]
  }
}

proc new_cell {master name} {
  # Cells take a suffix of their own, since a cell and a net of one name
  # make a netlist that Verilog readers refuse.
  set name ${name}_buffer
  lappend ::tree_cells $name
  odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::tree_nets $name
  return $net
}

# One tree from the register that drives the given pins: a root cell
# beside the register and a trunk, which goes straight to a pin of the
# direct side or to a buffer of the west or east side in the channel between
# the first two rows, over the middle of that pair column. Sinks are pairs
# of side and pin. The register's other loads move behind a cell of the
# root's kind on the trunk, so the root alone hangs on the register. A
# register that is not yet placed goes to the given spot first.
proc plant_tree {name sinks {spot {}}} {
  set sources {}
  foreach {side iterm} $sinks {
    lappend sources [tree_source $iterm]
  }
  set pins [llength $sources]
  set sources [lsort -unique $sources]
  if {[llength $sources] != 1 || [lindex $sources 0] eq ""} {
    puts "trees: $name left to repair, its $pins pins have [llength $sources] sources"
    return 0
  }
  lassign [lindex $sources 0] source inverted
  set register [$source getInst]
  if {![[$register getMaster] isSequential]} {
    puts "trees: $name left to repair, [$register getName] is no register"
    return 0
  }
  if {[regexp {^SDFHx(\d)_(\w+)$} [[$register getMaster] getName] -> drive vt]
      && $drive < $::TREE_REGISTER_DRIVE} {
    $register swapMaster [[ord::get_db] findMaster SDFHx${::TREE_REGISTER_DRIVE}_$vt]
  }
  if {[$register getPlacementStatus] ni {FIRM LOCKED}} {
    place_cell $register {*}$spot
  }

  set old {}
  foreach {side iterm} $sinks {
    lappend old [[$iterm getNet] getName]
    $iterm disconnect
  }

  # Buffers and inverters that are left without a load are removed.
  foreach net_name [lsort -unique $old] {
    set net [[ord::get_db_block] findNet $net_name]
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      set inst [[lindex [$net getITerms] 0] getInst]
      if {![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} break
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set net $input
    }
  }

  lassign [$register getLocation] x y
  set width [[$register getMaster] getWidth]
  set kind [expr {$inverted ? "INVERTER" : "BUFFER"}]
  set root [new_cell [set ::TREE_ROOT_$kind] ${name}_root]
  place_cell $root [microns [expr {$x + $width}]] [microns $y]
  set output [$source getNet]
  set others [lmap iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  [$root findITerm A] connect $output
  set trunk [new_net ${name}_trunk]
  [$root findITerm Y] connect $trunk

  if {[llength $others]} {
    set local [new_cell [set ::TREE_LOCAL_$kind] ${name}_local]
    place_cell $local [microns [expr {$x + $width}]] [microns $y]
    [$local findITerm A] connect $trunk
    set net [odb::dbNet_create [ord::get_db_block] ${name}_local]
    [$local findITerm Y] connect $net
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $net
    }
  }

  foreach {side iterm} $sinks {
    if {$side eq "direct"} {
      $iterm connect $trunk
      continue
    }
    set net [[ord::get_db_block] findNet ${name}_$side]
    if {$net eq "NULL"} {
      set branch [new_cell $::TREE_BUFFER ${name}_$side]
      place_cell $branch [set ::tree_$side] $::tree_channel
      [$branch findITerm A] connect $trunk
      set net [new_net ${name}_$side]
      [$branch findITerm Y] connect $net
    }
    $iterm connect $net
  }
  return 1
}

# The pin of every tile on one side of the spine.
proc tile_sinks {pin side} {
  set sinks {}
  for {set tile 0} {$tile < $::TILE_ROWS * 4} {incr tile} {
    if {($tile % 4 < 2) != ($side eq "west")} continue
    set inst [[ord::get_db_block] findInst [format $::TILE_INSTANCE $tile]]
    lappend sinks $side [$inst findITerm $pin]
  }
  return $sinks
}

# The branch buffers stand over the middle of the channel between the two
# tiles of each pair column, where the pins of both tiles lie mirrored.
lassign [outline [format $TILE_INSTANCE 0]] - - tile_0_east
lassign [outline [format $TILE_INSTANCE 1]] tile_1_west
lassign [outline [format $TILE_INSTANCE 2]] - - tile_2_east
lassign [outline [format $TILE_INSTANCE 3]] tile_3_west
set tree_west [expr {($tile_0_east + $tile_1_west) / 2}]
set tree_east [expr {($tile_2_east + $tile_3_west) / 2}]
set tree_channel $row_channel
set tree_nets {}
set tree_cells {}

# stall and reset copies
# Each side of the spine has its own stall register and tree.
set stalls 0
foreach side {west east} {
  incr stalls [plant_tree stall_${side}_tree [tile_sinks stall $side]]
}
set resets 0
for {set tile 0} {$tile < $TILE_ROWS * 4} {incr tile} {
  incr resets [plant_tree reset_${tile}_tree [list direct [[$block findInst [format $TILE_INSTANCE $tile]] findITerm rst_n]]]
}

# broadcast
# Each side of the spine takes its own copy of the word, whose registers
# stand in the middle row's room on that side, next to the spine.
set spots {}
foreach tile $BROADCAST_ROOMS {
  lassign [outline [format $TILE_INSTANCE $tile]] - tile_bottom
  lassign [outline [format $TILE_MEMORY_INSTANCE $tile]] x0 memory_bottom x1
  if {$tile_bottom > $row_channel} {
    set side [expr {$tile % 4 < 2 ? "west" : "east"}]
    set edge [expr {$side eq "west" ? $x1 - 2.0 : $x0 + 2.0}]
    dict set spots $side [list $edge [expr {($tile_bottom + $memory_bottom) / 2}]]
  }
}
set pins {}
foreach pattern {bcast_data* bcast_ctrl*} {
  lappend pins {*}[lsort -dictionary [lmap mterm [[[$block findInst [format $TILE_INSTANCE 0]] getMaster] getMTerms] {
    if {![string match $pattern [$mterm getName]]} continue
    $mterm getName
  }]]
}
set planted 0
foreach pin $pins {
  foreach side {west east} {
    incr planted [plant_tree [string map {[ _ ] {}} $pin]_${side}_tree [tile_sinks $pin $side] [dict get $spots $side]]
  }
}
puts "trees: $stalls of 2 stall trees, $resets reset copies and $planted of [expr {2 * [llength $pins]}] broadcast trees, [llength $tree_nets] nets"

# Tree nets take the thick layers, and repair leaves them and their cells.
foreach name $tree_nets {
  [$block findNet $name] setDoNotTouch 1
}
foreach name $tree_cells {
  [$block findInst $name] setDoNotTouch 1
}
hook route_nets $TREE_LAYERS $tree_nets
