# ECO ON THE ROUTED DATABASE
# Repairs what is left at sign-off with extracted parasitics, moves only new and resized cells, and reroutes
# the nets whose pins changed and those that the router left with a violation.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(FASTROUTE_TCL)
set ::clock_tree_built 1
read_sdc $::env(BGU_ROOT)/flow/bgu_flow.sdc
set_propagated_clock [all_clocks]

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_before.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_worst_slack -max
report_worst_slack -min

# CELLS BEFORE THE REPAIR
remove_fillers
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  $inst setPlacementStatus LOCKED
}

# CLOCK SLEW AT THE REGISTERS
# Sign-off allows 60 ps at the register clock pins. A leaf net whose sinks sit across a macro from their buffer
# gets a BUFx12 at the centre of those sinks.
global_route -start_incremental
sta::worst_slack_cmd max
set slow_sinks {}
foreach pin [sta::all_registers -clock_pins] {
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
# Slew is repaired with a margin, because sign-off's extraction reads a few picoseconds above the flow's.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# NETS WHOSE PINS CHANGED
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
  }
}
# Nets with a violation left by the router
set report [open $::env(ECO_DRC_REPORT)]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
  set net [$block findNet [string map {\\ {}} $name]]
  if {$net eq "NULL"} { set net [$block findNet $name] }
  if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
}
close $report
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $changed] nets rerouted"
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# DETAILED ROUTE AND FILL
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
