# Clock-tree nets, block insertion from views, and sink leads, for the
# clock tree and ECO stages

set ::tree_masters $::CTS_BUFFERS
if {[info exists ::CLOCK_PLAN_SIZES]} {
  lappend ::tree_masters {*}$::CLOCK_PLAN_SIZES
}

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $::tree_masters} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The nets from a net up to the top of its tree, the top last.
proc tree_path {net} {
  set path [list $net]
  while {[set driver [tree_driver $net]] ne ""} {
    set net [[$driver findITerm A] getNet]
    lappend path $net
  }
  return $path
}

# The insertion delay of a block's clock pin at a slew, in ps, from the
# rise table of the max_clock_tree_path arc in the first library of LIBS
# that holds the block.
proc view_insertion {master pin slew} {
  if {[info exists ::view_tables($master/$pin)]} {
    lassign $::view_tables($master/$pin) slews delays
    return [interpolate $slews $delays $slew]
  }
  foreach lib $::env(LIBS) {
    if {[string match *.gz $lib]} continue
    set file [open $lib]
    set text [read $file]
    close $file
    set cell [string first "cell (\"$master\")" $text]
    if {$cell < 0} continue
    set start [string first "pin(\"$pin\")" $text $cell]
    set arc [string first "timing_type : max_clock_tree_path" $text $start]
    set next [string first "pin(" $text [expr {$start + 1}]]
    if {$start < 0 || $arc < 0 || ($next >= 0 && $next < $arc)} {
      error "clock sinks: no max_clock_tree_path of $master/$pin in $lib"
    }
    if {![regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
      error "clock sinks: no rise table of $master/$pin in $lib"
    }
    set pattern [string cat {lu_table_template\(} $template {\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> index]} {
      error "clock sinks: no template $template in $lib"
    }
    set ::view_tables($master/$pin) [list [split $index ,] [split $values ,]]
    return [view_insertion $master $pin $slew]
  }
  error "clock sinks: no view of $master among the libraries"
}

proc interpolate {slews delays slew} {
  for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
  lassign [lrange $slews [expr {$i - 1}] $i] low high
  lassign [lrange $delays [expr {$i - 1}] $i] early late
  return [expr {$early + ($late - $early) * ($slew - $low) / ($high - $low)}]
}

# The view's arc carries no derate, so the lead takes the late one of the
# constraints, which the block's own registers see.
proc sink_lead {iterm pin lead} {
  if {$lead ne "view"} {
    return $lead
  }
  return [expr {$::CTS_VIEW_DERATE * [view_insertion [[[$iterm getInst] getMaster] getName] \
    [[$iterm getMTerm] getName] [get_property $pin slew_max_rise]]}]
}
