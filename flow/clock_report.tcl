# Clock trees, clock arrivals and hold cells of a finished top, for the clock report

source flow/load.tcl

set step $::env(CLOCK_REPORT_STEP)
set out $::env(CLOCK_REPORT_DIR)
set signoff $::env(CLOCK_REPORT_SIGNOFF)
file mkdir $out

proc input {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "clock report: no input file $path"
  }
  return $path
}

proc write_lines {name lines} {
  set file [open $::out/$name.new w]
  puts $file [join $lines \n]
  close $file
  file rename -force $::out/$name.new $::out/$name
}

# trees
# Each clock is walked from its port through buffers, inverters and clock
# gates down to its sinks. A cell line gives the cell, its master, its
# driver and the buffers above it; gates pass the clock on without counting
# as a level. Wire lengths are summed by layer over every net of the tree.
if {$step eq "tree"} {
  read_db [input $build/8_finish.odb]
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set lines [list "# source $build/8_finish.odb"]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]

  foreach clock {clk axi_clk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "clock report: no clock port $clock in $build/8_finish.odb"
    }
    set queue [list [list [$port getNet] port 0]]
    while {[llength $queue]} {
      set queue [lassign $queue entry]
      lassign $entry net parent depth

      set wire [$net getWire]
      if {$wire ne "NULL"} {
        set lengths [dict create]
        $shapes begin $wire
        while {[$shapes next $shape]} {
          if {[$shape isVia]} continue
          dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
        }
        dict for {layer length} $lengths {
          lappend lines [format "wire\t%s\t%s\t%s\t%.3f" $clock [$net getName] $layer [expr {double($length) / $units}]]
        }
      }

      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        if {[regexp {^(BUF|INV)} $master] && [$inst findITerm Y] ne "NULL"} {
          lappend lines "cell\t$clock\t[$inst getName]\t$master\t$parent\t$depth"
          lappend queue [list [[$inst findITerm Y] getNet] [$inst getName] [expr {$depth + 1}]]
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend lines "gate\t$clock\t[$inst getName]\t$master\t$parent\t$depth"
          lappend queue [list [[$inst findITerm GCLK] getNet] [$inst getName] $depth]
        } else {
          if {[[$inst getMaster] isBlock]} {
            set kind [expr {[string match fakeram* $master] ? "memory" : "block"}]
          } elseif {[[$inst getMaster] isSequential]} {
            set kind register
          } else {
            set kind logic
          }
          lappend lines "sink\t$clock\t$pin\t$master\t$parent\t$depth\t$kind"
        }
      }
    }
  }

  # hold cells by name, as the repairs and flow/hold_ends.tcl make them
  foreach inst [$block getInsts] {
    if {[regexp {(^|/)hold(_end|_branch)?\d+$} [$inst getName]]} {
      lappend lines "hold\t[$inst getName]\t[[$inst getMaster] getName]"
    }
  }
  write_lines tree.tsv $lines
  exit
}

# corners
# A session times one corner on the whole flat design, as flat timing
# does, with the sign-off's extraction of the top and the tile's own SPEF
# of that corner. Arrivals are the late rise arrivals in ps, derated as the
# constraints ask.
set corner $step
if {$corner ni {SS TT FF}} {
  error "clock report: no corner '$corner'"
}
set tree_file [input $out/tree.tsv]
set views $::env(CLOCK_REPORT_TILE_VIEWS)
set top_spef [input $signoff/parasitics/$corner.spef]
set tile_spef [input $views/aeq_tile_$corner.spef]

read_libraries
read_verilog [input $build/8_finish.v]
read_verilog [input $views/aeq_tile.v]
link_design $::env(DESIGN)

set tiles {}
for {set index 0} {$index < $TILE_ROWS * 4} {incr index} {
  lappend tiles [format $TILE_INSTANCE $index]
}

read_spef $top_spef
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}
report_parasitic_annotation

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc [input $::env(SDC)]
set_propagated_clock [all_clocks]

proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {$time eq ""} {
    error "clock report: no clock arrival at [get_full_name $pin] at $::corner"
  }
  return $time
}

set lines [list "# source $top_spef $tile_spef $build/8_finish.v $views/aeq_tile.v at $corner"]

# tree cells and the top's sinks
set file [open $tree_file]
set tree [split [read $file] \n]
close $file
foreach line $tree {
  lassign [split $line \t] kind clock name
  switch $kind {
    cell {
      set pins [list $name/A $name/Y]
    }
    gate {
      set pins [list $name/GCLK]
    }
    sink {
      set pins [list $name]
    }
    default {
      continue
    }
  }
  foreach pin $pins {
    lappend lines [format "at\t%s\t%s\t%.2f" $clock $pin [arrival [get_pins $pin]]]
  }
}

# registers inside the tiles
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[regexp {^([^/]+)/} $name -> owner] && $owner in $tiles} {
    lappend lines [format "tile_register\t%s\t%s\t%.2f" $owner $name [arrival $pin]]
  }
}

# hold cells
# At the fast corner each hold cell is placed by the worst hold path through
# it: its start and its end.
if {$corner eq "FF"} {
  foreach line $tree {
    lassign [split $line \t] kind name
    if {$kind ne "hold"} continue
    set path [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay min] 0]
    if {$path eq ""} {
      lappend lines "hold_path\t$name\t-\t-\t-"
      continue
    }
    lappend lines [format "hold_path\t%s\t%s\t%s\t%.2f" $name [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}

write_lines arrivals_$corner.tsv $lines
