# Extraction of a routed database, in a session of its own
#
# extract_parasitics drops the patches of the routed wires (the small shapes
# that the detailed router adds for minimum area and end-of-line rules), so a
# database written after it in the same session breaks those rules: the trims
# of route-5 wrote one with 23,282 minimum-area faults on M2 that sign-off's
# routing check and DRC deck found (signoff-4). This session only writes the
# SPEF and reports the slew limits; it never writes the database.
#
# ATKA_EXTRACT_INPUT names the database in RESULTS_DIR without its suffix, and
# ATKA_EXTRACT_SPEF the SPEF to write.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ATKA_EXTRACT_INPUT).odb $::env(ATKA_EXTRACT_INPUT).sdc
set_propagated_clock [all_clocks]

# The platform's extraction rules and cut resistances, as in the final report
source $::env(SET_RC_TCL)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ATKA_EXTRACT_SPEF)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ATKA_EXTRACT_SPEF)
}
report_worst_slack -max
report_worst_slack -min
puts "Max slew violations: [sta::max_slew_violation_count]"
report_check_types -max_slew -violators -max_count 20
