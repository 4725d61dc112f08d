source $::env(BGU_ROOT)/flow/lane_order.tcl
source $::env(BGU_ROOT)/flow/spare_cells.tcl
source $::env(BGU_ROOT)/flow/scan_stitch.tcl

# Buffers from timing-driven placement, the scan-out buffers and the spare cells join the supply nets
global_connect
