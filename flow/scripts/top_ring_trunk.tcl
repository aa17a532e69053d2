# ring_clk trunk of sgu_top, built before global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ring_buffer_cell BUFx16f_ASAP7_75t_L
set longest_trunk_segment 150.0

# Slice ring_clk pins
set ring_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sgu_slice"} {
    continue
  }
  set box [[$inst findITerm ring_clk] getBBox]
  dict set ring_pins [$inst getName] [list \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
if {[dict size $ring_pins] != 8} {
  utl::error FLW 960 "ring trunk: found [dict size $ring_pins] slices instead of 8"
}

proc ring_pin_mean {pins names axis} {
  set values [lmap name $names {lindex [dict get $pins $name] $axis}]
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Branch points
# The slices' ring_clk pins lie on their spine edges, so the trunk has the H-tree's shape one level
# lower: quarter points midway between the pins of columns 0 and 1 (west) and 2 and 3 (east), and row
# points on each row's pin line, from where a buffer drives the two pins beside it.
set south {u_slice_s0 u_slice_s1 u_slice_s2 u_slice_s3}
set north {u_slice_n0 u_slice_n1 u_slice_n2 u_slice_n3}
set ring_row_y(s) [ring_pin_mean $ring_pins $south 1]
set ring_row_y(n) [ring_pin_mean $ring_pins $north 1]
set ring_spine_y [expr {($ring_row_y(s) + $ring_row_y(n)) / 2}]
set ring_centre_x [ring_pin_mean $ring_pins [concat $south $north] 0]
set ring_quarter_x(w) [ring_pin_mean $ring_pins {u_slice_s0 u_slice_s1 u_slice_n0 u_slice_n1} 0]
set ring_quarter_x(e) [ring_pin_mean $ring_pins {u_slice_s2 u_slice_s3 u_slice_n2 u_slice_n3} 0]
set ring_root_x 2.0

# Placement of a trunk buffer
# Each buffer takes the free site nearest to its point, counted in x and y, and is fixed there. The
# H-tree's own buffers stand on several of these points already, so a ring buffer moves to the next
# row or site, which shifts its pins by about a micron.
proc ring_place_fixed {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  set width [$master getWidth]
  set x_dbu [expr {round($x * $dbu) - $width / 2}]
  set y_dbu [expr {round($y * $dbu) - [$master getHeight] / 2}]

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs([$box yMin] - $y_dbu)}]
    if {$distance <= 5 * $dbu} {
      lappend rows [list $distance $row]
    }
  }
  set taken {}
  foreach other [$block getInsts] {
    if {$other ne $inst && [$other isPlaced] && ![[$other getMaster] isBlock]} {
      set box [$other getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  set best {}
  foreach candidate [lsort -integer -index 0 $rows] {
    lassign $candidate distance row
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set start [expr {[$box xMin] + round(($x_dbu - [$box xMin]) / double($site)) * $site}]
    set spans [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
    for {set step 0} {$step < 400} {incr step} {
      set offset [expr {($step + 1) / 2 * ($step % 2 ? 1 : -1) * $site}]
      set left [expr {$start + $offset}]
      if {$left < [$box xMin] || $left + $width > [$box xMax]} {
        continue
      }
      set free 1
      foreach span $spans {
        if {[lindex $span 1] > $left && [lindex $span 0] < $left + $width} {
          set free 0
          break
        }
      }
      if {$free} {
        set cost [expr {abs($left - $x_dbu) + $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $left [$box yMin] [$row getOrient]]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 961 "ring trunk: no free site near [$inst getName] at ($x, $y)"
  }
  lassign $best cost left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
}

# insert_buffer appends a number to the names it is given, so the buffer and its net are renamed.
proc ring_insert {cell name x y loads args} {
  set block [ord::get_db_block]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name $name {*}$args]
  set inst [$block findInst [get_full_name $buffer]]
  $inst rename $name
  [[$inst findITerm Y] getNet] rename ${name}_net
  ring_place_fixed $inst $x $y
  return $inst
}

# Rows, quarters and centre
foreach side {w e} {
  set columns [expr {$side eq "w" ? {0 1} : {2 3}}]
  foreach row {s n} {
    set loads [lmap column $columns {get_pins u_slice_$row$column/ring_clk}]
    ring_insert $ring_buffer_cell ring_trunk_row_$side$row $ring_quarter_x($side) $ring_row_y($row) $loads
  }
  ring_insert $ring_buffer_cell ring_trunk_quarter_$side $ring_quarter_x($side) $ring_spine_y \
    [get_pins [list ring_trunk_row_${side}s/A ring_trunk_row_${side}n/A]]
}
ring_insert $ring_buffer_cell ring_trunk_centre $ring_centre_x $ring_spine_y \
  [get_pins {ring_trunk_quarter_w/A ring_trunk_quarter_e/A}]

# Trunk, from the centre back to the pin
set segments [expr {int(ceil(($ring_centre_x - $ring_root_x) / $longest_trunk_segment))}]
set downstream [get_pins ring_trunk_centre/A]
for {set segment 1} {$segment < $segments} {incr segment} {
  set x [expr {$ring_centre_x - $segment * ($ring_centre_x - $ring_root_x) / $segments}]
  ring_insert $ring_buffer_cell ring_trunk_$segment $x $ring_spine_y $downstream
  set downstream [get_pins ring_trunk_$segment/A]
}

# Top branch
# The ring controller, the only user of ring_clk in the top, stands at the west end, so its branch
# leaves at the root. The clock tree step builds it, and the post-tree script delays it to the slices'
# ring register arrival.
set ring_port_net [[$block findBTerm ring_clk] getNet]
set top_loads {}
foreach iterm [$ring_port_net getITerms] {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[[$iterm getMTerm] getIoType] eq "INPUT" && $name ne "[get_full_name $downstream]"} {
    lappend top_loads [get_pins $name]
  }
}
if {[llength $top_loads] == 0} {
  utl::error FLW 962 "ring trunk: ring_clk reaches no register of the top"
}
ring_insert $ring_buffer_cell ring_top_branch [expr {$ring_root_x + 3.0}] $ring_spine_y $top_loads -load_pins_on_diff_nets
[[[$block findInst ring_top_branch] findITerm Y] getNet] rename ring_top
ring_insert $ring_buffer_cell ring_trunk_root $ring_root_x $ring_spine_y [concat $downstream [get_pins ring_top_branch/A]]

# Repair and buffer removal leave the trunk alone. The top branch's net stays free for the clock tree step.
foreach inst [$block getInsts] {
  if {[string match ring_trunk_* [$inst getName]] || [$inst getName] eq "ring_top_branch"} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match ring_trunk_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

puts "ring_clk trunk as placed (um)"
set trunk_names {}
foreach inst [$block getInsts] {
  if {[string match ring_trunk_* [$inst getName]] || [$inst getName] eq "ring_top_branch"} {
    lappend trunk_names [$inst getName]
  }
}
foreach name [lsort $trunk_names] {
  set box [[$block findInst $name] getBBox]
  puts [format "  %-22s (%8.3f, %8.3f)" $name \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
dict for {name xy} $ring_pins {
  puts [format "  %-22s (%8.3f, %8.3f)" $name/ring_clk {*}$xy]
}
