# Floorplan: die, macros, rows, tracks, pins and taps, then the scan swap

source flow/load.tcl

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_libraries
read_verilog $build/1_synth.v
link_design $::env(DESIGN)
read_constraints

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

proc size_of {inst} {
  set master [[[ord::get_db_block] findInst $inst] getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# The lowest signal pin of an instance's master whose name matches, in um
# from the master's origin.
proc lowest_pin {inst pattern} {
  set lowest 1e30
  foreach mterm [[[[ord::get_db_block] findInst $inst] getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {![string match $pattern [$mterm getName]]} continue
    set lowest [expr {min($lowest, [microns [[$mterm getBBox] yMin]])}]
  }
  return $lowest
}

# die
# A block's core holds its cell area after the scan swap at
# CORE_UTILIZATION. A level with macro rows takes the width of its columns
# and the height of its rows over the band of logic. The core width is a
# multiple of 8 sites and its height of 8 rows, so the M4 and M5 tracks of a
# mirrored copy still fall on the tracks of the level above.
set width_step [expr {8 * $site_width}]
set height_step [expr {8 * $row_height}]
if {[info exists MACRO_ROW_PATTERN]} {
  lassign [size_of [format $TILE_INSTANCE 0]] tile_width tile_height
  lassign [size_of [format $TILE_MEMORY_INSTANCE 0]] memory_width memory_height
  lassign [size_of [lindex $SPINE_MEMORIES 0]] spine_width spine_height
  set columns {}
  set x $CORE_MARGIN
  foreach kind $MACRO_ROW_PATTERN {
    set x [snap_up $x $width_step]
    lappend columns [list $kind $x]
    set x [expr {$x + [set ${kind}_width] + $CHANNEL}]
  }
  set core_width [snap_up [expr {$x - $CHANNEL - $CORE_MARGIN}] $width_step]
  set core_height [snap_up [expr {$LOGIC_BAND + $TILE_ROWS * $tile_height + ($TILE_ROWS - 1) * $ROW_CHANNEL}] $height_step]
} else {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core_area [expr {$cell_area / ($CORE_UTILIZATION / 100.0)}]
  set core_width [snap_up [expr {sqrt($core_area / $CORE_ASPECT_RATIO)}] $width_step]
  set core_height [snap_up [expr {$core_area / $core_width}] $height_step]
  puts [format "floorplan: cells %.1f um2 after the scan swap" $cell_area]
}
set die_width [expr {$core_width + 2 * $CORE_MARGIN}]
set die_height [expr {$core_height + 2 * $CORE_MARGIN}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" \
  $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $CORE_MARGIN $CORE_MARGIN [expr {$die_width - $CORE_MARGIN}] [expr {$die_height - $CORE_MARGIN}]]
source $platform/openRoad/make_tracks.tcl

# macros
# Tiles are numbered along each row from the west and row by row from the
# south. A tile with its memory to the east is mirrored, and the memory,
# whose pins lie on its west edge in R0, turns them to the tile. It stands
# at the height where its lowest pin meets the tile's lowest memory pin.
if {[info exists MACRO_ROW_PATTERN]} {
  set lift [expr {[lowest_pin [format $TILE_INSTANCE 0] mem_*] - [lowest_pin [format $TILE_MEMORY_INSTANCE 0] *]}]
  set tile 0
  for {set row 0} {$row < $TILE_ROWS} {incr row} {
    set y [snap_up [expr {$CORE_MARGIN + $LOGIC_BAND + $row * ($tile_height + $ROW_CHANNEL)}] 0.048]
    for {set column 0} {$column < [llength $columns]} {incr column} {
      lassign [lindex $columns $column] kind x
      if {$kind ne "tile"} continue
      if {[lindex $columns [expr {$column - 1}] 0] eq "memory"} {
        set memory_column [expr {$column - 1}]
        set orientations {R0 MY}
      } else {
        set memory_column [expr {$column + 1}]
        set orientations {MY R0}
      }
      place_macro -macro_name [format $TILE_INSTANCE $tile] \
        -location [list $x $y] -orientation [lindex $orientations 0]
      place_macro -macro_name [format $TILE_MEMORY_INSTANCE $tile] \
        -location [list [lindex $columns $memory_column 1] [snap_up [expr {$y + $lift}] 0.048]] \
        -orientation [lindex $orientations 1]
      incr tile
    }
  }
  set spine [lindex $columns [lsearch -index 0 $columns spine] 1]
  set y [expr {$CORE_MARGIN + $LOGIC_BAND}]
  foreach memory $SPINE_MEMORIES {
    place_macro -macro_name $memory -location [list $spine [snap_up $y 0.048]] -orientation R0
    set y [expr {$y + $spine_height + $CHANNEL}]
  }
}

# pins
# The ports of each edge are spread over its tracks in the order given, each
# bus from bit 0 upwards, south and west edges running from the origin. A
# list of patterns takes their ports in turn, bit by bit.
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

proc place_edge {edge names low high} {
  set layer $::PIN_LAYER($edge)
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set depth 0.288
  set die [[ord::get_db_block] getDieArea]
  if {$edge in {west east}} {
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
    switch $edge {
      west  { set location [list [expr {$depth / 2}] $along]; set size [list $depth $width] }
      east  { set location [list [expr {[microns [$die xMax]] - $depth / 2}] $along]; set size [list $depth $width] }
      south { set location [list $along [expr {$depth / 2}]]; set size [list $width $depth] }
      north { set location [list $along [expr {[microns [$die yMax]] - $depth / 2}]]; set size [list $width $depth] }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location -pin_size $size
  }
  puts "pins: $count on the $edge edge, $layer, from [format %.3f [lindex $tracks 0]] to [format %.3f [lindex $tracks end]] um"
}

foreach edge {west east south north} {
  if {![info exists PINS($edge)]} continue
  set low $CORE_MARGIN
  if {$edge in {west east}} {
    set high [expr {$die_height - $CORE_MARGIN}]
  } else {
    set high [expr {$die_width - $CORE_MARGIN}]
  }
  if {[info exists MEMORY_EDGE] && $edge eq $MEMORY_EDGE} {
    set low [expr {$high - $MEMORY_SPAN}]
  }
  place_edge $edge [ordered_ports $PINS($edge)] $low $high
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

# clock gates
# The clock gates stand in a region over the stall pin, so the stall reaches
# every enable through a single level of logic. Other cells may share it.
if {[info exists CLOCK_GATE_REGION]} {
  lassign $CLOCK_GATE_REGION region_width region_height
  set pin [[lindex [[$block findBTerm $CLOCK_GATE_PIN] getBPins] 0] getBBox]
  set centre [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set left [expr {max($CORE_MARGIN, $centre - $region_width / 2)}]
  set right [expr {min($die_width - $CORE_MARGIN, $left + $region_width)}]
  set region [odb::dbRegion_create $block clock_gates]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $left] [dbu $CORE_MARGIN] [dbu $right] [dbu [expr {$CORE_MARGIN + $region_height}]]
  set gates 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $region addInst $inst
      incr gates
    }
  }
  puts [format "clock gates: %d in %.2f x %.2f um over %s" $gates [expr {$right - $left}] $region_height $CLOCK_GATE_PIN]
}

# The RTL instantiates one kind of clock gate for every level; the layout may
# take another of the same pins.
if {[info exists CLOCK_GATE_CELL]} {
  set master [[ord::get_db] findMaster $CLOCK_GATE_CELL]
  set swapped 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $master} {
      if {![$inst swapMaster $master]} {
        error "clock gates: [$inst getName] cannot take $CLOCK_GATE_CELL"
      }
      incr swapped
    }
  }
  puts "clock gates: $swapped now $CLOCK_GATE_CELL"
}

# The enables of the clock gates that a net reaches through buffers and
# inverters, each with its polarity against the net (1 for inverted).
proc gate_enables {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "ENA"} {
      lappend found [list $iterm $inverted]
    } elseif {[regexp {^(INV|BUF)x} $master -> kind]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[gate_enables $output [expr {$inverted ^ ($kind eq "INV")}]]
      }
    }
  }
  return $found
}

# gate enables apart from the pin's other loads
# Synthesis hangs the enables on the same inverter tree as every other load
# of the pin. We give them a driver of their own at the pin and put the rest
# behind one buffer, so the gates see a short, lightly loaded net. Both
# nets are dont_touch, so repair neither merges them again nor buffers them.
if {[info exists CLOCK_GATE_REGION] && [info exists CLOCK_GATE_BUFFER]} {
  set pin_net [[$block findBTerm $CLOCK_GATE_PIN] getNet]
  set enables [gate_enables $pin_net 0]
  set drivers {}
  set emptied {}
  foreach {inverted master} [list 0 $CLOCK_GATE_BUFFER 1 $CLOCK_GATE_INVERTER] {
    set pins [lsearch -all -inline -index 1 -integer $enables $inverted]
    if {![llength $pins]} continue
    set net [odb::dbNet_create $block ${CLOCK_GATE_PIN}_gate_enable_$inverted]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${CLOCK_GATE_PIN}_gate_driver_$inverted]
    [$driver findITerm A] connect $pin_net
    [$driver findITerm Y] connect $net
    foreach pin $pins {
      set iterm [lindex $pin 0]
      lappend emptied [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect $net
    }
    $net setDoNotTouch 1
    $region addInst $driver
    lappend drivers $driver
  }

  # Buffers and inverters that are left without a load are removed.
  foreach name [lsort -unique $emptied] {
    set net [$block findNet $name]
    while {$net ne "NULL" && $net ne $pin_net && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      set inst [[lindex [$net getITerms] 0] getInst]
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set net $input
    }
  }

  set loads [odb::dbNet_create $block ${CLOCK_GATE_PIN}_loads]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $CLOCK_GATE_BUFFER] ${CLOCK_GATE_PIN}_load_buffer]
  foreach iterm [$pin_net getITerms] {
    if {[$iterm getInst] in $drivers} continue
    $iterm disconnect
    $iterm connect $loads
  }
  [$buffer findITerm A] connect $pin_net
  [$buffer findITerm Y] connect $loads
  $loads setDoNotTouch 1
  $region addInst $buffer
  puts [format "clock gates: %d enables on their own driver, %d other loads of %s behind a buffer" \
    [llength $enables] [expr {[llength [$loads getITerms]] - 1}] $CLOCK_GATE_PIN]
}

# taps
set halo {}
if {[info exists MACRO_HALO]} {
  set halo [list -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO]
}
tapcell -distance $TAPCELL_DISTANCE \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L {*}$halo

# Steps of the level's own, such as regions and blockages of a top level.
if {[info exists FLOORPLAN_SCRIPT]} {
  source $FLOORPLAN_SCRIPT
}

source flow/scan_swap.tcl

save_stage 2_floorplan
