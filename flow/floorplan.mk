export PRE_FLOORPLAN_TCL = $(BGU_ROOT)/flow/revision_keep.tcl
export MACRO_PLACEMENT_TCL = $(BGU_ROOT)/flow/macro_place.tcl
export IO_CONSTRAINTS = $(BGU_ROOT)/flow/pins.tcl
export PDN_TCL = $(BGU_ROOT)/flow/pdn.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_FLOORPLAN_TCL = $(BGU_ROOT)/flow/scan_swap.tcl
# The macros are placed by script and the stock macro placer only looks them over; with any halo it finds
# that the 84-um ROB macro does not fit the core's height, so its halo is zero.
export MACRO_PLACE_HALO = 0 0
