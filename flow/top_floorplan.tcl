# Top floorplan: die, macros, pins, taps and the scan swap, then the regions,
# the registers placed by hand, the planned trees and blockages over the
# channels

source flow/load.tcl

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_libraries
read_verilog $build/1_synth.v
link_design $::env(DESIGN)
read_constraints

set block [ord::get_db_block]

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

proc size_of {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

proc outline {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set box [$inst getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# The lowest signal pin of an instance's master whose name matches, in um
# from its origin.
proc lowest_pin {name pattern} {
  set lowest 1e30
  foreach mterm [[[[ord::get_db_block] findInst $name] getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {![string match $pattern [$mterm getName]]} continue
    set lowest [expr {min($lowest, [microns [[$mterm getBBox] yMin]])}]
  }
  return $lowest
}

# die
# Each column starts on a multiple of 8 sites, so the M4 and M5 tracks of a
# mirrored tile still fall on the tracks of the top. The rows of tiles stand
# on the band of top logic.
lassign [size_of [format $TILE_INSTANCE 0]] width(tile) tile_height
lassign [size_of [format $TILE_MEMORY_INSTANCE 0]] width(memory)
lassign [size_of [lindex $SPINE_MEMORIES 0]] width(spine) spine_height
set column_step 0.432
set columns {}
set x $CORE_MARGIN
foreach kind $MACRO_ROW_PATTERN {
  set x [snap_up $x $column_step]
  lappend columns [list $kind $x]
  set x [expr {$x + $width($kind) + $CHANNEL}]
}
set core_width [snap_up [expr {$x - $CHANNEL - $CORE_MARGIN}] $column_step]
set array_height [expr {$TILE_ROWS * $tile_height + ($TILE_ROWS - 1) * $ROW_CHANNEL}]
set core_height [snap_up [expr {$LOGIC_BAND + $array_height}] 2.16]
set die_width [expr {$core_width + 2 * $CORE_MARGIN}]
set die_height [expr {$core_height + 2 * $CORE_MARGIN}]
puts [format "floorplan: die %.3f x %.3f um (%.3f : 1), band %.2f um, array %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $LOGIC_BAND $array_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $CORE_MARGIN $CORE_MARGIN [expr {$die_width - $CORE_MARGIN}] [expr {$die_height - $CORE_MARGIN}]]
source $platform/openRoad/make_tracks.tcl

# macros
# A tile with its memory to the west stands in R0, and the memory turns its
# pin edge east (MY). A memory stands where its lowest pin meets the tile's
# lowest memory pin. The in-flight memories stand stacked in the spine from
# the first row up.
set lift [expr {[lowest_pin [format $TILE_INSTANCE 0] mem_*] - [lowest_pin [format $TILE_MEMORY_INSTANCE 0] *]}]
set row_bottom {}
set tile 0
for {set row 0} {$row < $TILE_ROWS} {incr row} {
  set y [snap_up [expr {$CORE_MARGIN + $LOGIC_BAND + $row * ($tile_height + $ROW_CHANNEL)}] 0.048]
  lappend row_bottom $y
  for {set column 0} {$column < [llength $columns]} {incr column} {
    lassign [lindex $columns $column] kind x
    if {$kind ne "tile"} continue
    if {[lindex $columns [expr {$column - 1}] 0] eq "memory"} {
      set memory_column [expr {$column - 1}]
      set orientation {R0 MY}
    } else {
      set memory_column [expr {$column + 1}]
      set orientation {MY R0}
    }
    place_macro -macro_name [format $TILE_INSTANCE $tile] \
      -location [list $x $y] -orientation [lindex $orientation 0]
    place_macro -macro_name [format $TILE_MEMORY_INSTANCE $tile] \
      -location [list [lindex $columns $memory_column 1] [snap_up [expr {$y + $lift}] 0.048]] \
      -orientation [lindex $orientation 1]
    incr tile
  }
}
set x [lindex $columns [lsearch -index 0 $columns spine] 1]
set y [lindex $row_bottom 0]
foreach memory $SPINE_MEMORIES orientation $SPINE_ORIENTATIONS {
  place_macro -macro_name $memory -location [list $x $y] -orientation $orientation
  set y [snap_up [expr {$y + $spine_height + $SPINE_GAP}] 0.048]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# band and units
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set band_top [lindex $row_bottom 0]
set span(band) [list $core_bottom $band_top]
foreach {unit low high} $UNITS {
  set span($unit) [list [expr {$core_left + $low * $core_width}] [expr {$core_left + $high * $core_width}]]
}

# pins
# A list of patterns takes their ports in turn, bit by bit. Each group is
# spread evenly over the tracks of its span, from the south west.
proc ordered_ports {patterns} {
  set names {}
  foreach item $patterns {
    set groups {}
    foreach pattern $item {
      lappend groups [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    }
    if {[llength $groups] == 1} {
      lappend names {*}[lindex $groups 0]
      continue
    }
    foreach bits [lindex $groups 0] other [lindex $groups 1] {
      lappend names {*}$bits {*}$other
    }
  }
  return $names
}

proc place_group {edge names low high} {
  set layer [[ord::get_db_tech] findLayer $::PIN_LAYER($edge)]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set width [microns [$layer getWidth]]
  set depth 0.288
  if {$edge eq "west"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set tracks {}
  foreach position $positions {
    set position [microns $position]
    if {$position >= $low && $position <= $high} {
      lappend tracks $position
    }
  }
  set count [llength $names]
  if {$count > [llength $tracks]} {
    error "$edge edge: $count pins for [llength $tracks] tracks"
  }
  set step [expr {double([llength $tracks]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set along [lindex $tracks [expr {int(($i + 0.5) * $step)}]]
    if {$edge eq "west"} {
      set location [list [expr {$depth / 2}] $along]
      set size [list $depth $width]
    } else {
      set location [list $along [expr {$depth / 2}]]
      set size [list $width $depth]
    }
    place_pin -pin_name [lindex $names $i] -layer $::PIN_LAYER($edge) -location $location -pin_size $size
  }
  puts [format "pins: %d on the %s edge, %s, from %.3f to %.3f um" \
    $count $edge $::PIN_LAYER($edge) [lindex $tracks 0] [lindex $tracks end]]
}

# A span is a unit, the band, or two shares of the core width.
foreach {edge patterns where} $PIN_SPANS {
  if {[llength $where] == 2} {
    lassign $where low high
    set range [list [expr {$core_left + $low * $core_width}] [expr {$core_left + $high * $core_width}]]
  } else {
    set range $span($where)
  }
  place_group $edge [ordered_ports $patterns] {*}$range
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}

# taps
tapcell -distance $TAPCELL_DISTANCE \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO

# Rows narrower than SHORT_ROW, between two macros side by side, get no tap
# and are taken out, so those channels carry wires alone.
set removed 0
foreach row [$block getRows] {
  if {[microns [[$row getBBox] dx]] < $SHORT_ROW} {
    set box [$row getBBox]
    foreach inst [$block getInsts] {
      if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        set tap [$inst getBBox]
        if {[$tap xMin] >= [$box xMin] && [$tap xMax] <= [$box xMax] && [$tap yMin] == [$box yMin]} {
          odb::dbInst_destroy $inst
        }
      }
    }
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "rows: $removed short rows taken out"

source flow/scan_swap.tcl

# regions
# Each region takes the cells whose names match, once the scan swap has made
# the flip-flops anew. The placer keeps every other cell out of a region.
proc add_region {name boxes patterns} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  set members 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getRegion] ne "NULL"} continue
    # The gates of a kept unit are named unit/_N_. They are left to
    # spread_regions, as in a flat netlist, so the regions grow from the
    # registers.
    if {[regexp {/_\d+_$} [$inst getName]]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        incr members
        break
      }
    }
  }
  puts "regions: $name holds $members named cells in [llength $boxes] boxes"
}

# Gates carry no unit name after synthesis. Pass by pass outwards from the
# registers, each gate joins the unit of most of its neighbours; nets of more
# than 16 pins (clocks, resets, scan enable) are not followed. Where the
# loads of a gate's output already have units, they alone decide, so that
# logic stands with what it drives. At three lanes, the muxes in front of
# the operand stage's word registers tied between those registers and the
# update's capture registers on the same read data, joined the update and
# stood in the band under the rooms, and the wires up to their registers
# overflowed the global route there.
proc spread_regions {names passes} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {[$inst getRegion] ne "NULL" || [$inst getPlacementStatus] in {FIRM LOCKED}} continue
    lappend open $inst
  }
  for {set pass 0} {$pass < $passes} {incr pass} {
    set joins {}
    set left {}
    foreach inst $open {
      set votes {}
      set load_votes {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getITermCount] > 16} continue
        foreach other [$net getITerms] {
          set region [[$other getInst] getRegion]
          if {$region ne "NULL" && [$region getName] in $names} {
            dict incr votes [$region getName]
            if {[$iterm isOutputSignal]} {
              dict incr load_votes [$region getName]
            }
          }
        }
      }
      if {[dict size $load_votes]} {
        set votes $load_votes
      }
      if {[dict size $votes]} {
        lappend joins $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      } else {
        lappend left $inst
      }
    }
    if {![llength $joins]} break
    foreach {inst name} $joins {
      [$block findRegion $name] addInst $inst
    }
    set open $left
  }
  puts "regions: gates spread in $pass passes, [llength $open] cells left to the top"
}

# rooms
# Where a tile's side is longer than its memory, the room beside the tile
# and under the memory is fenced for the top's own logic, and so is the room
# over the spine stack and the crossings of the spine and the channels
# between rows. The four rooms under the spine-side memories of the first
# two rows hold the operand stage and the broadcast register, between the
# read pins of the in-flight memories and the middle of the array. The other
# rooms are left to the buffers of repair.
set rooms {}
set centre {}
for {set tile 0} {$tile < $TILE_ROWS * 4} {incr tile} {
  lassign [outline [format $TILE_INSTANCE $tile]] - tile_bottom
  lassign [outline [format $TILE_MEMORY_INSTANCE $tile]] x0 memory_bottom x1
  if {$tile in $BROADCAST_ROOMS} {
    lappend centre [list $x0 $tile_bottom $x1 $memory_bottom]
  } else {
    lappend rooms [list $x0 $tile_bottom $x1 $memory_bottom]
  }
}
lassign [outline [lindex $SPINE_MEMORIES 0]] stack_west - stack_east
lassign [outline [lindex $SPINE_MEMORIES end]] - - - stack_top
for {set row 0} {$row < $TILE_ROWS} {incr row} {
  set west_memory [format $TILE_MEMORY_INSTANCE [expr {4 * $row + 1}]]
  set east_memory [format $TILE_MEMORY_INSTANCE [expr {4 * $row + 2}]]
  lassign [outline $west_memory] - - west
  lassign [outline $east_memory] east
  lassign [outline [format $TILE_INSTANCE [expr {4 * $row}]]] - bottom - top
  if {$row > 0} {
    lappend rooms [list $west $below $stack_west $bottom] [list $stack_east $below $east $bottom]
  }
  set below $top
}
lappend rooms [list $west $stack_top $east $top]
add_region broadcast $centre $BROADCAST_CELLS
add_region rooms $rooms {}

# The units leave a strip of UNIT_GAP between them and under the first row
# of tiles, for the top's own cells and the buffers that repair adds.
set units {}
foreach {unit low high} $UNITS {
  lassign $span($unit) x0 x1
  set x0 [expr {$low > 0 ? $x0 + $UNIT_GAP / 2 : $x0}]
  set x1 [expr {$high < 1 ? $x1 - $UNIT_GAP / 2 : $x1}]
  add_region $unit [list [list $x0 $core_bottom $x1 [expr {$band_top - $UNIT_GAP}]]] [list "$unit/*"]
  lappend units $unit
}
spread_regions [concat $units broadcast] 40
foreach region [$block getRegions] {
  set area 0.0
  foreach inst [$region getRegionInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set room 0.0
  foreach box [$region getBoundaries] {
    set room [expr {$room + [microns [$box getDX]] * [microns [$box getDY]]}]
  }
  puts [format "regions: %s holds %d cells, %.0f of %.0f um2 (%.0f%%)" [$region getName] \
    [llength [$region getRegionInsts]] $area $room [expr {100 * $area / $room}]]
}

# free sites
# Cells placed by hand go to the nearest free site of a row, clear of the
# taps and of each other; rows and fixed cells are held in dbu.
set site_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend site_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc nearest_free {x y width} {
  set best {}
  foreach entry $::site_rows {
    lassign $entry row_y row_x0 row_x1 site orient
    set dy [expr {abs($row_y - $y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} continue
    set used {}
    if {[dict exists $::taken $row_y]} {
      set used [lsort -integer -index 0 [dict get $::taken $row_y]]
    }
    lappend used [list $row_x1 $row_x1]
    set cursor $row_x0
    foreach interval $used {
      lassign $interval low high
      if {$high <= $row_x0} continue
      set gap_end [expr {min($low, $row_x1)}]
      set first [expr {$row_x0 + (($cursor - $row_x0 + $site - 1) / $site) * $site}]
      set last [expr {$row_x0 + (($gap_end - $width - $row_x0) / $site) * $site}]
      if {$last >= $first} {
        set wanted [expr {$row_x0 + round(double($x - $row_x0) / $site) * $site}]
        set spot [expr {max($first, min($last, $wanted))}]
        set cost [expr {$dy + abs($spot - $x)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $spot $row_y $orient]
        }
      }
      set cursor [expr {max($cursor, $high)}]
      if {$cursor >= $row_x1} break
    }
  }
  return $best
}

# Places a cell at the free site nearest to x, y (um) and locks it there.
proc place_cell {inst x y} {
  set width [[$inst getMaster] getWidth]
  set spot [nearest_free [dbu $x] [dbu $y] $width]
  if {$spot eq ""} {
    error [format "no free site near %.2f, %.2f um for %s" $x $y [$inst getName]]
  }
  lassign $spot - spot_x spot_y orient
  $inst setOrient $orient
  $inst setLocation $spot_x $spot_y
  $inst setPlacementStatus LOCKED
  dict lappend ::taken $spot_y [list $spot_x [expr {$spot_x + $width}]]
  list [microns $spot_x] [microns $spot_y]
}

# The one register of a name, with or without the suffix that synthesis
# adds; the database keeps the names escaped.
proc only_register {name} {
  set found {}
  set length [string length $name]
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {![string equal -length $length $name $plain]} continue
    if {[string length $plain] > $length && [string index $plain $length] ne "\$"} continue
    if {[[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers are named $name"
  }
  lindex $found 0
}

proc pin_centre {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# stall registers
# Level with the middle of the channel above the first row, the western
# tiles' register between the spine-side memory of tile 1 and the spine, and
# the eastern tiles' copy between the spine and the memory of tile 2.
lassign [outline [format $TILE_INSTANCE 1]] - - - below
lassign [outline [format $TILE_INSTANCE 5]] - above
set row_channel [expr {($below + $above) / 2}]
lassign [outline [format $TILE_MEMORY_INSTANCE 1]] - - west_memory
lassign [outline [format $TILE_MEMORY_INSTANCE 2]] east_memory
lassign [outline [lindex $SPINE_MEMORIES 0]] spine_west - spine_east
foreach {side name} $STALL_REGISTERS {
  set stall [only_register $name]
  if {$side eq "west"} {
    set x [expr {($west_memory + $spine_west) / 2}]
  } else {
    set x [expr {($spine_east + $east_memory) / 2}]
  }
  lassign [place_cell $stall $x $row_channel] x y
  puts [format "stall register: %s at %.3f, %.3f um" [$stall getName] $x $y]
}

# reset copies
# Each tile's copy of the core reset stands just under the tile's reset pin.
for {set tile 0} {$tile < $TILE_ROWS * 4} {incr tile} {
  set copy [only_register [format $TILE_RESET_REGISTER $tile]]
  lassign [pin_centre [$block findInst [format $TILE_INSTANCE $tile]] rst_n] x y
  place_cell $copy $x [expr {$y - 1.0}]
}
puts "reset copies: [expr {$TILE_ROWS * 4}] under the tiles' reset pins"

source flow/top_trees.tcl

# channels
# Soft blockages keep the placer's cells out of the channels between rows
# and leave them to repair buffers. The rooms are wider than CHANNEL_MAX and
# are left open.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [outline [$inst getName]]
  }
}
set blockages 0
foreach a $macros {
  lassign $a ax0 ay0 ax1 ay1
  set north {}
  foreach b $macros {
    lassign $b bx0 by0 bx1 by1
    set low [expr {max($ax0, $bx0)}]
    set high [expr {min($ax1, $bx1)}]
    if {$high > $low && $by0 >= $ay1 && ($north eq "" || $by0 < [lindex $north 0])} {
      set north [list $by0 $low $high]
    }
  }
  if {$north ne "" && [lindex $north 0] > $ay1 && [lindex $north 0] - $ay1 <= $CHANNEL_MAX} {
    lassign $north edge low high
    create_blockage -region [list $low $ay1 $high $edge] -soft
    incr blockages
  }
}
puts "channels: $blockages soft blockages"

save_stage 2_floorplan
