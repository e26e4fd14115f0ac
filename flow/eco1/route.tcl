# ECO 1 routing of the touched nets
#
# Reads the DEF that flow/eco1/hold_nets.py wrote, in which only the touched
# nets are ordinary nets, routes them globally and in detail with the flow's
# settings, and writes the result as DEF for flow/eco1/splice.py.

source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ATKA_ECO1_HELD_DEF)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route the open nets
global_route -verbose -congestion_report_file $::env(ATKA_ECO1_WORK)/route_congestion.rpt
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route -output_drc $::env(ATKA_ECO1_WORK)/route_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 1121 "touched nets left open after detailed routing"
}
write_def $::env(ATKA_ECO1_ROUTED_DEF)
