# BUMP FEED POINTS FOR SIGN-OFF
# Prints the [power] sources of signoff/bgu.toml for a regular 40-um bump array over the block, VDD and VSS in a
# checkerboard of two rows and nine columns, so that no point of the block is more than 20 um from a bump
# column. Each 16-um pad feeds every M9 strap of its rail beneath it, at three points.
read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set rows {24.28 64.28}
set columns {}
for {set x 14.16} {$x < 341.0} {set x [expr {$x + 40.0}]} { lappend columns $x }

foreach net_name {VDD VSS} parity {0 1} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
      lappend straps [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu}]
    }
  }
  set points {}
  foreach y $rows row {0 1} {
    foreach x $columns column [lsearch -all $columns *] {
      if {($row + $column + $parity) % 2} continue
      foreach strap [lsort -unique -real $straps] {
        if {abs($strap - $x) > 8.0} continue
        foreach offset {-6.0 0.0 6.0} { lappend points [format {["M9", %.3f, %.2f]} $strap [expr {$y + $offset}]] }
      }
    }
  }
  puts "sources.$net_name = \["
  for {set i 0} {$i < [llength $points]} {incr i 3} { puts "  [join [lrange $points $i [expr {$i + 2}]] {, }]," }
  puts "\]"
}
