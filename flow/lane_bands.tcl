# LANE BANDS
# Each lane's cells are fenced into its band, lanes in order west to east. A cell's stage is its register
# depth from the lane's inputs, and logic goes with the registers it feeds. The stage is kept on the
# instance, and after global placement lane_order.tcl puts the stages in columns from the taps nearest the
# banks (west) to the write register nearest the ROB (east).
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set ::row_height [expr {round(0.270 * $dbu)}]
set ::core_y0 $core_y0
set halo [expr {round(2.0 * $dbu)}]
set gutter [expr {round(0.54 * $dbu)}]
set lane_density 0.60
set lane_pattern {^[^/]*lane[^/0-9]*([0-9]+)[^/]*/}

# LANE MEMBERS
set ::lane_of [dict create]
foreach inst [$block getInsts] {
  if {[regexp $lane_pattern [$inst getName] -> lane]} {
    dict set ::lane_of $inst $lane
  }
}
if {[dict size $::lane_of] == 0} {
  utl::error FLW 900 "lane_bands: no instance matches $lane_pattern"
}

# REGISTER DEPTH
proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc net_level {net lane} {
  global lane_of
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![dict exists $lane_of $driver] || [dict get $lane_of $driver] != $lane} { return 0 }
    if {[is_register $driver]} { return [register_stage $driver] }
    return [cell_level $driver]
  }
  return 0
}

proc cell_level {inst} {
  global level lane_of
  if {[info exists level($inst)]} { return $level($inst) }
  set level($inst) 0
  set deepest 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set deepest [expr {max($deepest, [net_level [$iterm getNet] [dict get $lane_of $inst]])}]
  }
  set level($inst) $deepest
  return $deepest
}

proc register_stage {inst} {
  global level lane_of
  if {[info exists level($inst)]} { return $level($inst) }
  set level($inst) 0
  set data [$inst findITerm D]
  set stage [expr {1 + [net_level [$data getNet] [dict get $lane_of $inst]]}]
  set level($inst) $stage
  return $stage
}

array set stages {}
dict for {inst lane} $::lane_of {
  if {[is_register $inst]} {
    set stage [register_stage $inst]
    set stages($lane) [expr {max([info exists stages($lane)] ? $stages($lane) : 1, $stage)}]
  } else {
    set stage [expr {[cell_level $inst] + 1}]
  }
  dict set stage_of $inst $stage
}

# AREA PER LANE
dict for {inst lane} $::lane_of {
  dict set stage_of $inst [expr {min([dict get $stage_of $inst], $stages($lane))}]
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set lane_area($lane) [expr {([info exists lane_area($lane)] ? $lane_area($lane) : 0.0) + $area}]
}

# BAND GEOMETRY
# The bands split the run between the banks (west) and the ROB (east) into one per lane, in lane order.
# Each lane's fence is as tall as its area needs at the lane density, centred on the core's height.
set bank_x1 $core_x0
set rob_x0 $core_x1
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  switch [$master getName] {
    fakeram_256x128 { set rob_x0 [expr {min($rob_x0, [$box xMin] - $halo)}] }
    fakeregfile_128x64 { set bank_x1 [expr {max($bank_x1, [$box xMax] + $halo)}] }
  }
}
set lanes [llength [array names stages]]
set band_width [expr {($rob_x0 - $bank_x1) / double($lanes)}]
set core_yc [expr {($core_y0 + $core_y1) / 2}]

proc snap_row {y} {
  return [expr {$::core_y0 + round(double($y - $::core_y0) / $::row_height) * $::row_height}]
}

foreach lane [lsort -integer [array names stages]] {
  set x0 [expr {round($bank_x1 + $lane * $band_width) + $gutter}]
  set x1 [expr {round($bank_x1 + ($lane + 1) * $band_width) - $gutter}]
  set height [expr {$lane_area($lane) / $lane_density / ($x1 - $x0)}]
  set y0 [snap_row [expr {$core_yc - $height / 2}]]
  set y1 [snap_row [expr {$core_yc + $height / 2}]]

  set name "lane${lane}"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group($lane) [odb::dbGroup_create $region $name]
  puts [format "lane_bands: %s %.2f %.2f %.2f %.2f, %d stages" $name [expr {$x0 / double($dbu)}] \
    [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $stages($lane)]
}

dict for {inst lane} $::lane_of {
  $group($lane) addInst $inst
  odb::dbIntProperty_create $inst bgu_lane_stage [dict get $stage_of $inst]
}
