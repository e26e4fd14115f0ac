# ECO 1 setup trim on the routed database
#
# The ECO's moved wires change the parasitics of paths beside them: release
# 1.0's worst path at SS (a lane's out_index to the estimator's weight0) went
# from +0.25 ps to -0.01 ps at sign-off (eco1-2). Every setup path at the slow
# corner below ATKA_SETUP_TARGET (ps) gets one cell of its data path moved to
# the next faster flavour of the same layout (RVT to LVT, LVT to SLVT), so
# that the routing stays as it is and only the GDS changes: an RVT cell first,
# from the endpoint back. A move that takes the worst hold slack of the block
# below ATKA_SETUP_HOLD_FLOOR (ps) is undone, and the next cell is tried. The parasitics are the extraction's
# (flow/eco_extract.tcl, a session of its own), and this session never
# extracts, so the routed wires' patches stay in the database it writes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ATKA_SETUP_SPEF)
}
set target [expr {$::env(ATKA_SETUP_TARGET) * 1e-12}]
set hold_floor [expr {$::env(ATKA_SETUP_HOLD_FLOOR) * 1e-12}]

# The next faster flavour of a master, or "" for SLVT and for cells without
# flavours
proc faster_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  set next [dict get {R L L SL SL ""} $flavour]
  if {$next eq "" || [[ord::get_db] findMaster $stem$next] eq "NULL"} {
    return ""
  }
  return $stem$next
}

# The data path's combinational cells of a path that have a faster flavour,
# RVT cells first, each group from the endpoint back. The data path starts
# after the launching register's clock pin, or at the input port (as in
# flow/hold_trim.tcl).
proc path_cells {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  set first 1
  for {set i 0} {$i < [llength $pins] - 1} {incr i} {
    if {[get_property [lindex $pins $i] is_register_clock]} {
      set first [expr {$i + 1}]
    }
  }
  set rvt {}
  set lvt {}
  foreach pin [lreverse [lrange $pins $first end-1]] {
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    set master [get_property [get_cells $cell] ref_name]
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] || [faster_master $master] eq ""} {
      continue
    }
    if {[string match *_R $master]} {
      lappend rvt $cell
    } else {
      lappend lvt $cell
    }
  }
  return [concat $rvt $lvt]
}

puts [format "Setup trim: worst setup %.2f ps, worst hold %.2f ps, target %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
  $::env(ATKA_SETUP_TARGET)]
set moved 0
for {set round 1} {$round <= 5} {incr round} {
  puts "round $round: finding paths"
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(ATKA_SETUP_TARGET)]
  puts "round $round: [llength $paths] paths below the target"
  if {![llength $paths]} {
    break
  }
  # A path object does not outlive a change of the netlist: take every path's
  # figures before the first move
  set work {}
  foreach path_end $paths {
    if {[$path_end slack] < $target} {
      lappend work [list [expr {[$path_end slack] * 1e12}] [path_cells $path_end]]
    }
  }
  set round_moves 0
  foreach entry $work {
    lassign $entry path_slack candidates
    puts "  path at [format %.2f $path_slack] ps: [llength $candidates] candidates"
    foreach cell_name $candidates {
      set master [get_property [get_cells $cell_name] ref_name]
      set faster [faster_master $master]
      replace_cell $cell_name $faster
      if {[sta::worst_slack_cmd min] < $hold_floor} {
        replace_cell $cell_name $master
        continue
      }
      puts [format "  round %d: %s %s -> %s (on a path at %.2f ps)" $round $cell_name $master \
        $faster $path_slack]
      incr moved
      incr round_moves
      break
    }
  }
  if {!$round_moves} {
    break
  }
}
set worst_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
puts [format "Setup trim: %d cells moved; worst setup %.2f ps, worst hold %.2f ps" $moved \
  $worst_setup [expr {[sta::worst_slack_cmd min] * 1e12}]]
if {$worst_setup < $::env(ATKA_SETUP_TARGET)} {
  utl::error FLW 1151 "setup stays at [format %.2f $worst_setup] ps, below the trim's target"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
