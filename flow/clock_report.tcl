# CLOCK TREE REPORT
# Insertion delay and skew at the register clock pins of each clock and corner, and the spread of the port
# registers around the mean arrival, from the latencies that the port budgets use.
source /opt/signoff/sdc.tcl

# Clock pins of the registers that an input reaches and of every register that reaches an output
# Each output counts all its launching registers, since the worst of them changes as the tree is repaired.
proc port_register_clock_pins {} {
  set inputs [lsearch -all -inline -not -glob [all_inputs] *clk*]
  set register_pins {}
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend register_pins [get_property $path_end endpoint]
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    lappend register_pins [get_property $path_end startpoint]
  }
  # Sorted by name, since the pin handles order by address, which differs from run to run
  set clock_pins {}
  foreach register_pin $register_pins {
    foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $register_pin] -filter "is_clock==1"] {
      dict set clock_pins [get_full_name $pin] $pin
    }
  }
  return [lmap name [lsort [dict keys $clock_pins]] {dict get $clock_pins $name}]
}

proc clock_report {file_name} {
  set latencies [::clock_arrival::latencies]
  set report [open $file_name w]
  puts $report [format "%-8s %-6s %6s %9s %9s %9s %9s" clock corner sinks min_ps mean_ps max_ps skew_ps]
  set means {}
  dict for {clock pins} $latencies {
    set by_corner {}
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners { dict lappend by_corner $corner $seconds }
    }
    dict for {corner values} $by_corner {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}[lsort -real $values]] / [llength $values]}]
      dict set means $clock $corner $mean
      puts $report [format "%-8s %-6s %6d %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $values] \
        [expr {1e12 * $low}] [expr {1e12 * $mean}] [expr {1e12 * $high}] [expr {1e12 * ($high - $low)}]]
      puts [format "FIGURE clock_%s_%s_insertion_ps %.1f" $clock $corner [expr {1e12 * $mean}]]
      puts [format "FIGURE clock_%s_%s_skew_ps %.1f" $clock $corner [expr {1e12 * ($high - $low)}]]
    }
  }

  # Port registers
  puts $report ""
  puts $report [format "%-8s %-6s %6s %12s %12s" clock corner pins early_ps late_ps]
  set spread {}
  foreach pin [port_register_clock_pins] {
    dict for {clock pins} $latencies {
      if {![dict exists $pins $pin]} continue
      dict for {corner seconds} [dict get $pins $pin] {
        dict lappend spread [list $clock $corner] [expr {$seconds - [dict get $means $clock $corner]}]
      }
    }
  }
  dict for {key offsets} $spread {
    lassign $key clock corner
    set early [tcl::mathfunc::min {*}$offsets]
    set late [tcl::mathfunc::max {*}$offsets]
    puts $report [format "%-8s %-6s %6d %12.1f %12.1f" $clock $corner [llength $offsets] [expr {1e12 * $early}] [expr {1e12 * $late}]]
    puts [format "FIGURE port_register_spread_%s_%s_ps %.1f %.1f" $clock $corner [expr {1e12 * $early}] [expr {1e12 * $late}]]
  }

  # Leaf slew
  # Worst clock-pin slew of each leaf net at each corner, with its margin to the sign-off limit of 60 ps
  # (judged at TT, which lies between the two corners here)
  set worst {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set net [get_full_name [get_nets -of_objects $pin]]
    foreach corner [sta::scenes] {
      set slew [$vertex slew_scenes_string rise [list [sta::find_scene $corner]] max 0 4]
      if {![dict exists $worst $net $corner] || $slew > [dict get $worst $net $corner]} {
        dict set worst $net $corner $slew
      }
    }
  }
  set corners [sta::scenes]
  set first [lindex $corners 0]
  puts $report ""
  puts $report [format "%-72s %s" leaf [join [lmap corner $corners {format "%8s %7s" ${corner}_ps margin}]]]
  set leaves [lsort -real -decreasing -index 1 [lmap net [dict keys $worst] {list $net [dict get $worst $net $first]}]]
  foreach leaf [lrange $leaves 0 19] {
    set net [lindex $leaf 0]
    set cells [lmap corner $corners {set slew [dict get $worst $net $corner]; format "%8.1f %7.1f" $slew [expr {60.0 - $slew}]}]
    puts $report [format "%-72s %s" $net [join $cells]]
  }
  foreach corner $corners {
    set slews [lmap net [dict keys $worst] {dict get $worst $net $corner}]
    set over [llength [lsearch -all -inline -real -exact [lmap slew $slews {expr {$slew > 60.0}}] 1]]
    puts $report [format "%s: %d leaves, worst %.1f ps, %d over 60 ps" $corner [llength $slews] [tcl::mathfunc::max {*}$slews] $over]
    puts [format "FIGURE clock_leaf_slew_%s_ps %.1f" $corner [tcl::mathfunc::max {*}$slews]]
    puts [format "FIGURE clock_leaves_over_60ps_%s %d" $corner $over]
  }
  close $report
}
