# Scan chain stitching by location, run after global placement
# Chains 0 to 6 take the clk flops in seven stripes of equal flop count, west to east, and chain 7 takes
# every ring_clk flop. Each chain runs south through the west half of its stripe and back north through
# the east half, so it starts and ends near its pins on the north edge. SDFH has only QN, so every stage
# inverts, and the shift test allows for it.

source [file join [file dirname [info script]] scan_port_buffer.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 7
set max_chain_length 800
set band_height 2.7

# Clock root of a flop: back through clock gates and buffers to a port
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver_inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver_inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders a stripe's flops south through its west half, then north through its east half.
proc serpentine {flops band} {
  set points {}
  foreach inst $flops {
    lassign [inst_xy $inst] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set west [lrange $points 0 [expr {$half - 1}]]
  set east [lrange $points $half end]
  set order {}
  foreach {side direction} [list $west down $east up] {
    set bands [dict create]
    foreach point $side {
      dict lappend bands [expr {[lindex $point 2] / $band}] $point
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      set flip [expr {!$flip}]
      foreach point $row {
        lappend order [lindex $point 0]
      }
    }
  }
  return $order
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 930 "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]"]
    $iterm connect $net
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
    default { utl::error FLW 931 "scan stitch: no clock port found behind [$inst getName]" }
  }
}

# Chains
set chains {}
set core_flops [lsort -integer -index 1 [lmap inst $core_flops { list $inst {*}[inst_xy $inst] }]]
set per_chain [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set stripe [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  lappend chains [serpentine [lmap point $stripe { lindex $point 0 }] [expr {round($band_height * $dbu)}]]
}
lappend chains [serpentine $ring_flops [expr {round($band_height * $dbu)}]]

set chain 0
foreach order $chains {
  if {[llength $order] == 0 || [llength $order] > $max_chain_length} {
    utl::error FLW 932 "scan stitch: chain $chain has [llength $order] flops, allowed 1 to $max_chain_length"
  }

  # A chain must not end on a synchronizer's first stage, so such a flop moves to second last.
  set last [lindex $order end]
  if {[regexp {(^|/)first_stage} [$last getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 $last]
  }

  # Scan input, the chain, and the scan output that the RTL tied low
  set previous_net [port_net $block "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $block $inst]
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out_port getNet]
  if {$tie_net ne "NULL"} {
    $out_port disconnect
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  scan_port_buffer $block $out_port $previous_net

  utl::info FLW 933 "scan chain $chain: [llength $order] flops, first [[lindex $order 0] getName], last [[lindex $order end] getName]"
  incr chain
}
