# Common start of every layout stage

set stage_started [clock milliseconds]
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
source flow/$level.tcl

# Commands that only one router knows stay in a hook file named by the make
# include; a stage calls them by name and runs without them elsewhere.
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

proc hook {name args} {
  if {[llength [info commands ::hook_$name]]} {
    ::hook_$name {*}$args
  }
}

proc read_libraries {} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC)
  source $::platform/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# Hold repair, which alone may take the delay cells of HOLD_DELAY_CELLS.
# Free for every repair, they left the tiles' tied inputs on two tie cells
# across the die without the buffers that slew repair gives them.
proc repair_hold {margin} {
  if {[info exists ::HOLD_DELAY_CELLS]} {
    unset_dont_use $::HOLD_DELAY_CELLS
  }
  repair_timing -hold -hold_margin $margin
  if {[info exists ::HOLD_DELAY_CELLS]} {
    set_dont_use $::HOLD_DELAY_CELLS
  }
}

set timing_corners {}

proc open_stage {stage} {
  read_libraries
  read_db $::build/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# corners
# From the clock tree on, a stage times setup at SS and hold at FF in one
# session, with the fast libraries read as a second corner.
proc open_stage_corners {stage} {
  define_corners SS FF
  set ::timing_corners {SS FF}
  foreach lib $::env(LIBS) {
    read_liberty -corner SS $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner FF $lib
  }
  read_db $::build/$stage.odb
  read_constraints
}

# The mean clock arrival at the clock pins of a clock's registers, in ps.
proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  expr {$count ? $total / $count : 0.0}
}

# Markers in a report of the router's, one for each violation or overfull
# gcell and direction; a route that leaves none may write no report.
proc marker_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}

# stage figures
# Setup at SS and hold at FF in ps, the session's wall time and peak memory,
# and whatever figures the stage adds, into reports/STAGE.txt.
proc stage_figures {stage {figures {}}} {
  file mkdir $::build/reports
  set peak 0
  set status [open /proc/self/status]
  foreach line [split [read $status] \n] {
    regexp {^VmHWM:\s+(\d+)} $line -> peak
  }
  close $status
  set lines [list \
    [format "setup_wns_ps %.1f" [expr {min(0.0, [worst_slack -max -corner SS])}]] \
    [format "setup_tns_ps %.1f" [total_negative_slack -max -corner SS]] \
    [format "hold_wns_ps %.1f" [expr {min(0.0, [worst_slack -min -corner FF])}]] \
    [format "hold_tns_ps %.1f" [total_negative_slack -min -corner FF]] \
    [format "setup_worst_ps %.1f" [worst_slack -max -corner SS]] \
    [format "hold_worst_ps %.1f" [worst_slack -min -corner FF]]]
  dict for {name value} $figures {
    lappend lines "$name $value"
  }
  lappend lines [format "wall_s %.1f" [expr {([clock milliseconds] - $::stage_started) / 1000.0}]]
  lappend lines [format "peak_mb %.0f" [expr {$peak / 1024.0}]]
  set file [open $::build/reports/$stage.txt w]
  puts $file [join $lines \n]
  close $file
  puts "$stage: [join $lines {, }]"
}

# extraction
# The technology LEF gives the cuts no resistance; the platform's RC
# settings give each one its resistance in kilohms, which the estimates use.
# They are put on the cut layers, so that extraction counts every via of a
# route too, clock trees above all.
proc set_cut_resistance {} {
  set file [open $::platform/setRC.tcl]
  set text [read $file]
  close $file
  set count 0
  foreach {line via kohms} [regexp -all -inline -line \
      {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL"} {
      error "extraction: no cut layer $via in the technology"
    }
    $layer setResistance [expr {$kohms * 1000.0}]
    incr count
  }
  if {!$count} {
    error "extraction: no via resistance in $::platform/setRC.tcl"
  }
}

# Extracts the routed wires with the platform's rules into a SPEF file.
proc write_extracted {spef} {
  set_cut_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
}

# The same, and timing on it at every corner of the session. The rules hold
# one model, so one file serves every corner.
proc extract_wires {spef} {
  write_extracted $spef
  if {[llength $::timing_corners]} {
    foreach corner $::timing_corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

# port buffers
# Setup repair may take out the buffer that buffer_ports put behind an
# input. Each input but a clock whose net meets any cell but a buffer gets
# one again, placed at the port. Outputs are only counted.
proc mend_port_buffers {cell} {
  set block [ord::get_db_block]
  set mended {}
  set bare_outputs {}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![llength [$net getITerms]]} continue
    if {[$bterm getName] in $clock_ports} continue
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} continue
    if {[$bterm getIoType] ne "INPUT"} {
      lappend bare_outputs [$bterm getName]
      continue
    }
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    insert_buffer -net [$net getName] -buffer_cell $cell \
      -buffer_name ${name}_port_buffer -net_name ${name}_port_net \
      -location [list [microns [$box xMin]] [microns [$box yMin]]]
    lappend mended [$bterm getName]
  }
  puts "port buffers: [llength $mended] inputs mended [join $mended {, }]"
  puts "port buffers: [llength $bare_outputs] outputs meet logic [join $bare_outputs {, }]"
}
