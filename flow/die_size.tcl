# DIE FROM SYNTHESIZED AREA
# The core is a 4:1 rectangle at 53% starting utilization of standard cells and macros. Flops count at the size
# of the scan twin that they take before placement (flow/scan_swap.tcl).
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(S?L)$} [$master getName] -> drive flavour]
      && ![regexp {_sync[^/]*/meta} [$inst getName]]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization 0.53
set aspect 4.0
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# The height is a multiple of eight rows (2.16 um, a multiple of the 0.048-um M4 pitch), so that a macro
# flush with the north edge has its pins on M4 tracks. It is never less than the upright ROB macro (84 um),
# which then lowers the starting utilization.
set step 2.16
set rob_height 84.0
set core_height [expr {round(sqrt($core_area / $aspect) / $step) * $step}]
if {$core_height < $rob_height} {
  set core_height [expr {ceil($rob_height / $step) * $step}]
}
set core_width [expr {$aspect * $core_height}]

# Eight rows of margin all round leave room for the block pins outside the rows.
set margin 2.160
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "bgu die: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f um2), starting utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
