# LIBRARIES AND LAYOUT
source $::env(VIEW_PLATFORM)/liberty_suppressions.tcl
foreach library $::env(VIEW_LIBS) {
  if {![file readable $library]} {
    puts "reset_ports: ERROR no Liberty $library"
    exit 1
  }
  read_liberty $library
}
read_db $::env(VIEW_DB)
if {![file readable $::env(VIEW_SPEF)]} {
  puts "reset_ports: ERROR no parasitics $::env(VIEW_SPEF)"
  exit 1
}
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BGU_ROOT)/constraints/bgu_func.sdc

# SYNCHRONIZER TO THE HANDSHAKE OUTPUTS
# The interface's reset promise at the third clk edge needs these paths to keep the clear-to-output time of
# the synchronizer (about 10 ps more than its clock-to-output) as slack beyond their port budget.
set required_ps $::env(RESET_PORT_SLACK_PS)
set launch [get_pins -quiet {u_core_reset_sync/held$_DFF_PN0_/CLK}]
if {[llength $launch] != 1} {
  puts "reset_ports: ERROR no clock pin of the synchronizer's output flop"
  exit 1
}
set failed 0
foreach port {entry_tready mem_arvalid mem_rready bev_valid} {
  set paths [find_timing_paths -from $launch -to [get_ports $port] -path_delay max]
  if {[llength $paths] == 0} {
    puts "reset_ports: ERROR no timed path from the synchronizer to $port"
    set failed 1
    continue
  }
  set slack_ps [get_property [lindex $paths 0] slack]
  set verdict [expr {$slack_ps >= $required_ps ? "ok" : "FAIL"}]
  if {$verdict ne "ok"} { set failed 1 }
  puts [format "reset_ports: %-13s %8.1f ps (at least %g) %s" $port $slack_ps $required_ps $verdict]
  puts [format "FIGURE reset_port_slack_%s_ps %.1f" $port $slack_ps]
}
report_checks -from $launch -to [get_ports {entry_tready mem_arvalid mem_rready bev_valid}] -path_delay max -format full_clock_expanded
if {$failed} {
  puts "reset_ports: FAIL"
  exit 1
}
puts "reset_ports: PASS"
