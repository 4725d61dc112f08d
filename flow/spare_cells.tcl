# SPARE CELLS
# Clusters of spare gates, registers and a clock gate are spread over each unit's cells as global placement left
# them, more of them in the control units (doc/plan.rst, Spare cells). A cluster takes two rows at a free place
# found by query, and is fixed there, so that every later step places around it.
set block [ord::get_db_block]
set db [ord::get_db]
set ::dbu [$block getDefUnits]

set cluster_rows {
  {SDFHx1 reg_0 SDFHx1 reg_1 ICGx1 icg TIELOx1 tie}
  {INVx1 inv_0 INVx1 inv_1 NAND2x1 nand2_0 NAND2x1 nand2_1 NOR2x1 nor2_0 NOR2x1 nor2_1 AOI21x1 aoi21 OAI21x1 oai21
   AOI22x1 aoi22 OAI22x1 oai22 AO22x1 ao22 BUFx2 buf_2 BUFx4 buf_4}
}
set clusters {u_sorter sorter 7 u_writeback writeback 7 u_fetch fetch 5 u_regs regs 5 u_gather gather 3 u_rob rob 3
  {g_lane\[0\].u_lane} lane0 1 {g_lane\[1\].u_lane} lane1 1 {g_lane\[2\].u_lane} lane2 1 {g_lane\[3\].u_lane} lane3 1}

proc master {name} {
  set found [[ord::get_db] findMaster ${name}_ASAP7_75t_L]
  if {$found eq "NULL"} { utl::error FLW 920 "spare_cells: no master $name" }
  return $found
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# ROWS AND FIXED CELLS
# Rows are indexed by their y, each with its stretches; fixed cells and macros are kept as taken x ranges per row.
set ::row_height 0
set ::rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  dict lappend ::rows $y [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [lindex [$row getOrigin] 0]]
  set ::row_height [expr {[$box yMax] - $y}]
}
set ::row_ys [lsort -integer [dict keys $::rows]]

proc take {x0 y0 x1 y1} {
  foreach y $::row_ys {
    if {$y >= $y1 || $y + $::row_height <= $y0} continue
    dict lappend ::taken $y [list $x0 $x1]
  }
}

set ::taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] && ![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Lane fences: a lane's cluster stays inside its own fence, and no other cluster enters one
set ::fences [dict create]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    dict lappend ::fences [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc row_free {y x0 x1} {
  if {![dict exists $::rows $y]} { return 0 }
  set inside 0
  foreach stretch [dict get $::rows $y] {
    lassign $stretch low high
    if {$x0 >= $low && $x1 <= $high} { set inside 1 }
  }
  if {!$inside} { return 0 }
  if {[dict exists $::taken $y]} {
    foreach range [dict get $::taken $y] {
      lassign $range low high
      if {$x0 < $high && $x1 > $low} { return 0 }
    }
  }
  return 1
}

proc fence_allows {fence x0 y0 x1 y1} {
  dict for {name boxes} $::fences {
    foreach box $boxes {
      lassign $box low_x low_y high_x high_y
      set overlaps [expr {$x0 < $high_x && $x1 > $low_x && $y0 < $high_y && $y1 > $low_y}]
      set within [expr {$x0 >= $low_x && $x1 <= $high_x && $y0 >= $low_y && $y1 <= $high_y}]
      if {$name eq $fence && $within} { return 1 }
      if {$name ne $fence && $overlaps} { return 0 }
    }
  }
  return [expr {$fence eq ""}]
}

# The nearest free place for a block of row_count rows and the given width, searched outwards from the target
proc free_place {target_x target_y width row_count fence} {
  set span [expr {$row_count * $::row_height}]
  set step [expr {round(0.216 * $::dbu)}]
  for {set radius 0} {$radius <= 40} {incr radius} {
    for {set dy [expr {-$radius}]} {$dy <= $radius} {incr dy} {
      for {set dx [expr {-$radius}]} {$dx <= $radius} {incr dx} {
        if {abs($dx) != $radius && abs($dy) != $radius} continue
        set y [expr {$target_y + $dy * $::row_height}]
        set index [lsearch -sorted -integer -bisect $::row_ys $y]
        if {$index < 0} continue
        set y [lindex $::row_ys $index]
        set stretch [lindex [dict get $::rows $y] 0]
        lassign $stretch low high orient site origin
        set x [expr {$target_x + $dx * 4 * $step}]
        set x [expr {$origin + (($x - $origin) / $site) * $site}]
        set free 1
        for {set row 0} {$row < $row_count} {incr row} {
          if {![row_free [expr {$y + $row * $::row_height}] $x [expr {$x + $width}]]} { set free 0 }
        }
        if {$free && [fence_allows $fence $x $y [expr {$x + $width}] [expr {$y + $span}]]} {
          return [list $x $y]
        }
      }
    }
  }
  return {}
}

proc put {inst x y} {
  set stretch [lindex [dict get $::rows $y] 0]
  $inst setOrient [lindex $stretch 2]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# TIE NETS
# Spare inputs hang on their cluster's tie cell. The net and the cells are dont_touch, so that no repair buffers
# them, resizes them or takes them away. Global connection skips dont_touch cells, so supplies are joined here.
set scan_enable [[$block findBTerm scan_enable] getNet]
set listing [open $::env(OWN_REPORTS)/spare_cells.txt w]
set registers 0
set cells 0
foreach {unit label count} $clusters {
  set points {}
  set flops {}
  set fence ""
  foreach inst [$block getInsts] {
    if {[string first "$unit/" [$inst getName]] != 0 || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    lappend points [list $x $y]
    if {[$inst getGroup] ne "NULL"} { set fence [[$inst getGroup] getName] }
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend flops [list $x $y [[$inst findITerm CLK] getNet]]
    }
  }
  if {[llength $points] < $count || [llength $flops] == 0} {
    utl::error FLW 921 "spare_cells: $unit has [llength $points] cells and [llength $flops] registers"
  }

  # One cluster in each of count equal shares of the unit's cells, ordered west to east
  set points [lsort -integer -index 0 $points]
  set share [expr {[llength $points] / $count}]
  for {set cluster 0} {$cluster < $count} {incr cluster} {
    set group [lrange $points [expr {$cluster * $share}] [expr {($cluster + 1) * $share - 1}]]
    set target_x [median [lmap point $group {lindex $point 0}]]
    set target_y [median [lmap point $group {lindex $point 1}]]

    # The register port's last cluster sits among its reg_clk registers
    if {$unit eq "u_regs" && $cluster == $count - 1} {
      set port_flops [lsearch -all -inline -index 2 $flops [[$block findBTerm reg_clk] getNet]]
      if {[llength $port_flops] == 0} {
        utl::error FLW 925 "spare_cells: no register of $unit on reg_clk"
      }
      set target_x [median [lmap flop $port_flops {lindex $flop 0}]]
      set target_y [median [lmap flop $port_flops {lindex $flop 1}]]
    }

    # The free-running clock of the nearest twenty registers of the unit
    # A spare register behind a unit's clock gate holds its state while the gate is off, which leaves its next
    # state undecided in the equivalence proof, so it takes the clock from ahead of every gate. A fix that needs a
    # gated register uses the cluster's spare clock gate.
    set nearest [lrange [lsort -integer -index 0 [lmap flop $flops {
      list [expr {abs([lindex $flop 0] - $target_x) + abs([lindex $flop 1] - $target_y)}] [lindex $flop 2]
    }]] 0 19]
    set votes [dict create]
    foreach entry $nearest { dict incr votes [[lindex $entry 1] getName] }
    set clock_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    set clock_net [$block findNet $clock_name]
    for {set level 0} {$level < 8} {incr level} {
      set gate ""
      foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          set gate [$iterm getInst]
        }
      }
      if {$gate eq ""} break
      set clock_net [[$gate findITerm CLK] getNet]
    }
    set clock_name [$clock_net getName]

    set width 0
    foreach row $cluster_rows {
      set row_width 0
      foreach {cell role} $row { incr row_width [[master $cell] getWidth] }
      set width [expr {max($width, $row_width)}]
    }
    set place [free_place $target_x $target_y $width [llength $cluster_rows] $fence]
    if {$place eq ""} {
      utl::error FLW 922 "spare_cells: no free place for cluster $cluster of $unit near ($target_x, $target_y)"
    }
    lassign $place x0 y0
    take $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + [llength $cluster_rows] * $::row_height}]

    set prefix "spare_${label}_${cluster}"
    set tie_net [odb::dbNet_create $block "${prefix}_tie_net"]
    set y $y0
    foreach row $cluster_rows {
      set x $x0
      foreach {cell role} $row {
        set inst [odb::dbInst_create $block [master $cell] "${prefix}_$role"]
        put $inst $x $y
        puts $listing "[$inst getName] [[$inst getMaster] getName] $x $y $prefix"
        incr x [[$inst getMaster] getWidth]
        incr cells
        if {$fence ne ""} { [$block findGroup $fence] addInst $inst }
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {[$iterm getSigType] in {POWER GROUND}} {
            $iterm connect [$block findNet [dict get {POWER VDD GROUND VSS} [$iterm getSigType]]]
            continue
          }
          if {$cell eq "TIELOx1"} {
            $iterm connect $tie_net
          } elseif {$cell eq "SDFHx1" && $pin eq "QN"} {
            $iterm connect [odb::dbNet_create $block "[$inst getName]_scan"]
          } elseif {[$iterm isOutputSignal]} {
            continue
          } elseif {$cell eq "SDFHx1" && $pin eq "CLK"} {
            $iterm connect $clock_net
          } elseif {$cell eq "SDFHx1" && $pin eq "SE"} {
            $iterm connect $scan_enable
          } elseif {$cell eq "SDFHx1" && $pin eq "SI"} {
            continue
          } else {
            $iterm connect $tie_net
          }
        }

        # The registers stay free of dont_touch, so that the tree builder and the scan stitch can connect them
        if {$cell eq "SDFHx1"} {
          incr registers
        } else {
          $inst setDoNotTouch 1
        }
      }
      incr y $::row_height
    }
    $tie_net setDoNotTouch 1
    puts "spare_cells: $prefix at ([expr {double($x0) / $::dbu}], [expr {double($y0) / $::dbu}]) um, registers on $clock_name"
  }
}

# REVISION FIELD
# Each version bit's tie cell of the RTL gets the opposite tie cell beside it, both fixed, so that a change of
# value is a change of wires and vias only.
set revision 0
foreach inst [$block getInsts] {
  if {![regexp {^u_regs/u_revision/gen_bit\\?\[([0-9])\\?\]\.gen_(high|low)\.u_tie$} [$inst getName] -> bit level]} continue
  set opposite [expr {$level eq "high" ? "TIELOx1" : "TIEHIx1"}]
  set width [expr {[[$inst getMaster] getWidth] + [[master $opposite] getWidth]}]
  lassign [$inst getLocation] target_x target_y
  set place [free_place $target_x $target_y $width 1 ""]
  if {$place eq ""} {
    utl::error FLW 923 "spare_cells: no free place beside [$inst getName]"
  }
  lassign $place x y
  take $x $y [expr {$x + $width}] [expr {$y + $::row_height}]
  put $inst $x $y

  # The floorplan's supply connection skips dont_touch cells, so the field's own cells are joined here
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      $iterm connect [$block findNet [dict get {POWER VDD GROUND VSS} [$iterm getSigType]]]
    }
  }
  $inst setDoNotTouch 1
  set spare [odb::dbInst_create $block [master $opposite] "spare_revision_$bit"]
  foreach iterm [$spare getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      $iterm connect [$block findNet [dict get {POWER VDD GROUND VSS} [$iterm getSigType]]]
    }
  }
  put $spare [expr {$x + [[$inst getMaster] getWidth]}] $y
  puts $listing "[$spare getName] [[$spare getMaster] getName] [join [$spare getLocation]] revision"
  $spare setDoNotTouch 1
  incr revision
  incr cells
}
close $listing
if {$revision != 8} {
  utl::error FLW 924 "spare_cells: $revision of 8 revision tie cells found"
}
puts "spare_cells: $cells spare cells, $registers of them registers, and 8 revision bits fixed in place"
