# ECO 1 overflow check: a global route of the ECO's final placement
#
# The ECO's incremental global route (flow/eco1/apply.tcl) prints no
# congestion table. This session routes the final database's placement
# globally from the start, as the flow's global route does (pin access, then
# global_route with the flow's arguments), so that scripts/check_overflow.py
# can read the table from its log. It writes nothing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc
remove_fillers
# The global router leaves a net that has a wire alone: take every signal
# net's wire off in this session, so that all of them are routed
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "ECO 1 overflow check: wires of $cleared nets taken off in this session"
set access_args ""
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args
global_route -congestion_report_file $::env(REPORTS_DIR)/eco1_grt_check_congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS) -verbose
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2
      && ![llength [$net getGuides]]} {
    incr unrouted
  }
}
if {$unrouted} {
  utl::error FLW 1152 "$unrouted nets got no global route"
}
puts "ECO 1 overflow check: global route done, every net with two pins or more routed"
