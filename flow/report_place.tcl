# PLACED TIMING IN FUNC MODE
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
read_sdc $::env(BGU_ROOT)/constraints/bgu_func.sdc
estimate_parasitics -placement

set reports $::env(OWN_REPORTS)
file mkdir $reports
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "FIGURE place_setup_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $slow max]}]]
puts [format "FIGURE place_setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}]]
puts [format "FIGURE place_hold_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $fast min]}]]
report_design_area

report_checks -path_delay max -scenes slow -group_path_count 400 -endpoint_path_count 1 -format end > $reports/place_endpoints.rpt
report_checks -path_delay max -scenes slow -group_path_count 12 -fields {fanout cap slew input_pin} -digits 1 > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
write_def $reports/3_place.def
