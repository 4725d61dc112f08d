# TRIAL GLOBAL ROUTE OF THE PLACED DESIGN
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
set trial $::env(TRIAL)

global_route -congestion_report_file $trial/congestion.rpt -allow_congestion -verbose
write_db $::env(RESULTS_DIR)/5_1_grt_trial.odb

read_sdc $::env(BGU_ROOT)/constraints/bgu_func.sdc
estimate_parasitics -global_routing
set slow [sta::find_scene slow]
puts [format "FIGURE grt_setup_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $slow max]}]]
puts [format "FIGURE grt_setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}]]
write_def $trial/5_1_grt_trial.def
