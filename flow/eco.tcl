# ECO ON THE ROUTED DATABASE
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_drt.odb 5_route.sdc
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# EXTRACTION
# Extraction orders every net's wiring in place and drops its patches, so a detailed route later in the same
# session meets every net as changed (about 700,000 markers in runs 18 and 19). It runs in a session of its own,
# which writes only the SPEF.
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/eco_before.spef
  exit
}

set metal [expr {$::env(ECO_MODE) eq "metal"}]
if {!$metal && $::env(ECO_MODE) ne "repair"} {
  error "eco: ECO_MODE is $::env(ECO_MODE), not repair or metal"
}
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

# GLOBAL ROUTING OF THE ROUTED NETS
# The incremental router and the detailed router need guides for every net. The routed database keeps them,
# and an older one gets those of the global route stage back.
if {![grt::have_routes]} {
  read_guides $results/route.guide
}
if {![grt::have_routes]} {
  error "eco: no global routing in the session"
}

# EXTRACTED PARASITICS
read_spef -corner slow $results/eco_before.spef
read_spef -corner fast $results/eco_before.spef

# Port budgets count from the register nearest the mean clock arrival, which moves with the parasitics. With
# the reference of the tree stage, scan_in[1] read -2.3 ps of hold on run 18's routed database; read again
# after extraction, -22.0 ps, against sign-off's -24.0 ps.
set ::clock_tree_built 1
read_sdc $::env(BGU_ROOT)/flow/bgu_flow.sdc
report_worst_slack -max
report_worst_slack -min
write_def $results/eco_before.def

# CELLS AND NETS BEFORE THE EDITS
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  return [lsort $pins]
}
set routed {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { dict set routed [$net getName] [net_pins $net] }
}
proc unchanged {inst} {
  set name [$inst getName]
  expr {[dict exists $::before $name]
        && [dict get $::before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { set net [[ord::get_db_block] findNet [string map {\\ {}} $name]] }
  return $net
}

proc sta_pin {inst_name pin_name} {
  foreach name [list $inst_name/$pin_name [string map {\\ {}} $inst_name/$pin_name]] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} { return $pin }
  }
  error "eco: no timing pin $inst_name/$pin_name"
}

# Slack through a pin at one corner, or "none" where no path passes
proc pin_slack {pin delay corner} {
  set ends [find_timing_paths -through $pin -path_delay $delay -corner $corner -group_path_count 1]
  if {[llength $ends] == 0} { return none }
  return [format %.1f [expr {1e12 * [[lindex $ends 0] slack]}]]
}

proc report_touched {pins label} {
  foreach pin $pins {
    set slacks {}
    foreach {delay corner} {max slow max fast min slow min fast} {
      lappend slacks [pin_slack $pin $delay $corner]
    }
    puts [format "eco: %-7s %-60s setup SS %7s FF %7s  hold SS %7s FF %7s ps" $label [get_full_name $pin] {*}$slacks]
    dict set ::touched_slacks [get_full_name $pin] $slacks
  }
}

# NETS WHOSE PINS CHANGE
set changed {}
proc note_net {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::changed [$net getName] $net }
}

global_route -start_incremental
if {$metal} {
  # METAL-ONLY EDITS
  # Every edit reconnects a pin of a cell that is already placed: connect INST PIN NET, disconnect INST PIN, or
  # tie INST PIN TIE_CELL. A net that does not exist yet is created. ECO_SCRIPT may add reconnections of its own.
  set edits {}
  if {$::env(ECO_EDITS) ne ""} {
    set listing [open $::env(ECO_EDITS)]
    while {[gets $listing line] >= 0} {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} continue
      set fields [split [regsub -all {\s+} $line " "] " "]
      set action [lindex $fields 0]
      if {![dict exists {connect 4 disconnect 3 tie 4} $action]} { error "eco: unknown edit '$line'" }
      if {[llength $fields] != [dict get {connect 4 disconnect 3 tie 4} $action]} {
        error "eco: edit '$line' has [llength $fields] fields"
      }
      lappend edits $fields
    }
    close $listing
  }
  if {[llength $edits] == 0 && $::env(ECO_SCRIPT) eq ""} { error "eco: a metal-only ECO without edits" }

  set edit_pins {}
  foreach edit $edits {
    lappend edit_pins [sta_pin [lindex $edit 1] [lindex $edit 2]]
  }
  set ::touched_slacks {}
  report_touched $edit_pins before
  set violations_before [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set pin_nets {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] { dict set pin_nets [list [$inst getName] [[$iterm getMTerm] getName]] [$iterm getNet] }
  }

  set dont_touch_nets {}
  foreach edit $edits {
    lassign $edit action inst_name pin_name target
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set net NULL
    if {$action eq "tie"} {
      set tie [$block findInst $target]
      if {$tie eq "NULL" || ![string match TIE* [[$tie getMaster] getName]]} { error "eco: $target is not a tie cell" }
      foreach output [$tie getITerms] {
        if {[$output isOutputSignal]} { set tie_output $output }
      }
      set net [$tie_output getNet]
      if {$net eq "NULL"} {
        $tie setDoNotTouch 0
        set net [odb::dbNet_create $block "${target}_net"]
        $tie_output connect $net
      }
    } elseif {$action eq "connect"} {
      set net [find_net $target]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $target] }
    }

    # Spare cells, tie cells and tie nets are dont_touch, which odb enforces on every connection
    $inst setDoNotTouch 0
    foreach other [list [$iterm getNet] $net] {
      if {$other ne "NULL" && [$other isDoNotTouch]} {
        $other setDoNotTouch 0
        dict set dont_touch_nets [$other getName] $other
      }
    }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    if {$net ne "NULL"} { $iterm connect $net }
    puts "eco: $action $inst_name/$pin_name [expr {$net eq "NULL" ? "" : [$net getName]}]"
  }
  if {$::env(ECO_SCRIPT) ne ""} {
    source $::env(ECO_SCRIPT)
  }
  dict for {name net} $dont_touch_nets { $net setDoNotTouch 1 }

  # No cell may be added, moved, resized or removed
  set edited 0
  foreach inst [$block getInsts] {
    if {![unchanged $inst]} {
      puts "eco: [$inst getName] was added, moved or resized"
      incr edited
    }
  }
  foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
      puts "eco: $name was removed"
      incr edited
    }
  }
  if {$edited > 0} { error "eco: a metal-only ECO changed $edited cells" }

  set touched_pins {}
  dict for {key net} $pin_nets {
    lassign $key inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if {[$iterm getNet] eq $net} continue
    note_net $net
    note_net [$iterm getNet]
    lappend touched_pins [sta_pin $inst_name $pin_name]
  }
  set edited [llength $touched_pins]
} else {
  remove_fillers

  # CLOCK SLEW AT THE REGISTERS
  # Sign-off allows 60 ps at TT. The flow has SS and FF only, and at SS the tree's slews read about 1.3 times
  # those at TT, so registers over 70 ps at SS get a BUFx12 at their centre. SRAM clock pins have a buffer each.
  set slow_sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set vertex [lindex [$pin vertices] 0]
    if {1e12 * [$vertex slew rise max] > $::env(ECO_CLOCK_SLEW_PS)} {
      dict lappend slow_sinks [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set buffers 0
  dict for {net_name pins} $slow_sinks {
    set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] "eco_clock_buffer_[incr buffers]"]
    $buffer setLocation [expr {round($x / [llength $pins])}] [expr {round($y / [llength $pins])}]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block "[$buffer getName]_net"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $leaf
    }
    puts "eco: [llength $pins] clock pins of $net_name behind [$buffer getName]"
  }

  # REPAIR
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

  # Edits of a change request, written as a script on the database
  if {$::env(ECO_SCRIPT) ne ""} {
    source $::env(ECO_SCRIPT)
  }

  # Only new and resized cells move
  set status {}
  foreach inst [$block getInsts] {
    if {[unchanged $inst]} {
      dict set status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name placement} $status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus $placement }
  }

  set edited 0
  foreach inst [$block getInsts] {
    if {[unchanged $inst]} continue
    incr edited
    foreach iterm [$inst getITerms] { note_net [$iterm getNet] }
  }
  foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL" && ![string match FILLER* $name]} { incr edited }
  }
}

# The timing repair also takes the wiring off nets that it only tried a move on, so every net that lost its
# wiring or changed its pins is rerouted with the edited cells' nets.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $routed $name]} {
    if {[$net getWire] eq "NULL" || [net_pins $net] ne [dict get $routed $name]} { note_net $net }
  } elseif {[$net getWire] eq "NULL" && [llength [net_pins $net]] > 1} {
    note_net $net
  }
}

# Nets with a violation left by the router
set report [open $::env(ECO_DRC_REPORT)]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
  note_net [find_net $name]
}
close $report

# Nets with a marker that only sign-off finds
# In run 33 the router's own check read no marker, and sign-off's routing check found a corner spacing on M3.
# Each net listed in ECO_REROUTE is routed again, and a listed net that is not in the design stops the stage.
if {$::env(ECO_REROUTE) ne ""} {
  set listing [open $::env(ECO_REROUTE)]
  foreach line [split [read $listing] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} continue
    set net [find_net $name]
    if {$net eq "NULL"} { error "eco: $::env(ECO_REROUTE) names $name, which is not in the design" }
    note_net $net
  }
  close $listing
}

set listing [open $results/eco_nets.txt w]
foreach name [lsort [dict keys $changed]] { puts $listing $name }
close $listing
puts "eco: $edited edits, [dict size $changed] nets to reroute"

# Nothing to do: the routed database goes on as it is
if {$edited == 0 && [dict size $changed] == 0} {
  global_route -end_incremental
  file copy -force $results/5_route_drt.odb $results/5_route.odb
  puts "eco: no edits"
  exit
}

# ROUTE THE CHANGED NETS
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# Held nets
# With every other net's wires in place, the router also rerouted nets it had not been given, the clock root
# among them, whose non-default spacing reads as markers in a new session. Every other routed net is therefore
# made special for the route, with its shapes copied as special wires from eco_before.def. Its own wiring and
# guides are set aside and put back unchanged afterwards, because the router rewrites the wiring of special nets.
set held_shapes $results/eco_held.txt
exec $::env(ECO_PYTHON) $::env(BGU_ROOT)/scripts/eco_wiring.py held $results/eco_before.def $results/eco_nets.txt \
  $held_shapes --lef $::env(TECH_LEF) >@ stdout

proc hold_nets {file_name} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set held {}
  set missing 0
  set swire NULL
  set listing [open $file_name]
  while {[gets $listing line] >= 0} {
    set fields [split $line " "]
    set kind [lindex $fields 0]
    if {$kind eq "net"} {
      set net [find_net [lindex $fields 1]]
      if {$net eq "NULL"} {
        set swire NULL
        incr missing
        continue
      }
      set guides {}
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      }
      set wire [$net getWire]
      lappend held [list $net $wire $guides]
      $net clearGuides
      if {$wire ne "NULL"} { $wire detach }
      $net setSpecial
      set swire [odb::dbSWire_create $net ROUTED]
      continue
    }
    if {$swire eq "NULL"} continue

    # The router reads a special box of shape NONE as a path and extends both ends by half a width (9 nm
    # on M2), which hides corner spacing to the held wiring. It takes a COREWIRE box as it is.
    switch $kind {
      wire {
        lassign [lrange $fields 1 end] layer_name rule x1 y1 extension1 x2 y2 extension2
        set layer [$tech findLayer $layer_name]
        set width [$layer getWidth]
        if {$rule ne "-"} { set width [[[$block findNonDefaultRule $rule] getLayerRule $layer] getWidth] }
        set half [expr {$width / 2}]
        if {$extension1 eq "-"} { set extension1 $half }
        if {$extension2 eq "-"} { set extension2 $half }
        if {$y1 == $y2} {
          odb::dbSBox_create $swire $layer [expr {$x1 - $extension1}] [expr {$y1 - $half}] \
            [expr {$x2 + $extension2}] [expr {$y1 - $half + $width}] COREWIRE
        } else {
          odb::dbSBox_create $swire $layer [expr {$x1 - $half}] [expr {$y1 - $extension1}] \
            [expr {$x1 - $half + $width}] [expr {$y2 + $extension2}] COREWIRE
        }
      }
      rect {
        lassign [lrange $fields 1 end] layer_name x1 y1 x2 y2
        odb::dbSBox_create $swire [$tech findLayer $layer_name] $x1 $y1 $x2 $y2 COREWIRE
      }
      via {
        lassign [lrange $fields 1 end] via_name x y
        set via [$block findVia $via_name]
        if {$via eq "NULL"} { set via [$tech findVia $via_name] }
        if {$via eq "NULL"} { error "eco: no via $via_name" }
        odb::dbSBox_create $swire $via $x $y NONE
      }
      default { error "eco: unparsed line in $file_name: $line" }
    }
  }
  close $listing
  puts "eco: [llength $held] routed nets held, $missing of eco_before.def no longer in the database"
  return $held
}

proc release_nets {held} {
  foreach entry $held {
    lassign $entry net wire guides
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    if {$wire ne "NULL"} { $wire attach $net }
    foreach saved $guides {
      lassign $saved layer via_layer x1 y1 x2 y2 congested jumper connected
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $connected
    }
  }
}

set held [hold_nets $held_shapes]

# The router stops in its database update on the access points that the route stage left on the held nets'
# pins. Every pin's access is worked out again, and the held nets' pins are left without one.
set access {}
foreach inst [$block getInsts] {
  dict set access [$inst getMaster] [$inst getPinAccessIdx] 1
  foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
}
dict for {master indices} $access {
  foreach index [dict keys $indices] { $master clearPinAccess $index }
}

set start [clock seconds]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
puts "eco: detailed route of [dict size $changed] nets in [expr {[clock seconds] - $start}] s"
release_nets $held
if {![design_is_routed -verbose]} {
  error "eco: nets left without wiring after the detailed route"
}

# The ECO may not leave more router violations than the router did
proc markers {file_name} {
  set report [open $file_name]
  set count [regexp -all -line {^violation type:} [read $report]]
  close $report
  return $count
}
set markers_before [markers $::env(ECO_DRC_REPORT)]
set markers_after [markers $::env(REPORTS_DIR)/eco_route_drc.rpt]
puts "eco: router violations $markers_before before, $markers_after after"
if {$markers_after > $markers_before} {
  error "eco: the detailed route left $markers_after violations against $markers_before"
}
if {!$metal} {
  filler_placement $::env(FILL_CELLS)
  global_connect
}
check_placement
write_def $results/eco_after.def
if {!$metal} {
  write_db $results/5_route.odb
  exit
}

# TOUCHED PATHS
# A metal-only edit can cost hold or slew margin, and the mode has no cell to repair it with. It extracts the
# routed result, reports every touched pin's slack at both corners, and stops on a negative slack or on more
# slew or capacitance violations than before. The database goes on to the final stage only if it passes.
write_db $results/eco_metal.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/eco_after.spef
read_spef -corner slow $results/eco_after.spef
read_spef -corner fast $results/eco_after.spef
read_sdc $::env(BGU_ROOT)/flow/bgu_flow.sdc
set ::touched_slacks {}
report_touched $touched_pins after
set violations_after [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts "eco: slew and capacitance violations $violations_before before, $violations_after after"
report_worst_slack -max
report_worst_slack -min

set failed 0
dict for {pin slacks} $::touched_slacks {
  foreach slack $slacks {
    if {$slack ne "none" && $slack < 0} { incr failed }
  }
}
foreach count_before $violations_before count_after $violations_after {
  if {$count_after > $count_before} { incr failed }
}
if {$failed > 0} {
  error "eco: the metal-only edit fails timing or slew on the touched paths ($failed), see above"
}
file copy -force $results/eco_metal.odb $results/5_route.odb
