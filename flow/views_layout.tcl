# DATABASE
read_db $::env(VIEW_DB)
set out $::env(VIEW_OUT)

# ABSTRACT
# The abstract obstructs each occupied layer over the bounding box of the block's shapes, which ends at the
# east edge of the last M9 strap, 1.95 um inside the die (run 18). Each obstruction is widened to the whole
# outline, so that no route of the chip runs in that strip, between the block's straps and its edge.
write_abstract_lef -bloat_occupied_layers $out/bgu.lef
set dbu [[ord::get_db_block] getDefUnits]
set die [[ord::get_db_block] getDieArea]
set outline [format "%g %g %g %g" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set file [open $out/bgu.lef]
set lines [split [read $file] "\n"]
close $file
set in_obstructions 0
set widened 0
set written {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obstructions 1 }
  if {$in_obstructions && [regexp {^\s*END\s*$} $line]} { set in_obstructions 0 }
  if {$in_obstructions && [regexp {^(\s*)RECT\s} $line -> indent]} {
    set line "${indent}RECT  $outline ;"
    incr widened
  }
  lappend written $line
}
set file [open $out/bgu.lef w]
puts -nonewline $file [join $written "\n"]
close $file
if {$widened == 0} { error "views_layout: no obstruction in the abstract" }
puts "views_layout: $widened obstructions widened to the outline $outline"

# NETLISTS
# Taps, fillers and decaps have no signal pins. They stay in the netlist for LVS and leave the one for timing.
set physical {}
set masters {}
foreach inst [[ord::get_db_block] getInsts] { dict set masters [[$inst getMaster] getName] [$inst getMaster] }
dict for {name master} $masters {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} { lappend physical $name }
}
write_verilog -remove_cells $physical $out/bgu.v
write_verilog -include_pwr_gnd $out/bgu_pg.v
