# Output collector fence for global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fill $::env(TOP_COLLECTOR_FILL)

# Collector cells
set members {}
set member_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isFixed] || [$master isBlock]} {
    continue
  }
  if {[string match u_output_collector/* [$inst getName]]} {
    lappend members $inst
    set member_area [expr {$member_area + [$master getWidth] * [$master getHeight]}]
  }
}
# Eight links of eight 73-bit entries
if {[llength $members] < 8 * 8 * 73} {
  utl::error FLW 963 "collector fence: only [llength $members] cells under u_output_collector"
}

# Spine rows
# The fence spans the full-width rows between the two slice rows, from the core's east edge as far west
# as the collector's cells need at the fill given.
set die_middle [expr {[[$block getDieArea] yCenter]}]
set spine_bottom [[$block getDieArea] yMin]
set spine_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sgu_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] <= $die_middle} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set core [$block getCoreArea]
set y1 ""
set y2 ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top || [$box xMin] > [$core xMin] || [$box xMax] < [$core xMax]} {
    continue
  }
  set y1 [expr {$y1 eq "" ? [$box yMin] : min($y1, [$box yMin])}]
  set y2 [expr {$y2 eq "" ? [$box yMax] : max($y2, [$box yMax])}]
  set site [[$row getSite] getWidth]
}
if {$y1 eq ""} {
  utl::error FLW 964 "collector fence: no full-width row between the slice rows"
}
set x2 [$core xMax]
set length [expr {$member_area / $fill / ($y2 - $y1)}]
set x1 [expr {$x2 - int(ceil($length / $site)) * $site}]

# Fence
# Left free, the placer spread each link's FIFO toward its slice, and link 0's head registers drove act_data
# from the west end and missed the 320 ps output budget by 319.5 ps (run top-cts-2). The fence holds the
# collector at the east end of the spine, next to the act_* pins. top_fence_release.tcl removes it before
# legalization, because the repair buffers join no group.
set region [odb::dbRegion_create $block output_collector]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x1 $y1 $x2 $y2
set group [odb::dbGroup_create $region output_collector_cells]
foreach inst $members {
  $group addInst $inst
}
utl::info FLW 965 [format "collector fence: %d cells, %.1f um2, in (%.3f %.3f) to (%.3f %.3f), %.0f%% filled" \
  [llength $members] [expr {$member_area / double($dbu * $dbu)}] \
  [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] \
  [expr {100.0 * $member_area / (($x2 - $x1) * double($y2 - $y1))}]]
