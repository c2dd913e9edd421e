# Worst slack of a finished block at the slow corner under one SDC
#
# It runs in OpenSTA alone, or in OpenROAD (the timer that sign-off and the
# hand-off SDC's writer use), which needs the LEFs first.

if {[info commands read_lef] ne ""} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
}
foreach library $::env(LIBS) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

# The project's constraints resolve their references on the propagated tree,
# in the mode named here. A hand-off SDC must do without both.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)

puts "constraints: begin $::env(CHECK_SDC)"
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  puts "Error: $message"
  exit 1
}
puts "constraints: end"
read_spef $::env(SPEF)

# Worst slack of the whole block's clocked paths, and of its port paths
# alone, which are the ones that count from a reference register. A bound
# given from the output pins of a block inside the design starts paths
# there that no clock launches: the top's 400 ps share of the result row,
# from the tiles' result pins, is such a bound, and the hand-off SDC leaves
# it out, since a timer that reads the tiles as blocks takes no start point
# at their pins. The clocked paths through those pins are in the block's
# figures; the worst slack of all paths, bounds included, is printed apart
# as "all" and not compared.
proc worst {label side args} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args] 0]
  if {$path eq ""} {
    puts "slack $label none"
    return
  }
  puts [format "slack %s %.3f %s %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

foreach side {max min} check {setup hold} {
  worst $check $side -from [all_clocks]
  worst input_$check $side -from [all_inputs]
  worst output_$check $side -to [all_outputs]
  puts [format "slack all_%s %.3f" $check [worst_slack -$side]]
}
exit 0
