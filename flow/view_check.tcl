# Correlation of a block's Liberty view with its netlist and parasitics

source flow/load.tcl

set step $::env(VIEW_CHECK_STEP)
set dir $::env(VIEW_CHECK_DIR)
set views $::env(VIEW_CHECK_VIEWS)
set block $::env(DESIGN)
file mkdir $dir

proc input {path} {
  if {![file isfile $path] || ![file size $path]} {
    error "view check: no input file $path"
  }
  return $path
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# The clock of each port's budget, where it is not clk.
set PORT_CLOCKS(aeq_tile) {}
set PORT_CLOCKS(aeq_top) {axi_clk {axi_clk s_axi_* axi_rst_n scan_in\[29\] scan_out\[29\]}}

proc port_clock {name} {
  foreach {clock patterns} $::PORT_CLOCKS($::block) {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $clock
      }
    }
  }
  return clk
}

# pin classes
# Each pin goes to the first class that matches it, and every pin must find
# one.
set CLASSES(aeq_tile) {
  clk {clk}
  stall {stall}
  bcast_user {bcast_user*}
  bcast_* {bcast_*}
  rst_n {rst_n}
  result_* {result_*}
  mem_* {mem_*}
  scan_* {scan_*}
}
set CLASSES(aeq_top) {
  clk {clk}
  axi_clk {axi_clk}
  reduce_* {reduce_*}
  return_* {return_*}
  sample_* {sample_*}
  estimate_* {estimate_*}
  symbol_* {symbol_*}
  s_axi_* {s_axi_*}
  resets {rst_n axi_rst_n}
  scan_* {scan_*}
}

# slew and load at the tile pins
# The top's final layout is timed on its extracted wires under its own
# constraints, and each tile pin takes the worst over the twelve instances:
# the largest late slew at an input and the largest load outside the tile
# at an output.
if {$step eq "conditions"} {
  set corner $::env(VIEW_CHECK_CORNER)
  read_libraries
  read_db [input $build/8_finish.odb]
  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  read_sdc [input $::env(SDC)]
  read_spef [input $build/8_finish.spef]
  set_propagated_clock [all_clocks]

  set worst [dict create]
  for {set index 0} {$index < $TILE_ROWS * 4} {incr index} {
    set tile [format $TILE_INSTANCE $index]
    foreach pin [get_pins $tile/*] {
      set name [get_property [get_property $pin liberty_port] name]
      set direction [get_property $pin direction]
      set net [get_nets -quiet -of_objects $pin]
      if {$direction eq "input"} {
        set rise [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        set value [expr {[string is double -strict $rise] && [string is double -strict $fall] ? max($rise, $fall) : ""}]
      } elseif {$net eq ""} {
        set value 0.0
      } else {
        set own [get_property [get_property $pin liberty_port] capacitance]
        set value [expr {[get_property $net capacitance] - $own}]
      }
      if {![string is double -strict $value]} {
        error "view check: no figure at $tile/$name"
      }
      if {![dict exists $worst $name] || $value > [lindex [dict get $worst $name] 1]} {
        dict set worst $name [list $direction $value $tile]
      }
    }
  }

  set file [open $dir/conditions_$corner.txt w]
  dict for {name entry} $worst {
    lassign $entry direction value tile
    puts $file [list $name $direction [format %.3f $value] $tile]
  }
  close $file
  puts "view check: [dict size $worst] tile pins from $build/8_finish.odb at $corner"
  exit
}

# timing of one side
# The view side links the block's Liberty view inside a wrapper that holds it
# once, each pin on a port of the same name. The netlist side links the block
# itself with its SPEF. Read under a wrapper with -path, the SPEF leaves every
# port net cut off from the port that drives it, and the wire from a port to
# its first cell went untimed. Both read the block's own constraints, whose
# budgets are then replaced by zero delays, so that a figure is the block's
# alone.
if {$step eq "view" || $step eq "netlist"} {
  set corner $::env(VIEW_CHECK_CORNER)
  set netlist [input $views/$block.v]
  set spef [input $views/${block}_$corner.spef]
  set library [input $views/${block}_$corner.lib]

  # ports from the netlist's header
  set ports {}
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend ports [list $direction [string trim $range] $name]
    } elseif {[llength $ports] && [regexp {^\s*(wire|endmodule)\y} $line]} {
      break
    }
  }
  close $file
  if {![llength $ports]} {
    error "view check: no ports in $netlist"
  }

  set wrapper $dir/${block}_wrapper.v
  set file [open $wrapper w]
  puts $file "module view_check_$block ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $file "  $direction $range $name;"
  }
  puts $file "  $block u_block ([join [lmap port $ports {format .%s(%s) [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $file "endmodule"
  close $file

  read_libraries
  if {$step eq "view"} {
    read_liberty $library
    read_verilog $wrapper
    link_design view_check_$block
  } else {
    read_verilog $netlist
    link_design $block
    read_spef $spef
    report_parasitic_annotation
  }

  # constraints
  # The block's clocks, derates, case analysis, drivers and exceptions stand
  # as its SDC gives them. Without a tree the budgets count from the clock
  # edge, and each is replaced below.
  set ::SIGNOFF_MODE func
  read_sdc [input $::env(SDC)]
  set_propagated_clock [all_clocks]
  set_clock_uncertainty 0 [all_clocks]

  # Inputs count from a virtual copy of their clock and outputs end at one,
  # so a path from an input to an output is neither an input's check nor
  # an output's clock-to-output.
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach clock $clocks {
    create_clock -name port_$clock -period [get_property [get_clocks $clock] period]
  }
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set_input_delay 0 -clock port_[port_clock $name] $port
  }
  foreach port [all_outputs] {
    set_output_delay 0 -clock port_[port_clock [get_full_name $port]] $port
  }

  # The tile's pins take the slew and load that the top gives them.
  if {[info exists ::env(VIEW_CHECK_CONDITIONS)]} {
    set file [open [input $::env(VIEW_CHECK_CONDITIONS)]]
    set count 0
    while {[gets $file line] >= 0} {
      lassign $line name direction value
      set port [get_ports -quiet $name]
      if {$port eq ""} {
        error "view check: no port $name for the conditions of $::env(VIEW_CHECK_CONDITIONS)"
      }
      if {$direction eq "input"} {
        set_input_transition $value $port
      } else {
        set_load $value $port
      }
      incr count
    }
    close $file
    if {$count != [llength [get_ports *]]} {
      error "view check: conditions for $count of [llength [get_ports *]] ports"
    }
  }

  proc worst_end {args} {
    set worst {}
    foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
      if {![llength $worst] || [get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    return $worst
  }

  proc figure {value} {
    if {![string is double -strict $value]} {
      error "view check: unreadable figure '$value'"
    }
    format %.2f $value
  }

  set lines {}

  # inputs
  # Setup is the time before the capturing edge at the block's clock port by
  # which the pin must settle, hold the time after it for which it must stay.
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set clock [get_clocks [port_clock $name]]
    set setup -
    set hold -
    set end [worst_end -from $port -to $clock -path_delay max]
    if {[llength $end]} {
      set setup [figure [expr {[ps [$end target_clk_time]] - [get_property $end slack]}]]
    }
    set end [worst_end -from $port -to $clock -path_delay min]
    if {[llength $end]} {
      set hold [figure [expr {-[get_property $end slack] - [ps [$end target_clk_time]]}]]
    }
    lappend lines [list input $name setup $setup hold $hold]
  }

  # outputs
  # Clock-to-output from the port clock's edge, late at setup and early at
  # hold, and the clock arrival at the register that starts each.
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set clock [get_clocks [port_clock $name]]
    set figures [list output $name]
    foreach side {max min} arrival {arrival_max_rise arrival_min_rise} {
      set end [worst_end -from $clock -to $port -path_delay $side]
      if {![llength $end]} {
        lappend figures $side - ${side}_start -
        continue
      }
      set latency -
      if {$::step eq "netlist"} {
        set cell [get_cells -of_objects [get_property $end startpoint]]
        set pins [get_pins -of_objects $cell -filter is_register_clock]
        if {[llength $pins] != 1} {
          error "view check: no clock pin at [get_full_name $cell], the start of $name"
        }
        set latency [figure [get_property [lindex $pins 0] $arrival]]
      }
      lappend figures $side [figure [get_property $end arrival]] ${side}_start $latency
    }
    lappend lines $figures
  }

  # clock pins
  # The latency to the block's sinks, the view's clock tree delay included,
  # as the top's timer counts it at the pin's slew.
  proc clock_latency {clock} {
    with_output_to_variable text [list report_clock_latency -include_internal_latency -clock $clock -digits 3]
    if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $text -> early late]} {
      error "view check: no latency of $clock in\n$text"
    }
    list $early $late
  }

  proc register_arrivals {clock} {
    set late {}
    set early {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] is_macro]} continue
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    return [list $late $early]
  }

  proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }

  # The view's tables at the pin's slew, for the record.
  set text [read [set file [open $library]]]
  close $file
  proc table_value {text pin type slew} {
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
      error "view check: no pin $pin in the view"
    }
    set end [string first "    pin(" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set pattern {timing_type : TYPE;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}
    if {![regexp [string map [list TYPE $type] $pattern] $body -> template values]} {
      error "view check: no $type arc at $pin in the view"
    }
    set pattern {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]*)"\)}
    if {![regexp [string map [list TEMPLATE $template] $pattern] $text -> index]} {
      error "view check: no template $template in the view"
    }
    set index [split $index ,]
    set values [split $values ,]
    set last [expr {[llength $index] - 1}]
    for {set position 0} {$position < $last - 1 && $slew > [lindex $index [expr {$position + 1}]]} {incr position} {}
    lassign [lrange $index $position $position+1] x0 x1
    lassign [lrange $values $position $position+1] y0 y1
    expr {$y0 + ($slew - $x0) * ($y1 - $y0) / ($x1 - $x0)}
  }

  set clock_lines {}
  foreach name $clock_ports {
    set pin [expr {$step eq "view" ? [get_pins u_block/$name] : [get_ports $name]}]
    set clock [get_clocks [port_clock $name]]
    set slew [get_property $pin slew_max_rise]
    lassign [clock_latency [get_name $clock]] early late
    set figures [list clock $name slew [figure $slew] pin_late [figure [get_property $pin arrival_max_rise]] \
      pin_early [figure [get_property $pin arrival_min_rise]] late [figure $late] early [figure $early]]
    if {$step eq "view"} {
      lappend figures table_max [figure [table_value $text $name max_clock_tree_path $slew]] \
        table_min [figure [table_value $text $name min_clock_tree_path [get_property $pin slew_min_rise]]]
    } else {
      lassign [register_arrivals $clock] late_list early_list
      if {![llength $late_list]} {
        error "view check: no registers of [get_name $clock] in $block"
      }
      lappend figures registers [llength $late_list] mean_late [figure [mean $late_list]] \
        min_late [figure [tcl::mathfunc::min {*}$late_list]] max_late [figure [tcl::mathfunc::max {*}$late_list]] \
        mean_early [figure [mean $early_list]] min_early [figure [tcl::mathfunc::min {*}$early_list]]
    }
    lappend clock_lines $figures
  }

  # The same without derates, to see which of them the view carries.
  if {$step eq "netlist"} {
    unset_timing_derate
    foreach index [lsearch -all -index 0 $clock_lines clock] {
      set figures [lindex $clock_lines $index]
      lassign [clock_latency [port_clock [lindex $figures 1]]] early late
      lappend figures raw_late [figure $late] raw_early [figure $early]
      lset clock_lines $index $figures
    }
  }

  set file [open $dir/${block}_${step}_$corner.txt w]
  puts $file [join [concat $clock_lines $lines] \n]
  close $file
  puts "view check: [llength $clock_lines] clocks and [llength $lines] pins of $block, $step at $corner"
  exit
}

# comparison
# View minus netlist for each class, corner and side. A figure that only one
# side has counts as over.
if {$step eq "compare"} {
  set corners $::env(VIEW_CHECK_CORNERS)
  set read [dict create]
  foreach corner $corners {
    foreach side {view netlist} {
      set file [open [input $dir/${block}_${side}_$corner.txt]]
      while {[gets $file line] >= 0} {
        set rest [lassign $line kind name]
        dict set read $corner $side $name [dict create kind $kind {*}$rest]
      }
      close $file
    }
  }

  proc within {difference reference} {
    expr {abs($difference) <= max(5.0, 0.02 * abs($reference))}
  }

  # Each row: class, corner, side, view, netlist, difference, share, verdict, pin.
  set rows {}
  set failures {}
  set names [dict keys [dict get $read [lindex $corners 0] netlist]]
  set classed {}
  foreach {class patterns} $CLASSES($block) {
    set members {}
    foreach name $names {
      if {$name in $classed} continue
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend members $name
          lappend classed $name
          break
        }
      }
    }
    if {![llength $members]} {
      lappend failures "class $class finds no pins"
      continue
    }
    foreach corner $corners {
      foreach side {setup hold} {
        set worst {}
        foreach name $members {
          if {![dict exists $read $corner view $name]} {
            lappend failures "$name missing from the view side at $corner"
            continue
          }
          set view [dict get $read $corner view $name]
          set net [dict get $read $corner netlist $name]
          switch [dict get $net kind] {
            input { set key $side }
            output { set key [expr {$side eq "setup" ? "max" : "min"}] }
            clock { set key [expr {$side eq "setup" ? "late" : "early"}] }
          }
          set a [dict get $view $key]
          set b [dict get $net $key]
          if {$a eq "-" && $b eq "-"} continue
          if {$a eq "-" || $b eq "-"} {
            set entry [list $a $b one-sided $name]
          } else {
            set entry [list $a $b [expr {$a - $b}] $name]
          }
          set better [expr {![llength $worst] || [lindex $entry 2] eq "one-sided" ||
            ([lindex $worst 2] ne "one-sided" && abs([lindex $entry 2]) > abs([lindex $worst 2]))}]
          if {$better} {
            set worst $entry
          }
        }
        if {![llength $worst]} {
          lappend rows [list $class $corner $side - - - - untimed "[llength $members] pins"]
          continue
        }
        lassign $worst a b difference name
        if {$difference eq "one-sided"} {
          lappend rows [list $class $corner $side $a $b - - over $name]
        } else {
          set share [expr {$b == 0 ? 0.0 : 100.0 * $difference / abs($b)}]
          lappend rows [list $class $corner $side $a $b [format %+.1f $difference] [format %+.1f $share] \
            [expr {[within $difference $b] ? "within" : "over"}] $name]
        }
      }
    }
  }
  foreach name $names {
    if {$name ni $classed} {
      lappend failures "pin $name is in no class"
    }
  }

  # clock detail
  # The view's latency against its own tables, the netlist's with and
  # without derates, and the latency at the registers behind the memory
  # command outputs, whose rows follow those of the clock.
  set details {}
  set command_rows {}
  foreach corner $corners {
    foreach {name figures} [dict get $read $corner netlist] {
      if {[dict get $figures kind] ne "clock"} continue
      set view [dict get $read $corner view $name]
      lappend details [format "%-8s %-2s slew %5.1f  view %6.1f..%-6.1f table %6.1f..%-6.1f  netlist %6.1f..%-6.1f mean %6.1f raw %6.1f..%-6.1f registers %d" \
        $name $corner [dict get $view slew] [dict get $view early] [dict get $view late] \
        [dict get $view table_min] [dict get $view table_max] \
        [dict get $figures early] [dict get $figures late] [dict get $figures mean_late] \
        [dict get $figures raw_early] [dict get $figures raw_late] [dict get $figures registers]]
    }
    if {$block eq "aeq_tile"} {
      set late {}
      set early {}
      foreach {name figures} [dict get $read $corner netlist] {
        if {[dict get $figures kind] ne "output" || ![regexp {^mem_(en|we|addr|wdata)} $name]} continue
        if {[dict get $figures max_start] ne "-"} { lappend late [dict get $figures max_start] }
        if {[dict get $figures min_start] ne "-"} { lappend early [dict get $figures min_start] }
      }
      if {![llength $late] || ![llength $early]} {
        lappend failures "no registers behind the memory command outputs at $corner"
        continue
      }
      set view [dict get $read $corner view clk]
      set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
      set high [tcl::mathfunc::max {*}$late]
      set low [tcl::mathfunc::min {*}$early]
      lappend details [format "command  %-2s %d outputs: late mean %.1f max %.1f, early min %.1f, against the view's %.1f..%.1f" \
        $corner [llength $late] $mean $high $low [dict get $view early] [dict get $view late]]
      foreach side {setup hold} a [list [dict get $view late] [dict get $view early]] b [list $high $low] {
        set difference [expr {$a - $b}]
        lappend command_rows [list "clk to mem_*" $corner $side $a [format %.2f $b] [format %+.1f $difference] \
          [format %+.1f [expr {100.0 * $difference / abs($b)}]] [expr {[within $difference $b] ? "within" : "over"}] \
          "command registers"]
      }
    }
  }

  set last [lindex [lsearch -all -index 0 $rows clk] end]
  set rows [linsert $rows [expr {$last + 1}] {*}$command_rows]

  set lines [list "View against netlist of $block, in ps: view minus netlist, within 5 ps or 2%" ""]
  lappend lines [format "%-14s %-2s %-5s %9s %9s %8s %7s %-8s %s" class "" side view netlist diff % verdict "worst pin"]
  foreach row $rows {
    lappend lines [format "%-14s %-2s %-5s %9s %9s %8s %7s %-8s %s" {*}$row]
  }
  lappend lines "" "clock latency (early..late, derated; raw without derates):" {*}$details
  set over [llength [lsearch -all -index 7 $rows over]]
  lappend lines "" "$over of [llength $rows] rows over"
  foreach failure $failures {
    lappend lines "FAIL: $failure"
  }
  set file [open $dir/${block}_view_check.txt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  if {[llength $failures]} {
    error "view check of $block: [llength $failures] failures, first: [lindex $failures 0]"
  }
  exit
}

error "view check: no step '$step'"
