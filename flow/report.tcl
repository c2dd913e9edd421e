# Reports at placement: timing at the slow corner with wires estimated from
# the placement, utilization, cell counts and threshold shares

source flow/load.tcl
open_stage 4_place
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports

# timing
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 > $reports/setup.rpt
report_checks -path_delay max -group_path_count 50 -sort_by_slack -format end -digits 1 > $reports/setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

set registers [all_registers -data_pins]
set starts [all_registers -clock_pins]
set classes [list \
  input_to_register [list -from [all_inputs] -to $registers] \
  register_to_register [list -from $starts -to $registers] \
  register_to_output [list -from $starts -to [all_outputs]] \
  input_to_output [list -from [all_inputs] -to [all_outputs]] \
  clock_gates [list -to [get_pins -hierarchical */ENA]]]
set worst {}
foreach {class options} $classes {
  report_checks -path_delay max {*}$options -fields {fanout cap slew} -digits 1 > $reports/setup_$class.rpt
  foreach path [find_timing_paths -path_delay max {*}$options] {
    set slack [expr {[$path slack] * 1e12}]
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
    }
  }
}

# cells
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set counts {cells 0 taps 0 flip_flops 0 scan_flip_flops 0 clock_gates 0 buffers 0 slvt 0 lvt 0 rvt 0 macros 0}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  switch -glob $name {
    SDFH* { dict incr counts scan_flip_flops }
    DFF* { dict incr counts flip_flops }
    ICG* { dict incr counts clock_gates }
    BUF* { dict incr counts buffers }
  }
  switch -glob $name {
    *_ASAP7_75t_SL { dict incr counts slvt }
    *_ASAP7_75t_L { dict incr counts lvt }
    *_ASAP7_75t_R { dict incr counts rvt }
  }
}

set summary [open $reports/summary.txt w]
puts $summary "level $level"
puts $summary [format "setup_wns_ps %.1f" [expr {min(0.0, [worst_slack -max])}]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_worst_ps %.1f" [worst_slack -min]]
dict for {class slack} $worst {
  puts $summary [format "worst_%s_ps %.1f" $class $slack]
}
puts $summary [format "core_um %.3f x %.3f" [microns [$core dx]] [microns [$core dy]]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
dict for {kind count} $counts {
  puts $summary "$kind $count"
}
puts $summary [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
close $summary

# the level's own reports
if {[info exists REPORT_SCRIPT]} {
  source $REPORT_SCRIPT
}
