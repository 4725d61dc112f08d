# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM gets a BUFx12 of its own beside its clock pins, driven from the net that drives the leaf buffer of
# the nearest register on its former clock net. The SRAM is then one buffer level below the same branch as
# that register, and the leaf net keeps its load.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set macro_pins {}
set ::sram_buffers 0
foreach pin $::sram_clock_pins {
  lassign $pin inst_name pin_name net_name
  dict lappend macro_pins [list $inst_name $net_name] $pin_name
}
dict for {key pin_names} $macro_pins {
  lassign $key inst_name net_name
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found pin_x pin_y
  set best_distance 1e12
  foreach register $::free_registers {
    lassign $register register_net register_name
    if {$register_net ne $net_name} continue
    set clock_pin [[$block findInst $register_name] findITerm CLK]
    lassign [$clock_pin getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set leaf [$clock_pin getNet]
    }
  }
  set branch "NULL"
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} { set branch [[[$iterm getInst] findITerm A] getNet] }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] "sram_clock_buffer_[incr ::sram_buffers]"]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block "[$buffer getName]_net"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $sram_net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $sram_net
  }
  puts [format "post_cts: %s clocked from %s, beside %s" $inst_name [$branch getName] [$leaf getName]]
}
detailed_placement

# TREE REPORT
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(BGU_ROOT)/flow/clock_report.tcl
clock_report $::env(OWN_REPORTS)/clock_tree.rpt

# TIMING REPAIR AFTER THE TREE
# Port budgets count from the mean arrival of the built tree, so the constraints are read again first.
# The hold buffers (HB*) are freed here only, since they are slow and small and belong on hold paths.
set ::clock_tree_built 1
read_sdc $::env(BGU_ROOT)/flow/bgu_flow.sdc
estimate_parasitics -placement
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
clock_report $::env(OWN_REPORTS)/clock_tree_repaired.rpt
