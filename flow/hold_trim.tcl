# Hold trim on the routed database
#
# Sourced by flow/clock_trim.tcl once the two trees are balanced, with the
# extracted parasitics loaded at both corners. Sign-off reads hold a few
# picoseconds below the flow's figure (FF 0.1 ps against the flow's 9.2 at
# global route on route-1), and the specification asks for 5 ps at every
# corner and mode. Every hold path below the target gets one cell of its data
# path moved to the next slower flavour of the same layout (SLVT to LVT, LVT
# to RVT), so that the routing stays as it is and only the GDS changes. The
# launching cell comes first, then the cells after it. A cell moves only
# where the setup slack through its output at the slow corner leaves room, and
# every move that takes a setup path below the floor is undone. A cell
# replaced so keeps the parasitics read from the extraction's SPEF (on a
# routed block, the slack after replace_cell equalled that after reading the
# SPEF again).
#
# Settings (ps): ATKA_HOLD_TARGET, the hold slack to reach at each corner;
# ATKA_HOLD_SETUP_ROOM, the setup slack that a cell's output must have before
# it moves; ATKA_HOLD_SETUP_FLOOR, the setup slack below which a move is
# undone (the worst setup slack before the trim, if that is lower). A move
# whose output net then holds a pin over its slew limit is undone too.

set hold_target $::env(ATKA_HOLD_TARGET)
set setup_room $::env(ATKA_HOLD_SETUP_ROOM)
# Slack in ps; the timer's own figures are in seconds
proc worst_setup {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}
set setup_floor [expr {min($::env(ATKA_HOLD_SETUP_FLOOR), [worst_setup])}]
set hold_report $::env(REPORTS_DIR)/atka_hold_trim.rpt
set hold_channel [open $hold_report w]

# The next slower flavour of a master, or "" for RVT and for cells without
# flavours
proc slower_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  set next [dict get {SL L L R R ""} $flavour]
  if {$next eq "" || [[ord::get_db] findMaster $stem$next] eq "NULL"} {
    return ""
  }
  return $stem$next
}

# Worst setup slack through an instance's outputs, in ps. The timer's pin
# slack property stops the program on some pins, so the worst path through
# each output is asked for instead.
proc output_setup_slack {inst_name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction==output"] {
    set path [lindex [find_timing_paths -path_delay max -through $pin -sort_by_slack] 0]
    if {$path ne ""} {
      set worst [expr {min($worst, [$path slack] * 1e12)}]
    }
  }
  return $worst
}

# The data path's cells of a path, from the launching cell to the last cell
# before the endpoint. The data path starts after the launching register's
# clock pin, or at the input port.
proc data_path_cells {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  set first 1
  for {set i 0} {$i < [llength $pins] - 1} {incr i} {
    if {[get_property [lindex $pins $i] is_register_clock]} {
      set first [expr {$i + 1}]
    }
  }
  set cells {}
  foreach pin [lrange $pins $first end-1] {
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$cell ni $cells} {
      lappend cells $cell
    }
  }
  return $cells
}

# The nets that hold a pin over its slew limit
source $::env(ATKA_ROOT)/flow/slew_procs.tcl
proc slew_violator_nets {} {
  set nets {}
  foreach pin [slew_violators] {
    dict set nets [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
  }
  return $nets
}

proc hold_paths {target} {
  return [find_timing_paths -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $target -sort_by_slack]
}

proc worst_hold {} {
  set worst {}
  foreach corner $::env(CORNERS) {
    set path [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0]
    dict set worst $corner [expr {$path eq "" ? "none" : [format %.2f [expr {[$path slack] * 1e12}]]}]
  }
  return $worst
}

puts $hold_channel "Hold target $hold_target ps, setup room $setup_room ps, setup floor [format %.2f $setup_floor] ps"
puts $hold_channel "Before the trim: worst hold [worst_hold], worst setup [format %.2f [worst_setup]] ps"
set moved {}
set slew_before [sta::max_slew_violation_count]
for {set round 1} {$round <= 4} {incr round} {
  # The timer frees its paths at the next search, so each path's cells are
  # read out first
  set paths [lmap path_end [hold_paths $hold_target] {data_path_cells $path_end}]
  if {![llength $paths]} {
    break
  }
  # One cell for each path, the first that may move
  set chosen {}
  foreach path_cells $paths {
    foreach cell $path_cells {
      if {[dict exists $chosen $cell]} {
        break
      }
      set master [get_property [get_cells $cell] ref_name]
      set slower [slower_master $master]
      if {$slower eq "" || [output_setup_slack $cell] < $setup_room} {
        continue
      }
      dict set chosen $cell [list $master $slower]
      break
    }
  }
  if {![dict size $chosen]} {
    puts $hold_channel "Round $round: [llength $paths] paths below $hold_target ps, no cell may move"
    break
  }
  dict for {cell change} $chosen {
    replace_cell $cell [lindex $change 1]
  }
  # Undo the moves on setup paths below the floor
  set undone 0
  while {1} {
    set late [find_timing_paths -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max [expr {$setup_floor - 0.01}]]
    set undo {}
    set late_count [llength $late]
    foreach path_end $late {
      foreach pin [[$path_end path] pins] {
        if {[get_property $pin is_port]} {
          continue
        }
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $chosen $cell]} {
          dict set undo $cell 1
        }
      }
    }
    if {![dict size $undo]} {
      if {$late_count} {
        utl::warn FLW 960 "$late_count setup paths below [format %.2f $setup_floor] ps through no moved cell"
      }
      break
    }
    foreach cell [dict keys $undo] {
      replace_cell $cell [lindex [dict get $chosen $cell] 0]
      dict unset chosen $cell
      incr undone
    }
  }
  # Undo the moves whose slower output takes a load over its slew limit
  if {[sta::max_slew_violation_count] > $slew_before} {
    set late_nets [slew_violator_nets]
    dict for {cell change} $chosen {
      foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction==output"] {
        if {[dict exists $late_nets [get_full_name [get_nets -of_objects $pin]]]} {
          replace_cell $cell [lindex $change 0]
          dict unset chosen $cell
          incr undone
          break
        }
      }
    }
  }
  dict for {cell change} $chosen {
    dict lappend moved $cell [lindex $change 1]
  }
  puts $hold_channel [format "Round %d: %d paths below %s ps, %d cells moved, %d undone for setup or slew; worst hold %s, worst setup %.2f ps" \
    $round [llength $paths] $hold_target [dict size $chosen] $undone [worst_hold] [worst_setup]]
}

# Moves by master
set by_master {}
dict for {cell masters} $moved {
  dict incr by_master [get_property [get_cells $cell] ref_name]
}
puts $hold_channel "Cells moved to a slower flavour: [dict size $moved]"
dict for {master count} $by_master {
  puts $hold_channel [format "  %-28s %6d" $master $count]
}
set left [llength [hold_paths $hold_target]]
puts $hold_channel "After the trim: worst hold [worst_hold], worst setup [format %.2f [worst_setup]] ps, $left hold paths below $hold_target ps"
close $hold_channel
puts "Hold trim: [dict size $moved] cells moved, $left hold paths left below $hold_target ps"
if {$left} {
  utl::warn FLW 961 "$left hold paths below $hold_target ps after the trim"
}
