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

# planned sinks
if {[info exists CTS_PLANNED_SINKS]} {
  source flow/clock_plan.tcl
  set planned_sinks [plan_take_sinks]
}

# paired sinks
# A macro clock pin paired with the clock pin of another instance comes off
# the clock too, and later takes its clock from that pin's net through a
# buffer of its own, so that its arrival follows its partner's.
set paired_sinks {}
if {[info exists CTS_PAIRED_SINKS]} {
  foreach {sink partner} $CTS_PAIRED_SINKS {
    lassign [split $sink /] inst_name pin_name
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL"} {
      error "paired sinks: no pin $sink"
    }
    lassign [split $partner /] partner_inst partner_pin
    set other [[ord::get_db_block] findInst $partner_inst]
    if {$other eq "NULL" || [set other_iterm [$other findITerm $partner_pin]] eq "NULL"} {
      error "paired sinks: no pin $partner"
    }
    $iterm disconnect
    lappend paired_sinks [list $iterm $other_iterm]
  }
}

set options {}
if {[info exists CTS_MAX_SLEW]} {
  lappend options -max_slew $CTS_MAX_SLEW
}

# tree
# The platform's clock wire values are those of the thin layers, about 2.5
# times the resistance of the layers that the trunks take.
set_wire_rc -clock -layers $CTS_WIRE_LAYERS
clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER -max_skew $CTS_MAX_SKEW {*}$options
set_propagated_clock [all_clocks]

if {[info exists CTS_PLANNED_SINKS]} {
  plan_build $planned_sinks
}

# Each late sink gets a buffer on the tree, at the level that brings it
# nearest to its aim.
if {[llength $late_sinks]} {
  source flow/late_sinks.tcl
}

if {[llength $paired_sinks]} {
  set count 0
  foreach pair $paired_sinks {
    lassign $pair iterm other_iterm
    set net [$other_iterm getNet]
    if {$net eq "NULL"} {
      error "paired sinks: [[$other_iterm getInst] getName] has no clock net"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro [[$iterm getInst] getBBox]
    set side [expr {abs($x - [$macro xMin]) < abs($x - [$macro xMax]) ? -1 : 1}]
    set name paired_sink_[incr count]
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $CTS_LATE_BUFFER] $name]
    set sink_net [odb::dbNet_create [ord::get_db_block] ${name}_clock]
    $sink_net setSigType CLOCK
    [$buffer findITerm Y] connect $sink_net
    $iterm connect $sink_net
    [$buffer findITerm A] connect $net
    $buffer setLocation [expr {$x + $side * [dbu 2.0]}] $y
    $buffer setPlacementStatus PLACED
    puts "paired sinks: [[$iterm getInst] getName] from [$net getName], the net of [[$other_iterm getInst] getName]"
  }
  estimate_parasitics -placement
}

if {[info exists CTS_PLANNED_SINKS]} {
  plan_align clk
}

# following clocks
# A clock whose registers exchange data with another's, such as a divided
# clock from a pin of its own, has its tree lengthened at the root by a
# trunk of buffers in series until its registers' mean arrival is nearest
# the other's. The trunk runs out from the port along the band and back,
# CTS_FOLLOW_SPACING um a buffer, so that it is wire and cells in about the
# share of the leader's trunk and follows it from corner to corner.
proc follow_place {clock bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set chain {}
  set net [$bterm getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[string match ${clock}_follow_buffer* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
  set count [llength $chain]
  set step [dbu $::CTS_FOLLOW_SPACING]
  set index 0
  foreach inst $chain {
    incr index
    set out [expr {$index <= $count / 2.0}]
    set x [expr {[$box xMax] + [dbu 2.0] + $step * min($index - 1, $count - $index)}]
    set y [expr {[$box yMin] + ($out ? 1 : -1) * [dbu 1.0]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

if {[info exists CTS_FOLLOW]} {
  estimate_parasitics -placement
  foreach {clock leader} $CTS_FOLLOW {
    set lead [mean_register_arrival $leader]
    set port [lindex [get_property [get_clocks $clock] sources] 0]
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [microns [$box xMax]] [microns [$box yMin]]]
    set lag [expr {$lead - [mean_register_arrival $clock]}]
    for {set added 0} {$added < $CTS_FOLLOW_MAX && $lag > 0} {incr added} {
      insert_buffer -buffer_cell $CTS_FOLLOW_BUFFER -net [[$bterm getNet] getName] \
        -buffer_name ${clock}_follow_buffer -net_name ${clock}_follow_net -location $location
      follow_place $clock $bterm
      estimate_parasitics -placement
      set before $lag
      set lag [expr {$lead - [mean_register_arrival $clock]}]
      if {-$lag > $before} {
        set port_net [$bterm getNet]
        foreach iterm [$port_net getITerms] {
          set inst [$iterm getInst]
          if {[string match ${clock}_follow_buffer* [$inst getName]]} break
        }
        set out [[$inst findITerm Y] getNet]
        foreach iterm [$out getITerms] {
          if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $port_net
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        follow_place $clock $bterm
        estimate_parasitics -placement
        break
      }
    }
    puts [format "following clocks: %s %d buffers later, %.1f ps from %s" $clock $added \
      [expr {[mean_register_arrival $clock] - $lead}] $leader]
  }
}

source flow/scan_restitch.tcl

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
repair_hold $HOLD_MARGIN
mend_port_buffers $PORT_BUFFER
detailed_placement
check_placement -verbose

estimate_parasitics -placement
file mkdir $build/reports
report_clock_skew -digits 1
report_cts -out_file $build/reports/cts.rpt
report_design_area

save_stage 5_cts
stage_figures 5_cts
