# TRIAL DETAILED ROUTE
# With DRT_SCOPE = macros only the nets on the ROB and bank macros are kept and routed, on the full
# placement and power grid, which shows pin access in minutes. With DRT_SCOPE = full every net is routed.
# Every signal pin of the ROB and bank macros is then written out with its net and box, and the routed DEF
# is checked for a wire or via of that net on each.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_trial.odb 3_place.sdc
set trial $::env(TRIAL)
set scope $::env(DRT_SCOPE)
set block [ord::get_db_block]

set checked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {fakeram_256x128 fakeregfile_128x64}} {
    lappend checked $inst
  }
}

if {$scope eq "macros"} {
  set keep [dict create]
  foreach inst $checked {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set keep $net 1 }
    }
  }
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $keep $net]} {
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "drt_trial: routing [dict size $keep] nets on the ROB and bank macros, $removed others removed"
}

detailed_route -output_drc $trial/drt_trial_drc.rpt -droute_end_iter $::env(DRT_ITERATIONS) -verbose 1
write_db $::env(RESULTS_DIR)/5_2_route_trial_$scope.odb
write_def $trial/5_2_route_trial.def

set pins [open $trial/macro_pins.txt w]
foreach inst $checked {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    set box [$iterm getBBox]
    puts $pins [join [list [$inst getName] [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
}
close $pins
