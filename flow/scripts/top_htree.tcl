# Clock H-tree of sgu_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_cell BUFx16f_ASAP7_75t_L
set longest_trunk_segment 150.0

proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Slice clk pins
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sgu_slice"} {
    continue
  }
  set box [[$inst findITerm clk] getBBox]
  dict set pins [$inst getName] [list \
    [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc pin_x {pins names} {
  return [mean [lmap name $names {lindex [dict get $pins $name] 0}]]
}
proc pin_y {pins names} {
  return [mean [lmap name $names {lindex [dict get $pins $name] 1}]]
}

# Branch points
# The trunk runs on the spine centre line, halfway between the two rows of clk pins. The quarter points
# lie midway between the pins of columns 0 and 1 (west) and 2 and 3 (east), and the row points on each
# row's pin line above and below them.
set south {u_slice_s0 u_slice_s1 u_slice_s2 u_slice_s3}
set north {u_slice_n0 u_slice_n1 u_slice_n2 u_slice_n3}
set spine_y [expr {([pin_y $pins $south] + [pin_y $pins $north]) / 2}]
set centre_x [pin_x $pins [concat $south $north]]
set quarter_x(w) [pin_x $pins {u_slice_s0 u_slice_s1 u_slice_n0 u_slice_n1}]
set quarter_x(e) [pin_x $pins {u_slice_s2 u_slice_s3 u_slice_n2 u_slice_n3}]
set row_y(s) [pin_y $pins $south]
set row_y(n) [pin_y $pins $north]

puts "H-tree branch points (um)"
puts [format "  %-22s (%8.3f, %8.3f)" "west pin" 0.0 $spine_y]
puts [format "  %-22s (%8.3f, %8.3f)" "centre" $centre_x $spine_y]
foreach side {w e} {
  puts [format "  %-22s (%8.3f, %8.3f)" "quarter $side" $quarter_x($side) $spine_y]
  foreach row {s n} {
    puts [format "  %-22s (%8.3f, %8.3f)" "row $side$row" $quarter_x($side) $row_y($row)]
  }
}
dict for {name xy} $pins {
  puts [format "  %-22s (%8.3f, %8.3f)" "$name/clk" {*}$xy]
}

# Clock pin
# It enters on M6 at the spine centre line, where the trunk starts.
place_pin -pin_name clk -layer M6 -location [list 0 $spine_y] -pin_size {0.4 0.032} -force_to_die_boundary

# Buffers
# Buffers stand at the pin, along the trunk, at the centre, at the two quarter points and at the four row
# points. Each buffer takes the nearest legal site to its point and is fixed there, so placement and
# repair leave the tree as built.
proc place_fixed {name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set x_dbu [expr {round($x * $dbu) - [$master getWidth] / 2}]
  set y_dbu [expr {round($y * $dbu) - [$master getHeight] / 2}]
  # The channels between slices have no rows, so a row point takes the nearest row that spans its x,
  # which lies in the spine. Both pins of a row buffer stay equally far from it.
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x_dbu < [$box xMin] || $x_dbu + [$master getWidth] > [$box xMax]} {
      continue
    }
    lappend rows [list [expr {abs([$box yMin] - $y_dbu)}] $row]
  }
  foreach candidate [lrange [lsort -integer -index 0 $rows] 0 0] {
    set row [lindex $candidate 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x_dbu [expr {[$box xMin] + round(($x_dbu - [$box xMin]) / double($site)) * $site}]
    # Step east past any tap cell or buffer already standing there.
    set width [$master getWidth]
    set moved 1
    while {$moved} {
      set moved 0
      foreach other [$block getInsts] {
        if {$other eq $inst || ![$other isPlaced] || [[$other getMaster] isBlock]} {
          continue
        }
        set other_box [$other getBBox]
        if {[$other_box yMin] == [$box yMin] && [$other_box xMax] > $x_dbu && [$other_box xMin] < $x_dbu + $width} {
          set x_dbu [expr {[$box xMin] + int(ceil(([$other_box xMax] - [$box xMin]) / double($site))) * $site}]
          set moved 1
        }
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x_dbu [$box yMin]
    $inst setPlacementStatus FIRM
    return
  }
  error "no row under $name at ($x, $y)"
}

# insert_buffer appends a number to the names it is given, so the new buffer and its net are renamed. The net
# takes a suffix, because Verilog allows no net with an instance's name.
proc insert_branch {buffer_cell name x y loads args} {
  set block [ord::get_db_block]
  set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name $name {*}$args]
  set inst [$block findInst [get_full_name $buffer]]
  $inst rename $name
  [[$inst findITerm Y] getNet] rename ${name}_net
  place_fixed $name $x $y
}

set root_x 2.0
set segments [expr {int(ceil(($centre_x - $root_x) / $longest_trunk_segment))}]

# Rows, quarters and centre
# Each row point drives the two pins beside it, which lie equally far east and west of it, so the router
# has no choice of shape that could favour one pin. Without these buffers the quarter nets were routed
# unevenly and the pins spread over 316 ps.
foreach side {w e} {
  set columns [expr {$side eq "w" ? {0 1} : {2 3}}]
  foreach row {s n} {
    set loads {}
    foreach column $columns {
      lappend loads [get_pins u_slice_$row$column/clk]
    }
    insert_branch $buffer_cell clk_htree_row_$side$row $quarter_x($side) $row_y($row) $loads
  }
  insert_branch $buffer_cell clk_htree_quarter_$side $quarter_x($side) $spine_y \
    [get_pins [list clk_htree_row_${side}s/A clk_htree_row_${side}n/A]]
}
insert_branch $buffer_cell clk_htree_centre $centre_x $spine_y [get_pins {clk_htree_quarter_w/A clk_htree_quarter_e/A}]

# Top branches
# The top's registers stand at the two ends of the spine: the distributor, the fill sequencer and the ring
# controller in the west, the output collector in its fence in the east. With one branch at the centre the
# builder spanned 330 um each way, one of its stages carried 203 ps along the collector, and the collector
# was clocked up to 300 ps after the slices that feed it (runs/top-route-3). So the centre branch drives
# one fixed buffer for each end on a wide wire, and the builder grows a tree under each of them. The
# clock tree stage moves each end buffer to the middle of its registers once they are placed, and
# balances each to the slices' mean register arrival.
set top_loads {}
foreach iterm [[$block findNet clk] getITerms] {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[[$iterm getMTerm] getIoType] eq "INPUT" && $name ne "clk_htree_centre/A"} {
    lappend top_loads [get_pins $name]
  }
}
insert_branch $buffer_cell clk_top_branch [expr {$centre_x + 3.0}] $spine_y $top_loads -load_pins_on_diff_nets
[[[$block findInst clk_top_branch] findITerm Y] getNet] rename clk_htree_top_net

set west_loads {}
set east_loads {}
foreach iterm [[$block findNet clk_htree_top_net] getITerms] {
  if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
    continue
  }
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[string match u_output_collector/* $name]} {
    lappend east_loads [get_pins $name]
  } else {
    lappend west_loads [get_pins $name]
  }
}
if {![llength $west_loads] || ![llength $east_loads]} {
  error "top branches: [llength $west_loads] west and [llength $east_loads] east clock pins"
}
set core_box [$block getCoreArea]
insert_branch $buffer_cell clk_top_west [expr {$centre_x / 2}] $spine_y $west_loads
insert_branch $buffer_cell clk_top_east [expr {($centre_x + [micron [$core_box xMax]]) / 2}] $spine_y $east_loads

# Trunk, from the centre back to the pin
set downstream [get_pins {clk_htree_centre/A clk_top_branch/A}]
for {set segment 1} {$segment < $segments} {incr segment} {
  set x [expr {$centre_x - $segment * ($centre_x - $root_x) / $segments}]
  insert_branch $buffer_cell clk_htree_trunk_$segment $x $spine_y $downstream
  set downstream [get_pins clk_htree_trunk_$segment/A]
}
insert_branch $buffer_cell clk_htree_root $root_x $spine_y $downstream

# Repair and buffer removal leave the tree alone. The end buffers' nets stay free for the clock tree step.
foreach inst [$block getInsts] {
  if {[string match clk_htree_* [$inst getName]] || [string match clk_top_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match clk_htree_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
