# LANE STAGE ORDER
# Inside each lane's fence the placed cells keep their rows, and their x positions are dealt out again in
# stage order: the westmost to the taps, nearest the banks, the eastmost to the write register, nearest the
# ROB. Within a stage the logic comes before its registers. The set of locations is unchanged, so density
# stays as global placement left it.
set block [ord::get_db_block]
set lanes [dict create]
foreach inst [$block getInsts] {
  set stage [odb::dbIntProperty_find $inst bgu_lane_stage]
  if {$stage eq "NULL"} continue
  set group [$inst getGroup]
  if {$group eq "NULL"} continue
  lassign [$inst getLocation] x y
  set rank [expr {2 * [$stage getValue] + [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]}]
  dict lappend lanes [$group getName] [list $rank $x $inst]
}

dict for {lane cells} $lanes {
  set columns [lsort -integer [lmap cell $cells { lindex $cell 1 }]]
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $cells]]
  foreach cell $ordered column $columns {
    set inst [lindex $cell 2]
    $inst setLocation $column [lindex [$inst getLocation] 1]
  }
  puts "lane_order: $lane [llength $cells] cells in stage order"
}
