# Aletheia-EQ tile, in ps and fF

# mode
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}

# clk
if {$mode eq "shift"} {
  set period 5000
} else {
  set period 678
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable
# Scan enable is held low in functional mode and high in shift mode, so each
# mode times only the paths it uses. The layout flow leaves it free, so that
# its net gets a buffer tree and the shift paths get hold repair.
set scan_enable_free [expr {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE)}]
if {!$scan_enable_free && $mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} elseif {!$scan_enable_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
# The views for the top are written without drivers, because the timing model
# would otherwise count the clock driver into every arc.
set_load 10 [all_outputs]
if {!([info exists ::env(SDC_NO_DRIVERS)] && $::env(SDC_NO_DRIVERS))} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# tile edge
# Each path between the top and a tile is shared out as the top's part, the
# tile's part, 120 ps of skew across the hierarchy and the 20 ps of setup
# uncertainty. The top's parts stand here and, the same, in the other
# level's constraints, counted from the mean clock arrival at the registers.
# The result row's split follows the floorplan: the chain's registers lie
# in the band, up to three rows of tiles south, behind the chain's select
# and its load enables, so the top takes 400 ps and the tile 138.
set tile_edge_share(stall) 250
set tile_edge_share(broadcast) 330
set tile_edge_share(result) 400
set tile_edge_share(read) 320
set tile_edge_share(command) 200
set tile_edge_skew 120

# port budgets
# Each delay is the top's share of the cycle, counted from the mean clock
# arrival at the tile's registers, and the tile keeps the rest. The shares
# are fixed times, so the shift mode sees the same ones in its longer cycle.
source /opt/signoff/sdc.tcl
# The flow's sessions load the slow and the fast corner together, where no
# register need lie near the mean at both, and at_mean_arrival then picks
# one that can lie well off the slow corner's mean (28 ps in the top's case). Such
# a session takes the register nearest the slow corner's mean, as a session
# of that corner alone does, so that the flow repairs what sign-off times.
proc mean_reference {clock} {
  if {![info exists ::timing_corners] || [llength $::timing_corners] < 2
      || [info commands ::clock_arrival::sinks] eq ""} {
    return [at_mean_arrival $clock]
  }
  set found [::clock_arrival::sinks $clock]
  set corner [lindex $::timing_corners 0]
  if {![dict exists $found $corner]} {
    return [list -clock $clock]
  }
  set pins [dict get $found $corner]
  set mean [::clock_arrival::mean $pins]
  set best {}
  dict for {pin time} $pins {
    set off [expr {abs($time - $mean)}]
    if {$best eq "" || $off < [lindex $best 0]} {
      set best [list $off $pin]
    }
  }
  return [list -clock $clock -reference_pin [lindex $best 1]]
}
set outside [mean_reference clk]

# stall
# The top's share runs from its stall register to this pin.
set_input_delay {*}$outside -max $tile_edge_share(stall) [get_ports stall]
set_input_delay {*}$outside -min 0 [get_ports stall]

# broadcast and reset
# The top's share runs from its broadcast register to these pins.
set broadcast [get_ports {bcast_data* bcast_ctrl* rst_n}]
set_input_delay {*}$outside -max $tile_edge_share(broadcast) $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# user index
# bcast_user is tied to the tile's own user index at the top and never
# changes, so it gets a bound of one cycle from the pin and no hold check.
set_max_delay $period -ignore_clock_latency -from [get_ports bcast_user*]
set_false_path -hold -from [get_ports bcast_user*]

# memory read data
# The macro's clock-to-output of 240 ps and a short wire.
set read_data [get_ports mem_rdata*]
set_input_delay {*}$outside -max $tile_edge_share(read) $read_data
set_input_delay {*}$outside -min 0 $read_data

# memory command
# The memory stands beside its tile, so the top needs only a wire of a few
# um and the macro's 50 ps setup after these pins, well under the 300 ps
# that the plan allowed. We give it 200 ps, because the stall also reaches
# these pins through the tile's multiplexer, and 678 ps less 20 of
# uncertainty, 250 for the stall and 200 here leaves about 200 ps for the
# way through the tile.
set command [get_ports {mem_en mem_we mem_addr* mem_wdata*}]
set_output_delay {*}$outside -max $tile_edge_share(command) $command
set_output_delay {*}$outside -min 0 $command

# results
# The tile keeps only its own part of the result row, so that a change in
# the tile cannot spend the top's.
set results [get_ports result_*]
set_output_delay {*}$outside -max [expr {$tile_edge_share(result) + $tile_edge_skew}] $results
set_output_delay {*}$outside -min 0 $results

# scan chains
# The chains carry data only in the shift mode, whose 5 ns cycle leaves
# these shares far from binding.
set_input_delay {*}$outside -max 330 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 330 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
