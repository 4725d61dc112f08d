# TIMING REPAIR AFTER THE TREE
# Port budgets count from the mean arrival of the built tree, so the constraints are read again first.
set ::clock_tree_built 1
read_sdc $::env(BGU_ROOT)/flow/bgu_flow.sdc
estimate_parasitics -placement
repair_timing_helper
detailed_placement
