# Scan chains of the top's own flops, stitched by location after global placement

set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_port_buffer.tcl]
set dbu [$block getDbUnitsPerMicron]
set max_chain_length 800
set band_height [expr {round(2.7 * $dbu)}]

# The top owns scan_in and scan_out 64 to 75: 64 to 74 shift on clk and 75 on ring_clk.
set core_bits {64 65 66 67 68 69 70 71 72 73 74}
set ring_bit 75

# Clock port behind a flop, back through clock gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A stripe's flops in bands of 2.7 um, west to east and back in turn
proc serpentine {flops band_height} {
  set bands [dict create]
  foreach inst $flops {
    set box [$inst getBBox]
    dict lappend bands [expr {[$box yMin] / $band_height}] [list $inst [$box xMin]]
  }
  set order {}
  set eastward 1
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 1 [dict get $bands $band]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    set eastward [expr {!$eastward}]
    foreach point $row {
      lappend order [lindex $point 0]
    }
  }
  return $order
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 940 "top scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Flops by clock
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch -- [clock_root $inst] {
    clk { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default { utl::error FLW 941 "top scan stitch: no clock port behind [$inst getName]" }
  }
}

# Chains
# The clk flops are cut into stripes of equal count along the spine, west to east.
set chains {}
set sorted [lsort -integer -index 1 [lmap inst $core_flops {list $inst [[$inst getBBox] xMin]}]]
set per_chain [expr {int(ceil([llength $sorted] / double([llength $core_bits])))}]
set index 0
foreach bit $core_bits {
  set stripe [lrange $sorted [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
  dict set chains $bit [serpentine [lmap point $stripe {lindex $point 0}] $band_height]
  incr index
}
dict set chains $ring_bit [serpentine $ring_flops $band_height]

dict for {bit order} $chains {
  if {[llength $order] == 0 || [llength $order] > $max_chain_length} {
    utl::error FLW 942 "top scan stitch: chain $bit has [llength $order] flops, allowed 1 to $max_chain_length"
  }

  # A chain must not end on a synchronizer's first stage, so such a flop moves to second last.
  if {[regexp {(^|/)first_stage} [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }

  set previous [port_net $block "scan_in\[$bit\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      $output connect $previous
    }
  }

  # The RTL ties the top's scan outputs low until the chains exist.
  set port [$block findBTerm "scan_out\[$bit\]"]
  set tie_net [$port getNet]
  if {$tie_net ne "NULL"} {
    $port disconnect
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  scan_port_buffer $block $port $previous
  utl::info FLW 943 "top scan chain $bit: [llength $order] flops from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
