# Hold buffers on the routed database
# Hold repair pads a path where it finds room, often on a stem that short
# and long paths share. Once the clocks move, the long paths can miss setup
# through such a stem: in the first release layout three hold buffers on
# the stem behind the input sample_valid, which also feeds a two-gate path
# into the sequencer's count, cost the sequencer's long paths 50 ps at SS.
# The buffers on late paths come out, and an end that then misses hold is
# padded at its own data pin, which delays no other path.

# Takes a buffer out: its loads go to its input net, whose wire is routed
# anew. A buffer that drives a port or a cell held with dont_touch, such as
# the root of a reset tree, stays.
proc remove_buffer_by_name {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]]} {
    return 0
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst && [[$iterm getInst] isDoNotTouch]} {
      return 0
    }
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
  return 1
}

# The hold buffers on the worst path of each end under the setup margin at
# the slow corner.
proc late_path_hold_buffers {margin corner} {
  set names {}
  foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_full_name [get_property $point pin]]
      if {[regexp {^(.*)/Y$} $pin -> inst] && [string match hold* [lindex [split $inst /] end]]} {
        dict set names $inst 1
      }
    }
  }
  return [dict keys $names]
}

# Where no buffer fits, the gates on the pin's shortest path, from the pin
# back, may take a slower threshold of their own kind: each the one that
# gives the pin the most hold while every path through the gate keeps the
# setup margin, until the pin meets hold. Returns 1 if it then does.
proc slow_drivers {pin setup_margin corner} {
  set block [ord::get_db_block]
  set path [lindex [find_timing_paths -path_delay min -corner $corner -to $pin] 0]
  if {$path eq ""} {
    return 0
  }
  set drivers {}
  foreach point [get_property $path points] {
    set other [get_property $point pin]
    if {![get_property $other is_port] && [get_property $other direction] eq "output"} {
      set drivers [linsert $drivers 0 $other]
    }
  }
  foreach driver [lrange $drivers 0 3] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    set master [$inst getMaster]
    if {[$master isSequential] || ![regexp {^(.*)_ASAP7_75t_[A-Z]+$} [$master getName] -> base]
        || [string match *xp* $base]} {
      continue
    }
    set best [list $master [get_property $pin slack_min]]
    foreach vt {R L SL} {
      set other [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
      if {$other eq "NULL" || $other eq ""} continue
      $inst swapMaster $other
      set hold [get_property $pin slack_min]
      if {[get_property $driver slack_max] >= $setup_margin && $hold > [lindex $best 1]} {
        set best [list $other $hold]
      }
    }
    $inst swapMaster [lindex $best 0]
    if {[lindex $best 0] ne $master} {
      puts [format "hold ends: %s to %s, hold %.1f ps at %s" [$inst getName] \
        [[lindex $best 0] getName] [lindex $best 1] [get_full_name $pin]]
    }
    if {[lindex $best 1] >= 0} {
      return 1
    }
  }
  return 0
}

# Where a buffer at the data pin would cost setup, the shortest path often
# reaches the pin's gate through another input than the longest one does:
# in the first run of the finish stage with the ports counted later, the
# short path from symbol_ready entered the symbol buffer's output gates
# through one input and its long paths through another. A buffer in front of
# an input of a gate on the shortest path delays only the paths through
# that input. The gates are tried from the pin back, up to four, with the
# slowest of the cells that keeps every path through that input at the
# setup margin. Returns 1 if the pin then meets hold.
proc pad_short_branch {pin hold_margin setup_margin corner cells} {
  set block [ord::get_db_block]
  set path [lindex [find_timing_paths -path_delay min -corner $corner -to $pin] 0]
  if {$path eq ""} {
    return 0
  }
  set inputs {}
  foreach point [get_property $path points] {
    set other [get_property $point pin]
    if {[get_property $other is_port] || [get_property $other direction] ne "input"
        || [get_full_name $other] eq [get_full_name $pin]} {
      continue
    }
    set inputs [linsert $inputs 0 [get_full_name $other]]
  }
  foreach name [lrange $inputs 0 3] {
    set input [get_pins $name]
    if {[get_property [get_cells -of_objects $input] is_sequential]} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $input]]]
    lassign [$inst getLocation] x y
    set count 0
    while {[get_property $pin slack_min] < $hold_margin && [incr count] <= 4} {
      set before [get_property $pin slack_min]
      set buffer [insert_buffer -load_pins [list $input] -buffer_cell [lindex $cells 0] \
        -buffer_name hold_branch -net_name hold_branch_net -location [list [microns $x] [microns $y]]]
      if {[catch {get_full_name $buffer} buffer_name]} {
        set buffer_name [$buffer getName]
      }
      set kept 0
      foreach cell $cells {
        [$block findInst $buffer_name] swapMaster [[ord::get_db] findMaster $cell]
        if {[get_property $input slack_max] >= $setup_margin
            && [get_property $pin slack_max] >= $setup_margin
            && [get_property $pin slack_min] > $before} {
          set kept 1
          break
        }
      }
      if {!$kept} {
        remove_buffer_by_name $buffer_name
        break
      }
      puts [format "hold ends: %s before %s, hold %.1f ps at %s" [[[$block findInst $buffer_name] getMaster] getName] \
        $name [get_property $pin slack_min] [get_full_name $pin]]
    }
    if {[get_property $pin slack_min] >= 0} {
      return 1
    }
  }
  return 0
}

# Pads each register data pin under the hold margin at the fast corner with
# buffers right at the pin, one at a time while its setup slack stays at the
# setup margin or above. Each buffer takes the first of the cells, from the
# slowest, that keeps setup so. Returns the number of buffers. A new
# buffer's wire is short, and the timing reads it as none until the next
# extraction.
proc pad_hold_ends {hold_margin setup_margin corner cells limit} {
  set block [ord::get_db_block]
  set added 0
  set ends {}
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port] || ![get_property [get_cells -of_objects $pin] is_sequential]} {
      continue
    }
    lappend ends [get_full_name $pin]
  }
  set skipped 0
  foreach name $ends {
    set pin [get_pins $name]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] x y
    set count 0
    while {[get_property $pin slack_min] < $hold_margin && $count < $limit} {
      set buffer [insert_buffer -load_pins [list $pin] -buffer_cell [lindex $cells 0] \
        -buffer_name hold_end -net_name hold_end_net -location [list [microns $x] [microns $y]]]
      if {[catch {get_full_name $buffer} buffer_name]} {
        set buffer_name [$buffer getName]
      }
      set kept 0
      foreach cell $cells {
        [$block findInst $buffer_name] swapMaster [[ord::get_db] findMaster $cell]
        if {[get_property $pin slack_max] >= $setup_margin} {
          set kept 1
          break
        }
      }
      if {!$kept} {
        remove_buffer_by_name $buffer_name
        if {![pad_short_branch $pin $hold_margin $setup_margin $corner $cells]
            && ![slow_drivers $pin $setup_margin $corner]} {
          incr skipped
        }
        break
      }
      incr count
      incr added
    }
  }
  puts [format "hold ends: %d buffers at %d data pins under %.1f ps of hold, %d stopped by setup" \
    $added [llength $ends] $hold_margin $skipped]
  return $added
}
