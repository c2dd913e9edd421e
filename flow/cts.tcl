# Clock tree, then setup repair at SS and hold repair at FF

source flow/load.tcl
open_stage_corners 4_place
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# late sinks
# Clock pins that the tree builder would put on a tree of their own, such as
# those of a top's memories, come off the clock before the tree is built.
# Each pattern comes with the time by which the pin is to lead the mean
# arrival at the registers, in ps.
set late_sinks {}
if {[info exists CTS_LATE_SINKS]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      foreach {pattern lead} $CTS_LATE_SINKS {
        if {[string match $pattern $name] && [$iterm getNet] ne "NULL"} {
          lappend late_sinks [list $iterm [[$iterm getNet] getName] $lead]
          $iterm disconnect
          break
        }
      }
    }
  }
}

# tree
# The platform's clock wire values are those of the thin layers, about 2.5
# times the resistance of the layers that the trunks take.
set_wire_rc -clock -layers $CTS_WIRE_LAYERS
clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER -max_skew $CTS_MAX_SKEW
set_propagated_clock [all_clocks]

# following clocks
# A clock whose registers exchange data with another's, such as a divided
# clock from a pin of its own, has its tree lengthened at the root by
# buffers in series until its registers' mean arrival meets the other's.
if {[info exists CTS_FOLLOW]} {
  estimate_parasitics -placement
  foreach {clock leader} $CTS_FOLLOW {
    set lead [mean_register_arrival $leader]
    set port [lindex [get_property [get_clocks $clock] sources] 0]
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [microns [$box xMax]] [microns [$box yMin]]]
    for {set added 0} {$added < $CTS_FOLLOW_MAX} {incr added} {
      set lag [expr {$lead - [mean_register_arrival $clock]}]
      if {$lag < $CTS_FOLLOW_STEP} break
      insert_buffer -buffer_cell $CTS_FOLLOW_BUFFER -net [[$bterm getNet] getName] \
        -buffer_name ${clock}_follow_buffer -net_name ${clock}_follow_net -location $location
      estimate_parasitics -placement
    }
    puts [format "following clocks: %s %d buffers later, %.1f ps from %s" $clock $added \
      [expr {[mean_register_arrival $clock] - $lead}] $leader]
  }
}

# Each late sink gets a buffer on the tree, at the level that brings it
# nearest to its clock's registers.
if {[llength $late_sinks]} {
  source flow/late_sinks.tcl
}

# The port budgets count from the mean clock arrival, so the constraints are
# read again once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# repair
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
hook before_repair
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
check_placement -verbose

estimate_parasitics -placement
file mkdir $build/reports
report_clock_skew -digits 1
report_cts -out_file $build/reports/cts.rpt
report_design_area

save_stage 5_cts
stage_figures 5_cts
