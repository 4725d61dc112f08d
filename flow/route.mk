# GLOBAL ROUTE
# Clock nets stay on M4 and above, the layers that the tree was estimated on.
export MIN_CLK_ROUTING_LAYER = M4

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(BGU_ROOT)/flow/final_rc.tcl
