# SCAN CHAINS BY LOCATION
# Chains 0 to 2 take the clk flops in three runs from west to east and chain 3 the reg_clk flops. Each chain
# snakes through 20-um columns, up one and down the next.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::scan_column [expr {20.0 * $dbu}]

proc clock_root {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

proc snake {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($x / $::scan_column)}]
    set key [expr {$band % 2 ? -$y : $y}]
    lappend keyed [list $band $key $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

set domains [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    utl::error FLW 910 "scan_stitch: [$inst getName] is clocked from '$root'"
  }
  dict lappend domains $root $inst
}

set core_flops [lmap entry [lsort -integer -index 0 [lmap inst [dict get $domains clk] {
  list [lindex [$inst getLocation] 0] $inst
}]] { lindex $entry 1 }]
set share [expr {([llength $core_flops] + 2) / 3}]
set chains [list \
  [lrange $core_flops 0 [expr {$share - 1}]] \
  [lrange $core_flops $share [expr {2 * $share - 1}]] \
  [lrange $core_flops [expr {2 * $share}] end] \
  [dict get $domains reg_clk]]

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < 4} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops [snake [lindex $chains $chain]]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low: its driver goes, and a buffer takes the last flop to the port.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$driver getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $driver }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set last [lindex $flops end]
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan_stitch: chain $chain has [llength $flops] flops"
}
