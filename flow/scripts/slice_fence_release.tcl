# Fence release before legalization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Stray cells of the fenced units
# Repair buffers join no group. One of channel 1's, placed over the banks, was legalized into the west
# channel 40 um from its 77 loads, which cost -711.8 ps of setup on the routed slice (runs/slice-route-7).
# Every cell named under a fenced unit is therefore moved into its fence before the fences go.
set fenced_units [dict create \
  east_channel [list {^g_channel\[1\]\.} {^g_bank\[[4-7]\]\.} {^u_snapshot/}] \
  crossbar [list {^u_crossbar/}]]
set moved 0
foreach region [$block getRegions] {
  if {![dict exists $fenced_units [$region getName]]} {
    utl::error FLW 946 "fence release: no unit list for region [$region getName]"
  }
  set box [lindex [$region getBoundaries] 0]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    set member 0
    foreach pattern [dict get $fenced_units [$region getName]] {
      if {[regexp $pattern $name]} {
        set member 1
      }
    }
    if {!$member} {
      continue
    }
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
    set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
    if {$inside_x != $x || $inside_y != $y} {
      $inst setLocation $inside_x $inside_y
      incr moved
    }
  }
}
utl::info FLW 947 "moved $moved stray cells of fenced units into their fences"

set released 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
      incr released
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
utl::info FLW 941 "released $released cells from the placement fences"
