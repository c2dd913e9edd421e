# Hand-off constraints of one mode, resolved on the final layout

set design $::env(DESIGN)
set mode $::env(HANDOFF_MODE)
set netlist $::env(HANDOFF_NETLIST)
set spef $::env(HANDOFF_SPEF)
set output $::env(HANDOFF_SDC)

foreach path [list $netlist $spef $::env(SDC)] {
  if {![file isfile $path]} {
    error "hand-off SDC: no input file $path"
  }
}

# layout
# The final netlist without fill and taps, with the final stage's wires.
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach library $::env(LIBS) {
  read_liberty $library
}
read_verilog $netlist
link_design $design

# constraints
# They are read as sign-off reads them: in the named mode, with drivers,
# scan enable held and no margins of the flow. The wires come first, so
# that the port budgets find their reference register on the final tree at
# the slow corner.
set ::env(SCAN_ENABLE_FREE) 0
set ::env(SDC_NO_DRIVERS) 0
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_spef $spef
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# A clock generated outside the block on one of its input ports has no
# path from its master here, and the timer warns of it on every read. Such
# a clock is written as a clock of its own with the generated waveform,
# which times the same.
set outside_clocks {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  set sources [get_property $clock sources]
  set ports [get_ports -quiet [lmap source $sources {get_full_name $source}]]
  if {[llength $ports] != [llength $sources]} continue
  set waveform [lmap edge [$clock waveform] {format %.4f [sta::time_sta_ui $edge]}]
  dict set outside_clocks [get_name $clock] [list \
    "# [get_name $clock] is generated outside the block, so it is written with its own waveform" \
    [format "create_clock -name %s -period %.4f -waveform {%s} \[get_ports {%s}\]" [get_name $clock] \
      [get_property $clock period] [join $waveform] [join [lmap source $sources {get_full_name $source}]]]]
}

# resolved constraints
# The writer gives every port, pin, clock and number as the session
# resolved it. Its own comment lines are dropped.
set written $output.written
write_sdc -digits 4 $written
set file [open $written]
set lines {}
set command ""
foreach line [split [read $file] \n] {
  append command $line
  if {[string index $command end] eq "\\"} {
    set command [string range $command 0 end-1]
    continue
  }
  lappend lines $command
  set command ""
}
close $file
file delete $written

set kept [list "# $design in $mode mode, in ps and fF, resolved on the final layout at the slow corner"]
set references {}
set dropped 0
foreach line $lines {
  if {[string match "#*" $line] || $line eq ""} continue
  if {[regexp {^create_generated_clock .*-name (\S+)} $line -> name] && [dict exists $outside_clocks $name]} {
    lappend kept {*}[dict get $outside_clocks $name]
    dict unset outside_clocks $name
    continue
  }
  foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]*)\}\]} $line] {
    dict set references $pin 1
  }
  # The bound on the tiles' result pins holds the top's share of that row
  # inside the macro. A timer that takes the tiles as blocks sees no start
  # point at those pins and rejects it, so the hand-off leaves it out.
  if {[regexp {^set_max_delay .*-from \[list \[get_pins \{u_tile_[0-9]+/result_} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {[dict size $outside_clocks]} {
  error "hand-off SDC: no generated clock [join [dict keys $outside_clocks] {, }] in the written constraints"
}

set file [open $output w]
puts $file [join $kept \n]
close $file
puts "hand-off SDC: $output, [llength $kept] lines, $dropped bounds left out, reference pins [join [dict keys $references] {, }]"
