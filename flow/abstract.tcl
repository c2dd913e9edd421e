# Views of the block for the level above: the abstract LEF with the netlist,
# or the timing model and parasitics of one corner, each in a session of its
# own

source flow/load.tcl

set stage $::env(ABSTRACT_STAGE)
set view $::env(ABSTRACT_VIEW)
set views $build/abstract
file mkdir $views

proc routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# clock tree derates
# The view writer leaves the clock tree arcs as the bare latency of the
# earliest and latest register, while the level above derates every cell
# and wire of the same tree through the netlist. A timer adds these arcs as
# they stand, so each is scaled by the constraints' derate of its side,
# early for the min arc and late for the max. One factor a side serves only
# where cells and wires, rise and fall share it, so any other set is refused.
proc clock_derates {} {
  set written $::views/derates_$::view.sdc
  write_sdc $written
  set file [open $written]
  set lines [split [read $file] \n]
  close $file
  file delete $written

  set factors {}
  foreach side {early late} {
    foreach type {cell_delay net_delay} {
      foreach edge {rise fall} {
        dict set factors $side $type $edge 1.0
      }
    }
  }
  foreach line $lines {
    if {![regexp {^set_timing_derate\s+(.*)$} $line -> words] || [string match {*\[*} $words]} continue
    set value [lindex $words end]
    set options [lrange $words 0 end-1]
    if {"-data" in $options && "-clock" ni $options} continue
    set types {}
    foreach type {cell_delay net_delay} {
      if {"-$type" in $options} {
        lappend types $type
      }
    }
    if {![llength $types] && "-cell_check" ni $options} {
      set types {cell_delay net_delay}
    }
    set edges {}
    foreach edge {rise fall} {
      if {"-$edge" in $options} {
        lappend edges $edge
      }
    }
    if {![llength $edges]} {
      set edges {rise fall}
    }
    foreach side {early late} {
      if {"-$side" ni $options} continue
      foreach type $types {
        foreach edge $edges {
          dict set factors $side $type $edge $value
        }
      }
    }
  }

  set result {}
  foreach side {early late} {
    set values [lsort -unique -real [concat {*}[dict values [dict map {type edges} [dict get $factors $side] {dict values $edges}]]]]
    if {[llength $values] != 1} {
      error "views: the $side derates of cells and wires differ ([join $values {, }]), which one arc a side cannot carry"
    }
    lappend result [expr {double([lindex $values 0])}]
  }
  return $result
}

proc derate_clock_arcs {library early late required} {
  set file [open $library]
  set lines [split [read $file] \n]
  close $file

  set kept {}
  set depth 0
  set group -1
  set factor ""
  set scaled {min 0 max 0}
  foreach line $lines {
    if {$group < 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set group $depth
      set factor ""
    }
    if {$group >= 0 && [regexp {timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $line -> which]} {
      set factor [expr {$which eq "min" ? $early : $late}]
    }
    if {$factor ne "" && [regexp {^(\s*values\(\s*")([^"]*)("\s*\);?\s*)$} $line -> head numbers tail]} {
      set numbers [lmap number [split $numbers ,] {format %.2f [expr {$number * $factor}]}]
      set line $head[join $numbers ,]$tail
      dict incr scaled $which
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$group >= 0 && $depth <= $group} {
      set group -1
      set factor ""
    }
    lappend kept $line
    if {[regexp {^library\s*\(} $line]} {
      lappend kept "  /* Clock tree arcs carry the constraints' derates: early $early, late $late. */"
    }
  }
  if {$required && (![dict get $scaled min] || ![dict get $scaled max])} {
    error "views: no min and max clock tree tables in $library"
  }

  set file [open $library w]
  puts -nonewline $file [join $kept \n]
  close $file
  puts "views: clock tree tables scaled by $early (min, [dict get $scaled min]) and $late (max, [dict get $scaled max])"
}

if {$view eq "lef"} {
  read_db $build/$stage.odb
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $views/$::env(DESIGN).v
} else {
  # The constraints are read without drivers, so that no arc counts the
  # delay of the clock driver. A routed block is timed through its clock
  # tree on extracted wires, a placed one with an ideal clock on estimates.
  read_libraries
  read_db $build/$stage.odb
  if {[routed]} {
    set ::clock_tree_built 1
    read_constraints
    extract_wires $views/$::env(DESIGN)_$view.spef
  } else {
    read_constraints
    set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
    estimate_parasitics -placement
  }
  write_timing_model -library_name $::env(DESIGN)_$view -cell_name $::env(DESIGN) \
    $views/$::env(DESIGN)_$view.lib
  # The level above writes its own views through this one, and scales its
  # clock arcs as a whole: it reads a copy whose arcs are still bare, or a
  # tile's arcs inside the top's would take the derates twice (the top's
  # clk at FF came 5.4 ps, 2.2%, later at setup in its view than in its
  # netlist, on the layout of ef71d2b).
  file mkdir $views/bare
  file copy -force $views/$::env(DESIGN)_$view.lib $views/bare/$::env(DESIGN)_$view.lib
  lassign [clock_derates] early late
  derate_clock_arcs $views/$::env(DESIGN)_$view.lib $early $late [routed]
}
