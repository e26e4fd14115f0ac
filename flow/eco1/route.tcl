# ECO 1 routing in the edited database itself, over the whole die
#
# Reads the edited database (flow/eco1/apply.tcl: new cells placed, fillers
# out, the touched nets' wires taken off and their new guides written), and
# runs the detailed router on the database. Every other net keeps its wire as the router's starting point;
# the router may move such a wire where a new one needs the room, and
# flow/eco1/count_rerouted.py counts the nets whose wires changed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ATKA_ECO1_INPUT).odb $::env(ATKA_ECO1_INPUT).sdc
set block [ord::get_db_block]

# Read the touched nets
set touched {}
set stream [open $::env(ATKA_ECO1_WORK)/touched_nets.txt]
foreach name [split [read $stream] "\n"] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1141 "no touched net $name"
  }
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 1142 "touched net $name still has a wire"
  }
  lappend touched $net
}
close $stream
puts "ECO 1 route: [llength $touched] touched nets"

set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$route_args
# Write the result first, so that a failed check leaves it to read
write_db $::env(RESULTS_DIR)/5_2_eco1_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_2_eco1_route.sdc

# Every net with two pins or more has a wire
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  utl::error FLW 1122 "[llength $open_nets] nets left open after detailed routing: [lrange $open_nets 0 19]"
}
if {![design_is_routed -verbose]} {
  utl::error FLW 1124 "the router's own check finds the design not routed"
}
puts "ECO 1 route: every net routed"
