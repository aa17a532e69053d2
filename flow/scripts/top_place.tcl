# Placement settings of sgu_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill and ring hops
# A net from one slice straight into its neighbour crosses a channel of at most 12 um. The slice carries
# the hold delay on these inputs for every placement, so the top adds no buffer to them.
set hops 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0} {
    continue
  }
  set masters [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]
  if {$masters eq {sgu_slice sgu_slice}} {
    $net setDoNotTouch 1
    incr hops
  }
}
puts "$hops slice-to-slice nets set dont_touch"

# Channels
# A halo over each channel keeps global placement out of it, so the top's logic gathers in the spine and
# the channels stay free for the hops and the clock branches above them. The halo lies on the east side
# of the slice west of the channel. Soft blockages did the same until the collector fence came, but the
# placer counts every blockage against a fence's own area, which then came out negative (GPL-0302) and
# placement diverged (GPL-0307). It leaves other cells' halos out of that count. top_fence_release.tcl
# removes the halos before legalization.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sgu_slice"} {
    lappend slices $inst
  }
}
set channels 0
foreach left $slices {
  set left_box [$left getBBox]
  foreach right $slices {
    set right_box [$right getBBox]
    if {[$right_box xMin] <= [$left_box xMax] || [$right_box yMin] != [$left_box yMin]} {
      continue
    }
    if {[$right_box xMin] - [$left_box xMax] > 20 * $dbu} {
      continue
    }
    if {[$left getHalo] ne "NULL"} {
      utl::error FLW 967 "[$left getName] already has a halo"
    }
    odb::dbBox_create $left 0 0 [expr {[$right_box xMin] - [$left_box xMax]}] 0
    incr channels
  }
}
puts "$channels channels under a halo"

# ring_clk trunk and collector fence
source [file join [file dirname [info script]] top_ring_trunk.tcl]
source [file join [file dirname [info script]] top_collector_fence.tcl]

# Core reset register in the middle of the spine
# Its copy of the core reset reaches the stream front at the west end and the collector at the east end.
# Placed by wire length it stood near the west end, and its 600 um to the collector's links missed setup
# by 66.1 ps behind eight wire buffers (runs/top-route-12). From the middle, neither end is more than
# about 330 um away. It is held for global placement only and released with the fences.
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {[[$block getDieArea] yCenter]}]
set reset_register ""
foreach inst [$block getInsts] {
  if {[string match {u_reset_control/core_rst$*} [$inst getName]]} {
    lappend reset_register $inst
  }
}
if {[llength $reset_register] != 1} {
  utl::error FLW 987 "core reset register: [llength $reset_register] cells match u_reset_control/core_rst"
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $middle_y && [$box yMax] > $middle_y && [$box xMin] <= $middle_x && [$box xMax] > $middle_x} {
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + (($middle_x - [$box xMin]) / $site) * $site}]
    $reset_register setOrient [$row getOrient]
    $reset_register setLocation $x [$box yMin]
    $reset_register setPlacementStatus FIRM
    utl::info FLW 988 [format "core reset register at (%.3f, %.3f) um" [expr {$x / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
if {![$reset_register isFixed]} {
  utl::error FLW 989 "core reset register: no row at the middle of the spine"
}
