# DATABASE
read_db $::env(VIEW_DB)
set out $::env(VIEW_OUT)

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out/bgu.lef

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
