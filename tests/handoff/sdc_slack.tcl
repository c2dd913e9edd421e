# Worst slack of a finished block at the slow corner under one SDC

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

# Worst slack of the whole block, and of its port paths alone, which are
# the ones that count from a reference register.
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
  puts [format "slack %s %.3f" $check [worst_slack -$side]]
  worst input_$check $side -from [all_inputs]
  worst output_$check $side -to [all_outputs]
}
exit 0
