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

# A session times one corner in one mode, setup and hold both.
set corner $step
set mode $::env(SIGNOFF_MODE)
if {$corner ni {SS FF}} {
  error "flat timing: no corner '$corner'"
}
if {$mode ni {func shift}} {
  error "flat timing: no mode '$mode'"
}
set session ${corner}_$mode
set checks {max setup min hold}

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
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc [input $::env(SDC)]
set_propagated_clock [all_clocks]

# registers by clock and group
# Memories are edge-triggered cells too, but no sinks of the tree.
foreach clock {clk axi_clk} {
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} continue
    set group top
    if {[regexp {^([^/]+)/} [get_full_name $pin] -> owner] && $owner in $tiles} {
      set group $owner
    }
    lappend flops($clock,$group) $pin
  }
}
foreach group [concat top $tiles] {
  if {![info exists flops(clk,$group)]} {
    error "flat timing: no registers of clk in $group"
  }
}
if {![info exists flops(axi_clk,top)]} {
  error "flat timing: no registers of axi_clk in the top"
}

# worst path
# Slack in ps, start and end of the worst of the paths that the options
# select. A row that finds no path at a tile is an error, and so is one
# whose worst path does not start or end inside the tile where it should,
# because the path would then not be timed whole.
proc worst_path {side row tile inside args} {
  set ends [find_timing_paths {*}$args -path_delay $side -group_path_count 10000 -endpoint_path_count 1]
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
  set pin [lindex $worst [expr {$inside eq "start" ? 1 : 2}]]
  if {$inside ne "" && ![string match $tile/* $pin]} {
    error "flat timing: the worst $row path at $tile has its $inside at $pin, outside the tile"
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

# Each side of the spine has a stall register of its own.
set stall_register {}
foreach {side name} $STALL_REGISTERS {
  set found {}
  foreach cell [get_cells -quiet $name*] {
    if {[regexp "^[string map {. \\.} $name](\\W|$)" [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {[llength $found] != 1} {
    error "flat timing: [llength $found] cells match the stall register $name"
  }
  lappend stall_register {*}$found
}

# rows
# Each row names the end of its path that must lie in the tile. In shift
# mode the rows are the scan chains across the tile's edge and its reset.
if {$mode eq "func"} {
  set rows {stall_gate end stall_memory {} broadcast end result start read end command start reset end}
} else {
  set rows {scan_in end scan_out start reset end}
}

set slacks [dict create]
set arrivals [dict create]
foreach tile $tiles {
  regexp {(\d+)$} $tile -> index
  set memory [get_cells [format $TILE_MEMORY_INSTANCE $index]]
  set stall [get_pins $tile/stall]
  set broadcast [get_pins "$tile/bcast_data* $tile/bcast_ctrl*"]
  set command [get_pins "$tile/mem_en $tile/mem_we $tile/mem_addr* $tile/mem_wdata*"]
  set starts $flops(clk,$tile)
  set paths [dict create \
    stall_gate [list -from $stall_register -through $stall -to [get_pins $tile/*/ENA]] \
    stall_memory [list -from $stall_register -through $stall -to $memory] \
    broadcast [list -through $broadcast] \
    result [list -through [get_pins $tile/result_*]] \
    read [list -from $memory -through [get_pins $tile/mem_rdata*]] \
    command [list -from $starts -through $command -to $memory] \
    reset [list -through [get_pins $tile/rst_n]] \
    scan_in [list -through [get_pins $tile/scan_in*]] \
    scan_out [list -through [get_pins $tile/scan_out*]]]

  foreach {side check} $checks {
    foreach {row inside} $rows {
      dict set slacks $check $tile $row [worst_path $side $row $tile $inside {*}[dict get $paths $row]]
    }
  }

  # Each share counts from the mean clock arrival at the tile's own
  # registers, as the tile's constraints take it.
  set reference [mean [clock_arrivals $starts]]
  dict set arrivals $tile stall [expr {[worst_arrival $stall] - $reference}]
  dict set arrivals $tile broadcast [expr {[worst_arrival $broadcast] - $reference}]
}

# report
set lines [list "Flat timing of $::env(DESIGN) and its tiles at $corner in $mode mode: slack in ps"]
foreach {side check} $checks {
  lappend lines "" "$check:"
  set header [format "%-10s" tile]
  foreach {row inside} $rows {
    append header [format " %13s" $row]
  }
  lappend lines $header
  foreach tile $tiles {
    set line [format "%-10s" $tile]
    foreach {row inside} $rows {
      append line [format " %13.1f" [lindex [dict get $slacks $check $tile $row] 0]]
    }
    lappend lines $line
  }
}

lappend lines "" "worst of each row:"
foreach {side check} $checks {
  foreach {row inside} $rows {
    set worst {}
    foreach tile $tiles {
      set entry [dict get $slacks $check $tile $row]
      if {![llength $worst] || [lindex $entry 0] < [lindex $worst 0]} {
        set worst [list {*}$entry $tile]
      }
    }
    lassign $worst slack start end tile
    lappend lines [format "slack %-28s %7.1f %-9s %s -> %s" ${session}_${check}_$row $slack $tile $start $end]
  }
}

# The shares are setup budgets of the functional cycle.
if {$mode eq "func"} {
  lappend lines "" "arrival at the tile pin after the mean clock arrival at the tile's registers:"
  foreach {row share} [list stall $::tile_edge_share(stall) broadcast $::tile_edge_share(broadcast)] {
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
lappend lines "" "clock arrival at the registers (ps):"
lappend lines [format "%-8s %-10s %9s %9s %9s %9s" clock group registers min mean max]
set skews {}
foreach clock {clk axi_clk} {
  set all {}
  foreach group [concat top $tiles] {
    if {![info exists flops($clock,$group)]} continue
    set times [clock_arrivals $flops($clock,$group)]
    lappend all {*}$times
    lappend lines [format "%-8s %-10s %9d %9.1f %9.1f %9.1f" $clock $group [llength $times] \
      [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
  }
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  lappend skews [format "skew %-8s %.1f ps over %d registers, %.1f to %.1f" $clock [expr {$high - $low}] [llength $all] $low $high]
}
lappend lines {*}$skews

# whole design
# The worst path of every path group, and the endpoints that miss.
lappend lines "" "whole design:"
foreach {side check} $checks {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1] {
    set slack [expr {[$end slack] * 1e12}]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  set misses 0
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    if {[$end slack] < 0} {
      incr misses
    }
  }
  lassign $worst slack start end
  lappend lines [format "slack %-28s %7.1f %-9s %s -> %s" ${session}_$check $slack design $start $end]
  lappend lines [format "design %-27s %7.1f ps total over %d endpoints that miss" ${session}_$check \
    [total_negative_slack -$side] $misses]
}

set file [open $flat/flat_$session.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
