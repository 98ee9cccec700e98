# Extracted parasitics of the routed database, for the ECO stage that follows in a session of its own.
# extract_parasitics drops the router's patches (min-area and enclosure shapes) from the database in
# memory, so this session writes only the SPEF and never the database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_routed.odb 5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
