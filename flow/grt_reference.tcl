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

  # Step taken back where it made things worse
  # New leaves load their feed net, which delays every register below it, moved or not. Where that leaves a
  # port register further from the mean than before the step, the step is taken back. The design repair ends
  # the estimator's watch again ahead of the edits.
  set offset_after [port_register_worst_offset]
  if {$offset_after > $::port_leaf_offset_before} {
    puts [format "port_leaves: worst port register %.1f ps from the mean after the step against %.1f ps before, step taken back" \
      [expr {1e12 * $offset_after}] [expr {1e12 * $::port_leaf_offset_before}]]
    repair_design_helper
    global_route -start_incremental
    set block [ord::get_db_block]
    foreach move $::port_leaf_moves {
      lassign $move iterm net_name
      $iterm disconnect
      $iterm connect [$block findNet $net_name]
    }
    foreach cell $::port_leaf_cells {
      lassign $cell buffer leaf
      [$buffer findITerm A] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $leaf
    }
    detailed_placement
    global_route -end_incremental
    read_sdc $::env(BGU_ROOT)/flow/bgu_flow.sdc
    estimate_parasitics -global_routing
  } else {
    puts [format "port_leaves: worst port register %.1f ps from the mean after the step against %.1f ps before, step kept" \
      [expr {1e12 * $offset_after}] [expr {1e12 * $::port_leaf_offset_before}]]
  }
  clock_report $::env(OWN_REPORTS)/clock_tree_grt_ports.rpt

  ::bgu_stock_repair_timing_helper {*}$args
}
