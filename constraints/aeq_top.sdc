# Aletheia-EQ top level, in ps and fF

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

# axi_clk
# In functional mode axi_clk is clk divided by two outside the block, so it
# is a clock generated from clk on its own pin. In shift mode the divider is
# bypassed and both clocks are 5 ns clocks on their own pins.
if {$mode eq "shift"} {
  create_clock -name axi_clk -period 5000 [get_ports axi_clk]
} else {
  create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
}

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The axi_clk pin may lead or lag clk by 50 ps, which adds to the uncertainty
# of every path between the two clocks.
if {$mode ne "shift"} {
  set_clock_uncertainty -setup 70 -from [get_clocks clk] -to [get_clocks axi_clk]
  set_clock_uncertainty -setup 70 -from [get_clocks axi_clk] -to [get_clocks clk]
  set_clock_uncertainty -hold 58 -from [get_clocks clk] -to [get_clocks axi_clk]
  set_clock_uncertainty -hold 58 -from [get_clocks axi_clk] -to [get_clocks clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they take twice the derate.
set memories [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
set_timing_derate -late 1.10 -cell_check $memories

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
# The hand-off views are written without drivers, because the timing model
# would otherwise count the clock driver into every arc.
set_load 10 [all_outputs]
if {!([info exists ::env(SDC_NO_DRIVERS)] && $::env(SDC_NO_DRIVERS))} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# port budgets
# Each budget is the outside's share of the cycle, counted from the mean
# clock arrival at the block's registers.
source /opt/signoff/sdc.tcl
# The flow's sessions load the slow and the fast corner together, where no
# register need lie near the mean at both, and at_mean_arrival then picks
# one that can lie well off the slow corner's mean (28 ps at the top). Such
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
set core [mean_reference clk]
# axi_clk keeps at_mean_arrival's own choice. With the slow corner's register
# for it as well, the flow put chains of hold buffers on the AXI crossings
# that cost over 300 ps of setup; the cause was not pinned down.
set axi [at_mean_arrival axi_clk]

# Margins of the layout flow. The ports count from one register's clock
# pin, and each check that reads them differs from the others in a way of
# its own: sign-off's extraction puts that register's clock some 7 ps later
# than the flow's, and flat timing takes it in a tile, whose clock path
# shares only the root's first two levels with the top's registers, so an
# output path there gets some 14 ps of clock pessimism removal where the
# flow's gets up to 60. A flow stage may set ::port_margins, a dict of ps by
# check (input_setup, input_hold, output_setup, output_hold), to time each
# class of port path that much harder than the constraints ask. Sign-off and
# the project's own checks leave it unset.
proc budget {clock_options delay patterns} {
  set margin [dict create input_setup 0 input_hold 0 output_setup 0 output_hold 0]
  if {[info exists ::port_margins]} {
    set margin [dict merge $margin $::port_margins]
  }
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$clock_options -max [expr {$delay + [dict get $margin input_setup]}] $inputs
    set_input_delay {*}$clock_options -min [expr {-[dict get $margin input_hold]}] $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock_options -max [expr {$delay + [dict get $margin output_setup]}] $outputs
    set_output_delay {*}$clock_options -min [expr {-[dict get $margin output_hold]}] $outputs
  }
}

# streams
budget $core 305 {sample_* estimate_*}
budget $core 340 symbol_*

# links
budget $core 270 {reduce_* return_*}

# register interface
budget $axi 650 s_axi_*

# scan chains
# Chains 0 to 28 shift on clk and chain 29 on axi_clk. In functional mode the
# chains carry no data, so all but 50 ps of the cycle is left to the wires
# between the far tiles and the west edge.
if {$mode eq "shift"} {
  set scan_budget 2500
} else {
  set scan_budget 50
}
set core_chains {}
for {set chain 0} {$chain < 29} {incr chain} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
budget $core $scan_budget $core_chains
budget $axi $scan_budget {scan_in[29] scan_out[29]}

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

# The top's share of the result row binds the paths from the tiles' result
# pins to the chain, setup included. The clock check alone would let the
# top's wires take what a tile leaves unused, and repair would stop at the
# clock's slack. Timed flat, the tiles are modules and their pins no
# startpoints, so the bound stands only over hardened tiles. Timers give
# is_hierarchical as 0 or as false, so the test takes either. A bound from
# a block's pins would otherwise start new paths there and cut the clocked
# ones that pass through them, hold checks included: -probe keeps them, so
# the tiles' clock-to-result paths are still checked for hold (and setup)
# beside the bound.
set hardened_tiles {}
foreach tile [get_cells -quiet u_tile_*] {
  if {[string is false -strict [get_property $tile is_hierarchical]]} {
    lappend hardened_tiles $tile
  }
}
if {[llength $hardened_tiles]} {
  set_max_delay -probe -ignore_clock_latency $tile_edge_share(result) \
    -from [get_pins -of_objects $hardened_tiles -filter "direction == output && name =~ result_*"]
}

# resets
# Both resets are asynchronous at the pin and reach only the clear inputs of
# their synchronizers. Each is given to its own clock, but a bound on the
# wire replaces the clocked check, and no hold check is made. The delay
# counts from the clock's edge itself, not from the mean arrival, because
# the bound ignores clock latency and would otherwise start a tree's
# latency late.
set_input_delay -clock [get_clocks clk] 0 [get_ports rst_n]
set_input_delay -clock [get_clocks axi_clk] 0 [get_ports axi_rst_n]
set resets [get_ports {rst_n axi_rst_n}]
set_max_delay -ignore_clock_latency 300 -from $resets
set_false_path -hold -from $resets
