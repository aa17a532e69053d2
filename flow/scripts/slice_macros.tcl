# Macro placement from the slice geometry
source [file join [file dirname [info script]] slice_geometry.tcl]

proc place_macro_at {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  utl::info FLW 910 "placed [$inst getName] at ($x, $y) $orient"
}

# Banks
# Channel c holds banks 4c to 4c+3. Even banks take the channel's west column and odd banks its east
# column, lower pair below the upper pair, so every channel sees its four banks' pin edges.
set banks_placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    utl::error FLW 911 "bank macro [$inst getName] has no bank number in its name"
  }
  set column [expr {2 * ($bank / 4) + $bank % 2}]
  set row [expr {($bank / 2) % 2}]
  place_macro_at $inst [lindex $column_x $column] [expr {$bank_bottom + $row * $bank_pitch}] [lindex $column_orient $column]
  incr banks_placed
}
if {$banks_placed != 8} {
  utl::error FLW 912 "found $banks_placed bank macros, expected 8"
}

# Index buffer
set buffers [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend buffers $inst
  }
}
if {[llength $buffers] != 1} {
  utl::error FLW 913 "found [llength $buffers] index buffer macros, expected 1"
}
place_macro_at [lindex $buffers 0] $buffer_x $buffer_y $buffer_orient
