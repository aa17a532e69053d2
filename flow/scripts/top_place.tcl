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
