# Flat timing of the top with its twelve tiles, across the hierarchy

source flow/load.tcl

set step $::env(FLAT_STEP)
set flat $::env(FLAT_DIR)
set views $::env(FLAT_TILE_VIEWS)
set top_spef $flat/$::env(DESIGN).spef
file mkdir $flat

proc input {path} {
  if {![file isfile $path]} {
    error "flat timing: no input file $path"
  }
  return $path
}

# top parasitics
# The top's final database is extracted once more, in a session of its own,
# as the finish stage does. The rules hold one model, so the same file
# serves every corner.
if {$step eq "extract"} {
  read_db [input $build/8_finish.odb]
  input $platform/rcx_patterns.rules
  write_extracted $top_spef
  exit
}

# A corner times one side: setup at SS, hold at FF.
set corner $step
if {$corner eq "SS"} {
  set side max
  set check setup
} elseif {$corner eq "FF"} {
  set side min
  set check hold
} else {
  error "flat timing: no side is timed at corner '$corner'"
}

# flat netlist
# No LEF is read, so the netlist is linked from the libraries for timing
# alone, and the fill cells of the top become empty boxes.
read_libraries
read_verilog [input $build/8_finish.v]
read_verilog [input $views/aeq_tile.v]
link_design $::env(DESIGN)

set tiles {}
for {set index 0} {$index < $TILE_ROWS * 4} {incr index} {
  lappend tiles [format $TILE_INSTANCE $index]
}

# parasitics
# The wires are read before the constraints, so that the mean clock arrival
# that the port budgets count from is taken on extracted wires.
read_spef [input $top_spef]
set tile_spef [input $views/aeq_tile_$corner.spef]
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}
report_parasitic_annotation

# constraints
# The mean arrival that the port budgets count from now takes in the tiles'
# registers as well as the top's.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc [input $::env(SDC)]
set_propagated_clock [all_clocks]

# registers of clk
# Memories are edge-triggered cells too, but no sinks of the tree.
set flops [dict create]
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_memory]} continue
  set name [get_full_name $pin]
  set group top
  if {[regexp {^([^/]+)/} $name -> owner] && $owner in $tiles} {
    set group $owner
  }
  dict lappend flops $group $pin
}
foreach group [concat top $tiles] {
  if {![dict exists $flops $group]} {
    error "flat timing: no registers of clk in $group"
  }
}

# worst path
# Slack in ps, start and end of the worst of the paths that the options
# select. A row that finds no path at a tile is an error.
proc worst_path {row tile args} {
  set ends [find_timing_paths {*}$args -path_delay $::side -group_path_count 10000 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "flat timing: no $row path at $tile"
  }
  set worst {}
  foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

proc worst_arrival {pins} {
  set worst {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_max_$edge]
      if {$arrival ne "" && (![llength $worst] || $arrival > $worst)} {
        set worst $arrival
      }
    }
  }
  if {![llength $worst]} {
    error "flat timing: no arrival at [get_full_name [lindex $pins 0]]"
  }
  return $worst
}

proc clock_arrivals {pins} {
  lmap pin $pins { get_property $pin arrival_max_rise }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

set stall_register {}
foreach cell [get_cells -quiet $STALL_REGISTER*] {
  if {[regexp "^[string map {. \\.} $STALL_REGISTER](\\W|$)" [get_full_name $cell]]} {
    lappend stall_register $cell
  }
}
if {[llength $stall_register] != 1} {
  error "flat timing: [llength $stall_register] cells match the stall register $STALL_REGISTER"
}

# rows, tile by tile
set rows {stall_gate stall_memory broadcast result read command}
set slacks [dict create]
set arrivals [dict create]
foreach tile $tiles {
  regexp {(\d+)$} $tile -> index
  set memory [get_cells [format $TILE_MEMORY_INSTANCE $index]]
  set stall [get_pins $tile/stall]
  set broadcast [get_pins "$tile/bcast_data* $tile/bcast_ctrl*"]
  set command [get_pins "$tile/mem_en $tile/mem_we $tile/mem_addr* $tile/mem_wdata*"]
  set starts [dict get $flops $tile]

  dict set slacks $tile stall_gate [worst_path stall_gate $tile \
    -from $stall_register -through $stall -to [get_pins $tile/*/ENA]]
  dict set slacks $tile stall_memory [worst_path stall_memory $tile \
    -from $stall_register -through $stall -to $memory]
  dict set slacks $tile broadcast [worst_path broadcast $tile -through $broadcast]
  dict set slacks $tile result [worst_path result $tile -through [get_pins $tile/result_*]]
  dict set slacks $tile read [worst_path read $tile -from $memory -through [get_pins $tile/mem_rdata*]]
  dict set slacks $tile command [worst_path command $tile -from $starts -through $command -to $memory]

  # Each share counts from the mean clock arrival at the tile's own
  # registers, as the tile's constraints take it.
  set reference [mean [clock_arrivals $starts]]
  dict set arrivals $tile stall [expr {[worst_arrival $stall] - $reference}]
  dict set arrivals $tile broadcast [expr {[worst_arrival $broadcast] - $reference}]
}

# report
# The shares are setup budgets, so the arrivals at the pins are reported at
# the slow corner alone.
set shares {}
if {$corner eq "SS"} {
  set shares [list stall $ROW(stall) broadcast $ROW(broadcast)]
}
set lines [list "Flat timing of $::env(DESIGN) and its tiles at $corner: $check slack in ps" ""]
set header [format "%-10s" tile]
foreach row $rows {
  append header [format " %13s" $row]
}
foreach {row share} $shares {
  append header [format " %13s" ${row}_pin]
}
lappend lines $header
foreach tile $tiles {
  set line [format "%-10s" $tile]
  foreach row $rows {
    append line [format " %13.1f" [lindex [dict get $slacks $tile $row] 0]]
  }
  foreach {row share} $shares {
    append line [format " %13.1f" [dict get $arrivals $tile $row]]
  }
  lappend lines $line
}

lappend lines "" "worst of each row:"
foreach row $rows {
  set worst {}
  foreach tile $tiles {
    set entry [dict get $slacks $tile $row]
    if {![llength $worst] || [lindex $entry 0] < [lindex $worst 0]} {
      set worst [list {*}$entry $tile]
    }
  }
  lassign $worst slack start end tile
  lappend lines [format "slack %-12s %7.1f %-9s %s -> %s" $row $slack $tile $start $end]
}

if {[llength $shares]} {
  lappend lines "" "arrival at the tile pin after the mean clock arrival at the tile's registers:"
  foreach {row share} $shares {
    set worst {}
    foreach tile $tiles {
      set arrival [dict get $arrivals $tile $row]
      if {![llength $worst] || $arrival > [lindex $worst 0]} {
        set worst [list $arrival $tile]
      }
    }
    lassign $worst arrival tile
    lappend lines [format "share %-12s %7.1f of %3d ps at %-9s %s" $row $arrival $share $tile \
      [expr {$arrival <= $share ? "within" : "OVER"}]]
  }
}

# clock skew
lappend lines "" "clock arrival at the registers of clk (ps):"
lappend lines [format "%-10s %9s %9s %9s %9s" group registers min mean max]
set all {}
foreach group [concat top $tiles] {
  set times [clock_arrivals [dict get $flops $group]]
  lappend all {*}$times
  lappend lines [format "%-10s %9d %9.1f %9.1f %9.1f" $group [llength $times] \
    [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
}
set low [tcl::mathfunc::min {*}$all]
set high [tcl::mathfunc::max {*}$all]
lappend lines [format "skew %.1f ps over %d registers, %.1f to %.1f" [expr {$high - $low}] [llength $all] $low $high]

# whole design
set ends [find_timing_paths -path_delay $side -group_path_count 1]
set worst {}
foreach end $ends {
  set slack [expr {[$end slack] * 1e12}]
  if {![llength $worst] || $slack < [lindex $worst 0]} {
    set worst [list $slack [get_full_name [get_property $end endpoint]]]
  }
}
lappend lines "" [format "design worst %s slack %.1f ps at %s" $check {*}$worst]

set file [open $flat/flat_$corner.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
