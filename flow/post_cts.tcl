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

# SPLIT LEAVES ACROSS MACROS
# Placement splits some writeback FIFO groups across ROB macro A0, and the tree builder clusters their registers
# by distance alone, so a leaf buffer can land on the macro and be legalized to one side, over 20 um from the
# registers on the other. Those registers get a BUFx12 of their own at their centre, on the leaf buffer's input
# net, so they stay at the same depth of the tree.
set far_limit [expr {20.0 * $dbu}]
set ::leaf_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver "NULL"
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} { lappend far $iterm }
  }
  if {[llength $far] == 0} continue
  set x 0.0
  set y 0.0
  foreach iterm $far {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / [llength $far]}]
    set y [expr {$y + $pin_y / [llength $far]}]
  }
  if {[llength $far] == [llength $sinks]} {
    [$driver getInst] setLocation [expr {round($x)}] [expr {round($y)}]
    puts [format "post_cts: %s moved to its %d registers" [[$driver getInst] getName] [llength $sinks]]
    continue
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] "leaf_clock_buffer_[incr ::leaf_buffers]"]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block "[$buffer getName]_net"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $leaf
  }
  puts [format "post_cts: %d of %d registers of %s behind %s" [llength $far] [llength $sinks] [$net getName] [$buffer getName]]
}
detailed_placement

# SCAN CHAINS BY LEAF, FROM THE TREE'S ARRIVALS
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(BGU_ROOT)/flow/clock_report.tcl
source $::env(BGU_ROOT)/flow/scan_restitch.tcl
detailed_placement

# TREE REPORT
estimate_parasitics -placement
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
