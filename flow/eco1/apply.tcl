# ECO 1 netlist edit and placement
#
# Reads release 1.0's final database and the functional patch that
# flow/eco1/cones.py wrote, copies the changed registers' cones in, sweeps
# the gates left without loads, clocks and stitches the new flip-flops, and
# places the new cells with every other cell locked. The filler cells come
# out first, and flow/eco1/finish.tcl puts back every one that the new
# cells leave free. The nets whose pins changed lose their wires here, get
# new guides from an incremental global route around the edit, and are
# routed again in detail by flow/eco1/route.tcl.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ATKA_ECO1_INPUT).odb $::env(ATKA_ECO1_INPUT).sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set work $::env(ATKA_ECO1_WORK)

# Read the patch
set registers [dict create]
set cells {}
set connections {}
set clocks [dict create]
set stream [open $::env(ATKA_ECO1_PATCH)]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch -- [lindex $line 0] {
    register {
      dict set registers [lindex $line 1] [list [lindex $line 2] [lindex $line 3]]
    }
    removed_register {
      utl::error FLW 1101 "the patch removes register [lindex $line 1], which this ECO does not handle"
    }
    cell {
      lappend cells [lrange $line 1 2]
    }
    connect {
      lappend connections [lrange $line 1 3]
    }
    clock {
      dict set clocks [lindex $line 1] [lindex $line 2]
    }
    default {
      utl::error FLW 1102 "unknown patch line: $line"
    }
  }
}
close $stream
puts "ECO 1 patch: [dict size $registers] registers, [llength $cells] cells, [llength $connections] connections"

# Take the fillers out and keep a list of them
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    lassign [$inst getLocation] x y
    lappend fillers [list [$inst getName] [$master getName] $x $y [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
set stream [open $work/fillers.txt w]
foreach filler $fillers {
  puts $stream $filler
}
close $stream
puts "Removed [llength $fillers] filler cells"

# The global router follows every change from here on, and gives each net
# whose pins change, and each new net, new guides at the end
global_route -start_incremental

# Note every net whose pins change
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

# A new cell or net takes its name from the patched netlist. Where that name
# runs through a module that the database has no instance of (the limiter,
# u_carry_limit), the levels below the deepest existing module instance are
# joined with '_', since the timer finds no cell or net by a path through a
# module instance that does not exist.
set ::module_paths [dict create]
foreach modinst [$block getModInsts] {
  dict set ::module_paths [string map {"\\" ""} [$modinst getHierarchicalName]] 1
}
proc eco_name {name} {
  set parts [split $name /]
  set keep 0
  for {set level 1} {$level < [llength $parts]} {incr level} {
    if {[dict exists $::module_paths [string map {"\\" ""} [join [lrange $parts 0 [expr {$level - 1}]] /]]]} {
      set keep $level
    }
  }
  set head [lrange $parts 0 [expr {$keep - 1}]]
  set tail [join [lrange $parts $keep end] _]
  if {$keep == 0} {
    return $tail
  }
  return "[join $head /]/$tail"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [eco_name $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 1103 "no instance $name in the database"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1104 "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# Return the net that a patch reference names, creating new nets
proc reference_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch -- $kind {
    new {
      set net [$block findNet [eco_name $name]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [eco_name $name]]
      }
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 1105 "no net $name in the database"
      }
    }
    pin {
      set iterm [find_iterm [find_inst $name] $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[string range $name 0 [string last / $name]]eco1_net_[regsub -all {[^A-Za-z0-9]+} [string range $name [expr {[string last / $name] + 1}] end] _]_$pin"]
        $iterm connect $net
      }
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 1106 "no port net $name in the database"
      }
      set net [$bterm getNet]
    }
    default {
      utl::error FLW 1107 "unknown reference $reference"
    }
  }
  return $net
}

# Create the new flip-flops as scan flip-flops of their drive and flavour
set new_insts {}
set new_flops {}
dict for {name entry} $registers {
  lassign $entry state master_name
  if {$state ne "new"} {
    continue
  }
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    utl::error FLW 1108 "new register $name is a $master_name, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"] [eco_name $name]]
  lappend new_insts $inst
  lappend new_flops $inst
}

# Create the cone cells
foreach cell $cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1109 "no cell $master_name"
  }
  lappend new_insts [odb::dbInst_create $block $master [eco_name $name]]
}

# Connect the cone cells and the changed registers' inputs
set old_nets {}
foreach connection $connections {
  lassign $connection inst_name pin reference
  set iterm [find_iterm [find_inst $inst_name] $pin]
  set net [reference_net $reference]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {![dict exists $registers $inst_name]} {
      utl::error FLW 1110 "$inst_name/$pin is already connected"
    }
    $iterm disconnect
    lappend old_nets $old
    touch $old
  }
  $iterm connect $net
  touch $net
}

# Sweep the gates left without loads, back to the registers
set removed {}
set queue $old_nets
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[$block findNet [$net getName]] eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if {$loads > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DLL|DHL)} [$master getName]]} {
      continue
    }
    set busy 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
        touch [$iterm getNet]
      }
    }
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts "Swept [llength $removed] cells left without loads"

# Return the centre of an instance in database units
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Estimate each new cell's place as the mean of its nets' other pins
set fixed_points [dict create]
set estimate [dict create]
set die [$block getDieArea]
set centre [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
foreach inst $new_insts {
  dict set estimate [$inst getName] $centre
}
for {set round 0} {$round < 40} {incr round} {
  set next [dict create]
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $estimate [$other_inst getName]]} {
          lassign [dict get $estimate [$other_inst getName]] x y
        } else {
          lassign [inst_centre $other_inst] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set next [$inst getName] [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
    } else {
      dict set next [$inst getName] [dict get $estimate [$inst getName]]
    }
  }
  set estimate $next
}
foreach inst $new_insts {
  lassign [dict get $estimate [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Walk back from a clock pin through buffers to a clock gate or port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return "gate [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Clock each new flip-flop from the leaf of the nearest flip-flop of its clock
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $new_flops} {
    lappend scan_flops $inst
  }
}
foreach flop $new_flops {
  set reference [dict get $clocks [$flop getName]]
  lassign $reference kind name pin
  if {$kind eq "port"} {
    set wanted "port $name"
  } elseif {$kind eq "pin"} {
    set wanted "gate $name"
  } else {
    utl::error FLW 1111 "clock of [$flop getName] is $reference"
  }
  lassign [inst_centre $flop] fx fy
  set best ""
  set best_distance 0
  foreach other $scan_flops {
    lassign [inst_centre $other] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$best eq "" || $distance < $best_distance} {
      if {[clock_root [$other findITerm CLK]] eq $wanted} {
        set best $other
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 1112 "no flip-flop on $wanted near [$flop getName]"
  }
  set leaf [[$best findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  touch $leaf
  puts [format "Clocked %s from leaf %s of %s, %.1f um away" [$flop getName] [$leaf getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Stitch each new flip-flop between the two chain neighbours that it adds the
# least wire to, one new flip-flop per chain
set chains {}
set stream [open $::env(ATKA_ECO1_CHAINS)]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] chain position name clock
  lappend chains [list $chain $position $name $clock]
}
close $stream
set used_chains {}
set shift_pins {}
foreach flop $new_flops {
  lassign [inst_centre $flop] fx fy
  set best ""
  set best_cost 0
  for {set index 0} {$index < [llength $chains] - 1} {incr index} {
    lassign [lindex $chains $index] chain position name clock
    lassign [lindex $chains [expr {$index + 1}]] next_chain - next_name
    if {$next_chain != $chain || $clock ne "clk" || $chain in $used_chains} {
      continue
    }
    lassign [inst_centre [find_inst $name]] ax ay
    lassign [inst_centre [find_inst $next_name]] bx by
    set cost [expr {abs($ax - $fx) + abs($ay - $fy) + abs($bx - $fx) + abs($by - $fy)
      - abs($bx - $ax) - abs($by - $ay)}]
    if {$best eq "" || $cost < $best_cost} {
      set best [list $chain $name $next_name]
      set best_cost $cost
    }
  }
  lassign $best chain previous_name next_name
  lappend used_chains $chain
  set previous [find_inst $previous_name]
  set next [find_inst $next_name]
  set shift_in [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $shift_in
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
  foreach net [list $shift_in [[$flop findITerm QN] getNet] [[$previous findITerm SE] getNet]] {
    touch $net
  }
  lappend shift_pins [list [$flop getName] SI] [list [$flop getName] SE] [list [$next getName] SI]
  puts [format "Stitched %s into chain %d after %s, %.1f um of chain wire added" [$flop getName] \
    $chain $previous_name [expr {$best_cost / double($dbu)}]]
}

# Time the edit on release 1.0's extracted parasitics. The new nets have
# none yet, which leaves their delay short: pessimistic for hold.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ATKA_ECO1_SPEF)
}

# Delay each changed register's data pin, the shift input and scan enable of
# each new flip-flop, and the shift input of the flip-flop after it on its
# chain, until its hold slack reaches the target, as the flow's hold repair did
# for the registers beside it
set hold_target [expr {$::env(ATKA_ECO1_HOLD_TARGET) * 1e-12}]
set hold_count 0
set hold_pins {}
foreach name [dict keys $registers] {
  lappend hold_pins [list $name D]
}
lappend hold_pins {*}$shift_pins
foreach entry $hold_pins {
  lassign $entry name pin_name
  set pin [get_pins $name/$pin_name]
  if {[llength $pin] != 1} {
    utl::error FLW 1126 "no single pin $name/$pin_name for the hold check"
  }
  for {set round 0} {$round < 4} {incr round} {
    set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
    if {$path eq "" || [$path slack] >= $hold_target} {
      break
    }
    set inst [find_inst $name]
    lassign [inst_centre $inst] x y
    incr hold_count
    set buffer [insert_buffer -buffer_cell $::env(ATKA_ECO1_HOLD_BUFFER) -net [get_full_name [get_nets -of_objects $pin]] \
      -load_pins [list $pin] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco1_hold_$hold_count -net_name eco1_hold_net_$hold_count]
    set buffer_inst [$block findInst [get_full_name $buffer]]
    lappend new_insts $buffer_inst
    dict set estimate [$buffer_inst getName] [list $x $y]
    puts [format "Hold: %s/%s at %.1f ps, buffer %s added" $name $pin_name [expr {[$path slack] * 1e12}] [$buffer_inst getName]]
    touch [[$buffer_inst findITerm A] getNet]
    touch [[$buffer_inst findITerm Y] getNet]
  }
}
puts "Hold: $hold_count buffers added"
foreach entry $hold_pins {
  lassign $entry name pin_name
  set path [lindex [find_timing_paths -path_delay min -to [get_pins $name/$pin_name]] 0]
  if {$path eq ""} {
    utl::error FLW 1127 "no hold path to $name/$pin_name"
  }
  puts [format "Hold: %s/%s %.1f ps" $name $pin_name [expr {[$path slack] * 1e12}]]
}

# Legalise the new cells alone: every other placed cell is locked. A site
# of padding on each side of a new cell leaves its pins room to be reached,
# since the wires above the old cells stay where they are.
set_placement_padding -instances [get_cells [lmap inst $new_insts {$inst getName}]] -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_insts} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0.0
foreach inst $new_insts {
  lassign [dict get $estimate [$inst getName]] x y
  lassign [$inst getLocation] px py
  set moved [expr {max($moved, (abs($px - $x) + abs($py - $y)) / double($dbu))}]
}
puts [format "Placed %d new cells, at most %.1f um from their estimates" [llength $new_insts] $moved]
global_connect

# Take the wires off the changed nets
set touched_nets {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend touched_nets $name
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt
set unguided {}
foreach name $touched_nets {
  if {![llength [[$block findNet $name] getGuides]]} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  utl::error FLW 1125 "[llength $unguided] touched nets have no global route: [lrange $unguided 0 9]"
}

# Report timing on release 1.0's parasitics
report_worst_slack -max
report_worst_slack -min
set endpoints {}
foreach name [dict keys $registers] {
  lappend endpoints {*}[get_pins $name/D]
}
report_checks -path_delay max -to $endpoints -group_path_count 3 -digits 1
report_checks -path_delay min -to $endpoints -group_path_count 3 -digits 1

# Write the edited database and the lists that the next steps read
set stream [open $work/touched_nets.txt w]
foreach name $touched_nets {
  puts $stream $name
}
close $stream
set stream [open $work/cells_added.txt w]
foreach inst $new_insts {
  puts $stream "[$inst getName] [[$inst getMaster] getName]"
}
close $stream
set stream [open $work/cells_removed.txt w]
foreach entry $removed {
  puts $stream $entry
}
close $stream
puts "ECO 1: [llength $new_insts] cells added, [llength $removed] removed, [llength $touched_nets] nets to route"
write_db $::env(RESULTS_DIR)/5_1_eco1_edit.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_eco1_edit.sdc
