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
set access_args ""
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args
global_route -congestion_report_file $::env(REPORTS_DIR)/eco1_grt_check_congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS) -verbose
puts "ECO 1 overflow check: global route done"
