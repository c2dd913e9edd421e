# SLVT share held under SLVT_MAX_PCT: cells with the most slack go to LVT first

set block [ord::get_db_block]
set cells 0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> base]} {
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_L]
    if {[llength $twin]} {
      lappend candidates [list $inst $twin]
    }
  }
}

proc instance_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set allowed [expr {int($cells * $SLVT_MAX_PCT / 100.0)}]
set excess [expr {[llength $candidates] - $allowed}]
set ranked [lsort -real -decreasing -index 0 [lmap candidate $candidates {
  list [instance_slack [lindex $candidate 0]] {*}$candidate
}]]
set swapped 0
foreach entry $ranked {
  if {$swapped >= $excess} break
  lassign $entry - inst twin
  if {[instance_slack $inst] < $SLVT_SWAP_MARGIN} continue
  replace_cell [get_cells [$inst getName]] $twin
  incr swapped
}
set left [expr {[llength $candidates] - $swapped}]
puts [format "threshold: %d of %d cells to LVT, SLVT %d (%.1f%%, limit %s%%)" \
  $swapped $cells $left [expr {100.0 * $left / $cells}] $SLVT_MAX_PCT]
