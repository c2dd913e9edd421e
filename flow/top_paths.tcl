# Budget rows of the top, tile by tile: the stall and the broadcast at the
# tile's pins, its results to the chain's registers, and its memory's read
# and command paths. Sourced by the report stage. Once the clocks are
# propagated, an arrival counts from the mean arrival at the top's
# registers, or, for the read, from the memory's own clock pin.

# The latest arrival at the pins, from start; -1 where no pin has one.
proc worst_arrival {pins {start 0.0}} {
  set worst 0.0
  set seen 0
  foreach pin $pins {
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_max_$edge]
      if {$arrival eq ""} continue
      set seen 1
      if {$arrival - $start > $worst} {
        set worst [expr {$arrival - $start}]
      }
    }
  }
  return [expr {$seen ? $worst : -1.0}]
}

set launch 0.0
if {[info exists ::clock_tree_built]} {
  set launch [mean_register_arrival clk]
}

# The top's share of a path that leaves through a tile or memory pin: from
# that pin to the end of the worst path through it, setup included, with
# the arrival at the pin taken on the path itself. The timer gives the
# worst path of each group through a pin: the clocked one, and for the
# result row also the one that its bound starts at the pin. A pin's share
# is the largest of them; a row whose pins have no path gives -1, which the
# row check fails.
proc arrival_on_path {end pin} {
  set name [get_full_name $pin]
  foreach point [get_property $end points] {
    if {[get_full_name [get_property $point pin]] eq $name} {
      return [get_property $point arrival]
    }
  }
  error "rows: the path to [get_full_name [get_property $end endpoint]] does not pass $name"
}

proc worst_share {pins} {
  set worst -1.0
  foreach pin $pins {
    foreach end [find_timing_paths -through $pin -path_delay max] {
      set share [expr {([$end data_arrival_time] + [$end margin]) * 1e12 - [arrival_on_path $end $pin]}]
      if {$share > $worst} {
        set worst $share
      }
    }
  }
  return $worst
}

set rows [dict create \
  stall [list $::tile_edge_share(stall) "stall register to tile pin"] \
  broadcast [list $::tile_edge_share(broadcast) "broadcast register to tile pin"] \
  result [list $::tile_edge_share(result) "tile result pin to chain register, with setup"] \
  read [list $::tile_edge_share(read) "memory clock to tile pin"] \
  command [list $::tile_edge_share(command) "tile pin to memory, with setup"]]
set worst [dict create]
set lines {}
for {set tile 0} {$tile < $TILE_ROWS * 4} {incr tile} {
  set name [format $TILE_INSTANCE $tile]
  set read_start 0.0
  if {[info exists ::clock_tree_built]} {
    set read_start [get_property [get_pins [format $TILE_MEMORY_INSTANCE $tile]/clk] arrival_max_rise]
  }
  set tile_figures [list \
    stall [worst_arrival [get_pins $name/stall] $launch] \
    broadcast [worst_arrival [get_pins "$name/bcast_data* $name/bcast_ctrl*"] $launch] \
    result [worst_share [get_pins $name/result_*]] \
    read [worst_arrival [get_pins $name/mem_rdata*] $read_start] \
    command [worst_share [get_pins "$name/mem_en $name/mem_we $name/mem_addr* $name/mem_wdata*"]]]
  set line [format "%-10s" $name]
  foreach {row figure} $tile_figures {
    append line [format " %9.1f" $figure]
    # A tile with no figure in a row stands for the row, so that it fails.
    if {![dict exists $worst $row] || ([lindex [dict get $worst $row] 0] >= 0 &&
        ($figure < 0 || $figure > [lindex [dict get $worst $row] 0]))} {
      dict set worst $row [list $figure $name]
    }
  }
  lappend lines $line
}

# The stall registers' reach: the longest Manhattan distance from a
# register to a stall pin on its side of the spine.
set block [ord::get_db_block]
set reach 0.0
foreach {side name} $STALL_REGISTERS {
  foreach inst [$block getInsts] {
    if {![regexp "^[string map {. \\.} $name](\\W|$)" [$inst getName]]} continue
    lassign [$inst getLocation] x y
    for {set tile 0} {$tile < $TILE_ROWS * 4} {incr tile} {
      if {($tile % 4 < 2) != ($side eq "west")} continue
      set box [[[$block findInst [format $TILE_INSTANCE $tile]] findITerm stall] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      set reach [expr {max($reach, [microns $distance])}]
    }
  }
}

set file [open $reports/rows.txt w]
puts $file [format "%-10s %9s %9s %9s %9s %9s" tile {*}[dict keys $rows]]
foreach line $lines {
  puts $file $line
}
puts $file ""
set ::rows_over 0
set ::row_figures {}
dict for {row entry} $rows {
  lassign $entry limit meaning
  lassign [dict get $worst $row] figure name
  lappend ::row_figures $row [format %.1f $figure]
  set within [expr {$figure >= 0 && $figure <= $limit}]
  if {!$within} {
    incr ::rows_over
  }
  puts $file [format "%-9s %6.1f of %3d ps at %-10s %s %s" $row $figure $limit $name \
    [expr {$within ? "within" : ($figure < 0 ? "NO PATH" : "OVER")}] $meaning]
}
puts $file [format "\nstall register to the farthest stall pin on its side: %.1f um" $reach]
close $file
puts [exec cat $reports/rows.txt]
