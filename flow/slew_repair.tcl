# Slew repair on the routed database
#
# Sign-off reads slew on extracted parasitics, and on ASAP7's lower metals the
# wire's resistance can dominate a wide net: on route-5 the placer's buffer
# u_lane0/transpose/place4489 (BUFx10) drove 84 loads in an area of 8 x 14 um,
# and its far loads saw 349 ps at FF and 323 ps at SS against the library's
# 320 ps, although the flow's repair at global route had found the net within
# its limit (signoff-4). A stronger flavour of the driver gained 3 ps, since
# the wire makes the slew.
#
# Each signal net with a load over the limit at either corner, on the
# extraction of ATKA_SLEW_SPEF, has its loads split along the net's longer
# side into groups of at most ATKA_SLEW_GROUP, each driven by a new buffer
# (ATKA_SLEW_BUFFER) at the group's centre and fed by the net. Only the new
# buffers are legalised, every other cell keeps its place, and the changed
# nets are routed again, globally and then in detail. With no violation the
# database is passed on unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ATKA_SLEW_INPUT).odb $::env(ATKA_SLEW_INPUT).sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ATKA_SLEW_SPEF)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output $::env(RESULTS_DIR)/$::env(ATKA_SLEW_OUTPUT)

proc write_result {output} {
  write_db $output.odb
  write_sdc -no_timestamp $output.sdc
}

source $::env(ATKA_ROOT)/flow/slew_procs.tcl

set violators [slew_violators]
puts "Slew repair: [llength $violators] pins over their limit"
if {![llength $violators]} {
  write_result $output
  puts "Slew repair: nothing to repair"
  exit 0
}

# The nets that the violating pins lie on
set nets {}
foreach name $violators {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set net_name [get_full_name $net]
  set db_net [$block findNet $net_name]
  if {$db_net eq "NULL"} {
    utl::error FLW 972 "no net $net_name in the database"
  }
  if {[$db_net getSigType] ne "SIGNAL"} {
    utl::error FLW 973 "slew violation on $net_name of type [$db_net getSigType] (clock nets included), which this repair does not mend"
  }
  dict set nets $net_name $db_net
}
puts "Slew repair: [dict size $nets] nets: [dict keys $nets]"

remove_fillers
global_route -start_incremental

# Split each net's loads into groups along its longer side
set group_size $::env(ATKA_SLEW_GROUP)
set new_insts {}
set count 0
dict for {net_name db_net} $nets {
  set loads {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list [$iterm getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set key [expr {$span_x >= $span_y ? 1 : 2}]
  set loads [lsort -real -index $key $loads]
  set groups [expr {int(ceil([llength $loads] / double($group_size)))}]
  if {$groups < 2} {
    set groups 2
  }
  set per_group [expr {int(ceil([llength $loads] / double($groups)))}]
  puts [format "Slew repair: %s, %d loads over %.1f x %.1f um, %d groups" \
    $net_name [llength $loads] $span_x $span_y $groups]
  for {set g 0} {$g < $groups} {incr g} {
    set group [lrange $loads [expr {$g * $per_group}] [expr {($g + 1) * $per_group - 1}]]
    if {![llength $group]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set cx [expr {$sum_x / [llength $group]}]
    set cy [expr {$sum_y / [llength $group]}]
    incr count
    set buffer_name atka_slew_buf_$count
    # insert_buffer appends a number to the names that it is given
    set buffer [insert_buffer -buffer_cell $::env(ATKA_SLEW_BUFFER) -net $net_name \
      -load_pins [lmap load $group {lindex $load 0}] -location [list $cx $cy] \
      -buffer_name $buffer_name -net_name atka_slew_net_$count]
    set inst [$block findInst [get_full_name $buffer]]
    if {$inst eq "NULL"} {
      utl::error FLW 975 "insert_buffer made no $buffer_name"
    }
    lappend new_insts $inst
    puts [format "  %s at (%.1f, %.1f) um drives %d loads" [$inst getName] $cx $cy [llength $group]]
  }
}

# Legalise the new buffers alone: every other placed cell is locked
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
foreach inst $new_insts {
  set box [$inst getBBox]
  puts [format "  %s placed at (%.2f, %.2f) um" [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
global_connect

# Route the changed nets again: the split nets lose their wires, the new
# nets have none yet
dict for {net_name db_net} $nets {
  if {[$db_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$db_net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/atka_slew_congestion.rpt

set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route -output_drc $::env(REPORTS_DIR)/atka_slew_route_drc.rpt -verbose 1 {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 976 "the design has unrouted nets after the slew repair"
}

# Fill the rows again and join the fillers' supply pins
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_result $output
puts "Slew repair: $count buffers on [dict size $nets] nets"
