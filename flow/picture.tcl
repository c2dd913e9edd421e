# Picture of a level's layout from a stage's DEF, drawn by OpenROAD

source flow/$::env(LEVEL).tcl

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options {}
foreach {control visible} $PICTURE_CONTROLS {
  lappend options -display_option [list $control $visible]
}
save_image -resolution $PICTURE_RESOLUTION {*}$options $::env(PICTURE_PNG)
