source $::env(BGU_ROOT)/flow/lane_order.tcl
source $::env(BGU_ROOT)/flow/scan_stitch.tcl

# Buffers from timing-driven placement and the scan-out buffers join the supply nets
global_connect
