# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and Vt. The synchronizers' first stages stay plain, so that
# no chain passes through them, and the reset synchronizers' flops have no scan twin with a clear.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_enable] getNet]
set first_stage {_sync[^/]*/meta}
set swapped 0
set kept 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(S?L)$} $master_name -> drive flavour]} continue
  set name [$inst getName]
  if {[regexp $first_stage $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "scan_swap: $swapped flops swapped to SDFH, $kept synchronizer first stages kept"
