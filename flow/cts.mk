export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BGU_ROOT)/flow/post_cts.tcl
