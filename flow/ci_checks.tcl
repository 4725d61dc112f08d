# CI CHECKS THROUGH GLOBAL PLACEMENT
# Fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
# supply. Warnings from reading the constraints are caught by the Makefile between the markers.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
set reports $::env(OWN_REPORTS)
file mkdir $reports
set faults 0

puts "CI-CONSTRAINTS-BEGIN"
read_sdc $::env(BGU_ROOT)/constraints/bgu_func.sdc
puts "CI-CONSTRAINTS-END"

# Unconstrained endpoints and clocking
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  puts "ci_checks: FAIL check_setup\n$setup_report"
  incr faults
}

# Macros: placed, fixed, inside the core and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "ci_checks: FAIL macro [$inst getName] is [$inst getPlacementStatus]"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "ci_checks: FAIL macro [$inst getName] lies outside the core"
    incr faults
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "ci_checks: FAIL macros [$first getName] and [$second getName] overlap"
      incr faults
    }
  }
}

# Supplies: every supply pin on a net of its kind, and both grids whole with every macro on them.
# Standard cells are not yet on their rows here, so the grid check leaves them out.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "ci_checks: FAIL [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr faults
    }
  }
}
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "ci_checks: FAIL power grid $net: $message"
    incr faults
  }
}

write_def $reports/3_3_place_gp.def
puts "ci_checks: [expr {$faults ? "FAIL" : "PASS"}] ($faults faults)"
if {$faults} { exit 1 }
