# SETUP REPAIR AFTER PLACEMENT
# Hold waits for the clock tree. The new cells join the supply nets before the database is written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
detailed_placement
global_connect
puts "place_repair: placement check [check_placement -verbose]"
write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
