# PORT BUDGETS AT GLOBAL ROUTE
# Port budgets count from the register nearest the mean clock arrival, which the constraints pick when they are
# read. The route stage starts from the tree stage's choice, made on placement parasitics, which stood about
# 20 ps off the routed block's mean in run 18 and left scan_in[1] 24 ps short of hold at sign-off. The stage's
# timing repair reads the constraints again first, on the global route's parasitics.
rename ::repair_timing_helper ::bgu_stock_repair_timing_helper
proc ::repair_timing_helper {args} {
  set ::clock_tree_built 1
  read_sdc $::env(BGU_ROOT)/flow/bgu_flow.sdc
  estimate_parasitics -global_routing
  puts "grt_reference: constraints read again on the global route's parasitics"
  source $::env(BGU_ROOT)/flow/clock_report.tcl
  clock_report $::env(OWN_REPORTS)/clock_tree_grt.rpt

  # Late port registers
  # The estimator watches the database from its last full estimate until a repair command ends, and a repair
  # that starts with edits it has seen stops with EST-0104. The design repair runs again first, to end that watch.
  repair_design_helper
  global_route -start_incremental
  source $::env(BGU_ROOT)/flow/port_leaves.tcl
  detailed_placement
  global_route -end_incremental
  read_sdc $::env(BGU_ROOT)/flow/bgu_flow.sdc
  estimate_parasitics -global_routing
  clock_report $::env(OWN_REPORTS)/clock_tree_grt_ports.rpt

  ::bgu_stock_repair_timing_helper {*}$args
}
