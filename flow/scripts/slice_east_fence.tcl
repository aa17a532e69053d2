# East channel fence for global placement
# The placer treats the banks as free for routing, so it drew the crossbar, the bank select and some of
# channel 0's cells into the east channel, halfway between the two channels. Their nets then crossed
# columns 1 and 2 at bank height, where M2 and M4 are blocked, and global routing overflowed there
# (runs/slice-route-1). The fence holds channel 1 and the wrappers of banks 4 to 7 in the channel and keeps
# every other cell out of it. Channel 1 alone fills a third of the channel, so the counter snapshot, which
# connects only the counters and the ring node at the strip's east end, joins it to bring the channel near
# the slice's 48%. slice_fence_release.tcl removes the fence before legalization, because the repair
# buffers join no group and the legalizer would keep them outside.
source [file join [file dirname [info script]] slice_geometry.tcl]

set region [odb::dbRegion_create $block east_channel]
$region setRegionType INCLUSIVE
lassign [lmap value $east_channel { expr {round($value * $dbu)} }] x1 y1 x2 y2
odb::dbBox_create $region $x1 $y1 $x2 $y2
set group [odb::dbGroup_create $region east_channel_units]

set members 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [$inst isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^g_channel\[1\]\.} $name] || [regexp {^g_bank\[[4-7]\]\.} $name] || [regexp {^u_snapshot/} $name]} {
    $group addInst $inst
    incr members
  }
}
if {$members < 1000} {
  utl::error FLW 942 "east channel fence: only $members cells of channel 1, banks 4 to 7 and the snapshot found"
}
utl::info FLW 943 "east channel fence: $members cells"
