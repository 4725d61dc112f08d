# SCAN CHAINS BY CLOCK LEAF
# Placement stitched each chain as a snake through 20-um columns. A hop between registers of two leaves sees
# their skew, and such hops took nearly all the hold buffers (runs/13_closure.rst), while hops inside one
# leaf took none. Each chain keeps its registers, in the same snake, but takes every leaf's registers in one
# run, at the place where the snake first meets that leaf.
# The first and last registers of a chain time against the scan ports, whose budgets count from the mean
# clock arrival. In run 18 the snake began in a leaf clocked 86 ps after the mean, and scan_in[1] missed
# hold at sign-off by 24 ps. Each chain now begins with the run of its leaf nearest the mean arrival at the
# slow corner and ends with the next nearest. The caller has built the tree and estimated parasitics.
set block [ord::get_db_block]

# {register instance name: {clock seconds}} at the slow corner, and each clock's mean
set arrival {}
set mean_arrival {}
dict for {clock pins} [::clock_arrival::latencies] {
  set times {}
  dict for {pin corners} $pins {
    if {![dict exists $corners slow]} continue
    dict set arrival [[[sta::sta_to_db_pin $pin] getInst] getName] [list $clock [dict get $corners slow]]
    lappend times [dict get $corners slow]
  }
  if {[llength $times]} { dict set mean_arrival $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] }
}
if {[dict size $arrival] == 0} {
  utl::error FLW 912 "scan_restitch: no clock arrival at the slow corner"
}

# The nets that a register output reaches through repair buffers
proc buffered_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets] && $i < 64} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

proc chain_flops {block chain} {
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next "NULL"
    foreach reached [buffered_nets $net] {
      foreach iterm [$reached getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq "NULL"} break
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

for {set chain 0} {$chain < 4} {incr chain} {
  set flops [chain_flops $block $chain]
  set out_buffer [$block findInst "scan_out_buffer_$chain"]
  if {[[$out_buffer findITerm A] getNet] ni [buffered_nets [[[lindex $flops end] findITerm QN] getNet]]} {
    utl::error FLW 911 "scan_restitch: chain $chain does not end at its scan_out buffer"
  }

  # Leaves in the order the snake meets them
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set distance {}
  dict for {leaf insts} $leaves {
    set sum 0.0
    foreach inst $insts {
      set name [$inst getName]
      if {![dict exists $arrival $name]} { utl::error FLW 913 "scan_restitch: no clock arrival at $name" }
      lassign [dict get $arrival $name] clock seconds
      set sum [expr {$sum + $seconds}]
    }
    lappend distance [list $leaf [expr {abs($sum / [llength $insts] - [dict get $mean_arrival $clock])}]]
  }
  set nearest [lmap pair [lsort -real -index 1 $distance] { lindex $pair 0 }]
  set head [lindex $nearest 0]
  set tail [expr {[llength $nearest] > 1 ? [lindex $nearest 1] : ""}]
  set order [dict get $leaves $head]
  dict for {leaf insts} $leaves {
    if {$leaf ne $head && $leaf ne $tail} { lappend order {*}$insts }
  }
  if {$tail ne ""} { lappend order {*}[dict get $leaves $tail] }

  # Port buffer
  # The stitch takes scan_in straight to the first flop. Sign-off wants a cell between a port and its logic,
  # and without one the port's hold path has no cell delay at all (scan_in[1], run 22).
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {[[[lindex $flops 0] findITerm SI] getNet] eq $port_net} {
    set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$chain"]
    set buffered [odb::dbNet_create $block "scan_in_buffer_${chain}_net"]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$port_buffer findITerm A] connect $port_net
    [$port_buffer findITerm Y] connect $buffered
    set box [$port getBBox]
    $port_buffer setLocation [$box xMin] [$box yMin]
    $port_buffer setPlacementStatus PLACED
    puts "scan_restitch: scan_in\[$chain\] buffered by [$port_buffer getName]"
  }

  set previous [[[lindex $flops 0] findITerm SI] getNet]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set buffer_input [$out_buffer findITerm A]
  $buffer_input disconnect
  $buffer_input connect $previous
  $out_buffer setLocation {*}[[lindex $order end] getLocation]
  puts [format "scan_restitch: chain %d has %d flops in %d leaf runs, from %s to %s, %.1f and %.1f ps from the mean" \
    $chain [llength $order] [dict size $leaves] $head $tail [expr {1e12 * [lindex $distance [lsearch -exact -index 0 $distance $head] 1]}] \
    [expr {$tail eq "" ? 0.0 : 1e12 * [lindex $distance [lsearch -exact -index 0 $distance $tail] 1]}]]
}
