# CLOCK TREE
# The tree is built with BUFx12 on M5-class wires, and the root nets take the double-spaced non-default rule.
# The SRAM clock pins are hung on the register tree.
export PRE_CTS_TCL = $(BGU_ROOT)/flow/cts_prepare.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L -apply_ndr root_only

# TIMING REPAIR AFTER THE TREE
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BGU_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
