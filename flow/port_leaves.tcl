# PORT REGISTERS ON LATE LEAVES
# Sign-off holds every port register within 5% of the period of the mean clock arrival. The tree is balanced on
# placement estimates, and the global route takes the tree's wires over the south-west macros round detours that
# the estimate does not see, so the leaves there arrive up to 48 ps after the mean (run 22). Port registers late
# by more than PORT_LEAF_LATE_PS at the slow corner get a BUFx12 leaf of their own, fed from the net one buffer
# level above their leaf buffer, which takes about one buffer delay off their arrival.
set block [ord::get_db_block]
set ::port_leaf_moves {}
set ::port_leaf_cells {}
set late_limit [expr {$::env(PORT_LEAF_LATE_PS) * 1e-12}]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc is_clock_buffer {iterm} {
  expr {$iterm ne "NULL" && [string match BUF* [[[$iterm getInst] getMaster] getName]]}
}

# Worst distance of a port register from its clock's mean arrival, over every corner
proc port_register_worst_offset {} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set port_pins [port_register_clock_pins]
  set worst 0.0
  dict for {clock pins} $latencies {
    set by_corner {}
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners { dict lappend by_corner $corner $seconds }
    }
    dict for {corner values} $by_corner {
      set mean [expr {[tcl::mathop::+ {*}[lsort -real $values]] / [llength $values]}]
      foreach pin $port_pins {
        if {[dict exists $pins $pin $corner]} {
          set worst [expr {max($worst, abs([dict get $pins $pin $corner] - $mean))}]
        }
      }
    }
  }
  return $worst
}

set ::port_leaf_offset_before [port_register_worst_offset]

# Late port registers by leaf net
set late {}
set port_pins [port_register_clock_pins]
dict for {clock pins} $latencies {
  set values [lsort -real [lmap {pin corners} $pins {dict get $corners slow}]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  foreach pin $port_pins {
    if {![dict exists $pins $pin]} continue
    set offset [expr {[dict get $pins $pin slow] - $mean}]
    if {$offset <= $late_limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend late [[$iterm getNet] getName] [list $iterm $offset]
  }
}

# New leaves one level up
# Only a buffer may be passed over, so that no register leaves its clock gate. Leaves and registers go in name
# order, so that the new buffers are numbered and placed alike in every run.
set ::port_leaf_buffers 0
foreach net_name [lsort [dict keys $late]] {
  set registers [lsort -index 2 [lmap register [dict get $late $net_name] {
    linsert $register end [[[lindex $register 0] getInst] getName]
  }]]
  set leaf_driver [driver_of [$block findNet $net_name]]
  if {![is_clock_buffer $leaf_driver]} {
    puts "port_leaves: $net_name is not driven by a buffer, left as it is"
    continue
  }
  set parent_driver [driver_of [[[$leaf_driver getInst] findITerm A] getNet]]
  if {![is_clock_buffer $parent_driver]} {
    puts "port_leaves: $net_name has no buffer above its leaf buffer, left as it is"
    continue
  }
  set feed [[[$parent_driver getInst] findITerm A] getNet]

  set x 0.0
  set y 0.0
  foreach register $registers {
    lassign [[lindex $register 0] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / [llength $registers]}]
    set y [expr {$y + $pin_y / [llength $registers]}]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] "port_clock_buffer_[incr ::port_leaf_buffers]"]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block "[$buffer getName]_net"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $leaf
  lappend ::port_leaf_cells [list $buffer $leaf]
  set worst 0.0
  foreach register $registers {
    lassign $register iterm offset
    lappend ::port_leaf_moves [list $iterm $net_name]
    $iterm disconnect
    $iterm connect $leaf
    set worst [expr {max($worst, $offset)}]
  }
  puts [format "port_leaves: %d port registers of %s (up to %+.1f ps) behind %s on %s" [llength $registers] \
    $net_name [expr {1e12 * $worst}] [$buffer getName] [$feed getName]]
}
puts "port_leaves: $::port_leaf_buffers leaf buffers added"
