# CLOCK TREE REPORT
# Insertion delay and skew at the register clock pins of each clock and corner, and the spread of the port
# registers around the mean arrival, from the latencies that the port budgets use.
source /opt/signoff/sdc.tcl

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
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      dict set means $clock $corner $mean
      puts $report [format "%-8s %-6s %6d %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $values] \
        [expr {1e12 * $low}] [expr {1e12 * $mean}] [expr {1e12 * $high}] [expr {1e12 * ($high - $low)}]]
      puts [format "FIGURE clock_%s_%s_insertion_ps %.1f" $clock $corner [expr {1e12 * $mean}]]
      puts [format "FIGURE clock_%s_%s_skew_ps %.1f" $clock $corner [expr {1e12 * ($high - $low)}]]
    }
  }

  # Port registers
  # One path for each register that an input reaches and for each output, as the budgets time them
  puts $report ""
  puts $report [format "%-8s %-6s %6s %12s %12s" clock corner pins early_ps late_ps]
  set inputs [lsearch -all -inline -not -glob [all_inputs] *clk*]
  set register_pins {}
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend register_pins [get_property $path_end endpoint]
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend register_pins [get_property $path_end startpoint]
  }
  set spread {}
  foreach register_pin $register_pins {
    foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $register_pin] -filter "is_clock==1"] {
      dict for {clock pins} $latencies {
        if {![dict exists $pins $pin]} continue
        dict for {corner seconds} [dict get $pins $pin] {
          dict lappend spread [list $clock $corner] [expr {$seconds - [dict get $means $clock $corner]}]
        }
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
  close $report
}
