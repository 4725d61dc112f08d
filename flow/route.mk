# GLOBAL ROUTE
# Clock nets stay on M4 and above, the layers that the tree was estimated on.
export MIN_CLK_ROUTING_LAYER = M4
# The timing repair after global route reads the constraints again, so that port budgets count from the mean
# clock arrival on the global route's parasitics.
export PRE_GLOBAL_ROUTE_TCL = $(BGU_ROOT)/flow/grt_reference.tcl
# Port registers later than this against the mean at the slow corner move one buffer level up the tree
export PORT_LEAF_LATE_PS ?= 30

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(BGU_ROOT)/flow/final_rc.tcl
