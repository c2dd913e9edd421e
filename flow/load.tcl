# Common start of every layout stage

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
source flow/$level.tcl

# Commands that only one router knows stay in a hook file named by the make
# include; a stage calls them by name and runs without them elsewhere.
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

proc hook {name} {
  if {[llength [info commands ::hook_$name]]} {
    ::hook_$name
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
