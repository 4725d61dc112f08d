# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M7, so it is built for M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder gives macro clock pins a tree of their own, clocked well apart from the registers. The pins
# leave the clock net here and join the register tree once it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {clk wclk rclk} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} continue
    lappend ::sram_clock_pins [list [$inst getName] $name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts_prepare: [llength $::sram_clock_pins] SRAM clock pins taken off the clock nets"

# Registers on the ungated clock nets, where the SRAM pins will be hung
set ::free_registers {}
foreach net_name [lsort -unique [lmap pin $::sram_clock_pins {lindex $pin 2}]] {
  foreach iterm [[$block findNet $net_name] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend ::free_registers [list $net_name [$inst getName]]
    }
  }
}
puts "cts_prepare: [llength $::free_registers] registers on the same clock nets"
