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

# Crossbar fence at the foot of the strip, over columns 1 and 2
# Kept out of the east channel, a third of the crossbar went to the foot of the west channel, so channel 1's
# 64 data nets crossed columns 1 and 2 at bank height. They made 504 of the 715 overflowed edges of global
# routing and came up through the corner between the west channel and the strip, where the detailed router
# kept most of its violations (runs/slice-route-6). The crossbar selects between both channels' data, so it
# stands between the two channels' mouths. The placer keeps every other cell out of a fence, so the fence
# is only as deep as the crossbar needs.
set crossbar_box [list [lindex $column_x 1] [expr {$band_top + 2.0}] [expr {[lindex $column_x 2] + $bank_width}] [expr {$band_top + 8.0}]]
set crossbar_region [odb::dbRegion_create $block crossbar]
$crossbar_region setRegionType INCLUSIVE
lassign [lmap value $crossbar_box { expr {round($value * $dbu)} }] x1 y1 x2 y2
odb::dbBox_create $crossbar_region $x1 $y1 $x2 $y2
set crossbar_group [odb::dbGroup_create $crossbar_region crossbar_units]

set crossbar_members 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [$inst isBlock]} {
    continue
  }
  if {[string match u_crossbar/* [string map {\\ ""} [$inst getName]]]} {
    $crossbar_group addInst $inst
    incr crossbar_members
  }
}
if {$crossbar_members < 100} {
  utl::error FLW 944 "crossbar fence: only $crossbar_members crossbar cells found"
}
utl::info FLW 945 "crossbar fence: $crossbar_members cells"
