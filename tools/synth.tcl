# Synthesis of one level with gatesyn, driven by the variables that tools.mk exports

set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# The port budgets count from the mean clock arrival at the registers, so a
# path from a port gains nothing from the depth of the clock tree.
set_layout_estimate -figures {latency 0}

# Flip-flops without a scan twin, latches, scan flip-flops and clock gates
# are barred, and the floorplan swaps plain flip-flops for scan ones later.
set_dont_use $::env(DONT_USE_CELLS)

# sources
# The units named keep their modules and ports, each built in its place with
# the times of the whole design, so the RTL can be proved unit by unit.
if {$::env(SYNTH_UNITS) ne ""} {
  set_keep_hierarchy -in_place {*}$::env(SYNTH_UNITS)
}

set options [list -top $::env(SYNTH_TOP) -include rtl]
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend options -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)

# Registers keep their names and their stored polarity, and none is merged,
# so the netlist pairs register by register with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages $out/synth_stages
write_netlist $out/1_synth.v
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 4 > $out/synth_paths.txt
