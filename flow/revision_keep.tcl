source $::env(BGU_ROOT)/flow/die_size.tcl

# REVISION TIE CELLS
# The stock tie fanout repair replaces every tie cell with new ones beside its loads. The revision field's cells
# are drawn by the RTL and must stay, so they and their nets are dont_touch from here on.
set revision_ties [get_cells -hierarchical u_regs/u_revision/*]
if {[llength $revision_ties] != 8} {
  utl::error FLW 926 "revision_keep: [llength $revision_ties] revision tie cells in the netlist"
}
set_dont_touch $revision_ties
set_dont_touch [get_nets -of_objects [get_pins -of_objects $revision_ties]]
