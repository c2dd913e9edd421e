# Scan chains stitched by location, each clock domain on chains of its own

set block [ord::get_db_block]

# The port whose clock reaches a pin, traced back through clock gates,
# buffers and inverters; empty where the trace ends elsewhere.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set next [$inst findITerm CLK]
    } else {
      set inputs {}
      foreach other [$inst getITerms] {
        if {[$other isInputSignal]} {
          lappend inputs $other
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  return ""
}

# Flip-flops in bands of rows, each band crossed in turn the other way.
proc serpentine {flops band upward} {
  set banded {}
  foreach flop $flops {
    lassign $flop inst x y
    lappend banded [list [expr {int($y / $band)}] $x $inst]
  }
  set bands [lsort -unique -integer [lmap entry $banded {lindex $entry 0}]]
  if {!$upward} {
    set bands [lreverse $bands]
  }
  set ordered {}
  set turn 0
  foreach index $bands {
    set members [lsearch -all -inline -integer -index 0 $banded $index]
    set order [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -real -index 1 $order $members] {
      lappend ordered [lindex $entry 2]
    }
    incr turn
  }
  return $ordered
}

proc port_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc net_of_output {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# flip-flops by domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![info exists SCAN_CHAINS($root)]} {
    error "scan flip-flop [$inst getName] is clocked from '$root', which has no chains"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst [microns $x] [microns $y]]
}

# chains
# The flip-flops of a domain are parted into as many strips from west to
# east as it has chains, the chains taken in the order of their scan inputs
# along the die. Each chain climbs the west half of its strip and comes down
# the east half, so both of its ends lie near the south edge.
set band 5.0
dict for {domain flops} $domains {
  set chains [lsort -real -index 0 [lmap pair $SCAN_CHAINS($domain) {
    list [port_x [lindex $pair 0]] {*}$pair
  }]]
  set flops [lsort -real -index 1 $flops]
  set count [llength $chains]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $chains $chain] - scan_in scan_out
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $flops $first $last]
    set middle [expr {[llength $strip] / 2}]
    set ordered [concat \
      [serpentine [lrange $strip 0 [expr {$middle - 1}]] $band 1] \
      [serpentine [lrange $strip $middle end] $band 0]]
    if {[llength $ordered] > $SCAN_MAX_LENGTH} {
      error "chain $scan_in of $domain holds [llength $ordered] flip-flops, over $SCAN_MAX_LENGTH"
    }

    set previous [[$block findBTerm $scan_in] getNet]
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set previous [net_of_output $inst QN]
    }

    # The scan output leaves its constant and takes the last flip-flop.
    set port [$block findBTerm $scan_out]
    set constant [$port getNet]
    $port disconnect
    $port connect $previous
    if {[llength [$constant getBTerms]] == 0} {
      set loads 0
      foreach iterm [$constant getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$constant getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $constant
      }
    }
    puts "scan chain $scan_in -> $scan_out ($domain): [llength $ordered] flip-flops"
  }
}
