# ECO ON THE ROUTED DATABASE
# Repairs what the router left against extracted parasitics and moves only new and resized cells. The global
# route keeps every unchanged net's guides, and the detailed route runs again from them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_drt.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# GLOBAL ROUTING OF THE ROUTED NETS
# The routed database keeps no global routing, and the incremental router and the detailed router need it for
# every net, so the guides of the global route stage are read back.
if {![grt::have_routes]} {
  read_guides $results/route.guide
}
if {![grt::have_routes]} {
  error "eco: no global routing in the session"
}

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/eco_before.spef
read_spef -corner slow $results/eco_before.spef
read_spef -corner fast $results/eco_before.spef

# Port budgets count from the register nearest the mean clock arrival, which moves with the parasitics. With
# the reference of the tree stage, scan_in[1] read -2.3 ps of hold on run 18's routed database; read again
# after extraction, -22.0 ps, against sign-off's -24.0 ps.
set ::clock_tree_built 1
read_sdc $::env(BGU_ROOT)/flow/bgu_flow.sdc
report_worst_slack -max
report_worst_slack -min
write_def $results/eco_before.def

# CELLS BEFORE THE REPAIR
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# CLOCK SLEW AT THE REGISTERS
# Sign-off allows 60 ps at TT. The flow has SS and FF only, and at SS the tree's slews read about 1.3 times
# those at TT, so registers over 70 ps at SS get a BUFx12 at their centre. SRAM clock pins have a buffer each.
set slow_sinks {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  set vertex [lindex [$pin vertices] 0]
  if {1e12 * [$vertex slew rise max] > $::env(ECO_CLOCK_SLEW_PS)} {
    dict lappend slow_sinks [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set buffers 0
dict for {net_name pins} $slow_sinks {
  set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] "eco_clock_buffer_[incr buffers]"]
  $buffer setLocation [expr {round($x / [llength $pins])}] [expr {round($y / [llength $pins])}]
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block "[$buffer getName]_net"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $leaf
  }
  puts "eco: [llength $pins] clock pins of $net_name behind [$buffer getName]"
}

# REPAIR
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Only new and resized cells move
set status {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    dict set status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name placement} $status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus $placement }
}

# NETS WHOSE PINS CHANGED
set changed {}
set edited 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr edited
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER* $name]} { incr edited }
}

# Nets with a violation left by the router
set report [open $::env(ECO_DRC_REPORT)]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
  set net [$block findNet [string map {\\ {}} $name]]
  if {$net eq "NULL"} { set net [$block findNet $name] }
  if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
}
close $report

set listing [open $results/eco_nets.txt w]
foreach name [lsort [dict keys $changed]] { puts $listing $name }
close $listing
puts "eco: $edited cells added, resized, moved or removed, [dict size $changed] nets to reroute"

# Nothing to do: the routed database goes on as it is
if {$edited == 0 && [dict size $changed] == 0} {
  global_route -end_incremental
  file copy -force $results/5_route_drt.odb $results/5_route.odb
  puts "eco: no edits"
  exit
}

# ROUTE AGAIN
# The detailed router has no incremental mode: with the other nets' wires in place it routed them a second
# time over their own wires (698,636 markers at 40% of its first pass, run 18). The changed nets get new
# guides, and every signal net's wires go, so the router starts again from the global route.
global_route -end_incremental
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# The ECO may not leave more router violations than the router did
proc markers {file_name} {
  set report [open $file_name]
  set count [regexp -all -line {^violation type:} [read $report]]
  close $report
  return $count
}
set markers_before [markers $::env(ECO_DRC_REPORT)]
set markers_after [markers $::env(REPORTS_DIR)/eco_route_drc.rpt]
puts "eco: router violations $markers_before before, $markers_after after"
if {$markers_after > $markers_before} {
  error "eco: the detailed route left $markers_after violations against $markers_before"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_def $results/eco_after.def
write_db $results/5_route.odb
