# Timing ECO on a routed database, run through the flow's `run` target at either level
#
# ECO_IN (routed and filled) with ECO_SDC is timed at both corners on parasitics that OpenRCX extracts. If
# setup or hold misses at either corner, the misses are repaired (setup first, hold up to ECO_HOLD_MARGIN,
# by default the level's HOLD_SLACK_MARGIN), only new and resized cells are legalized, the nets whose pins they touch
# lose their wires and are routed again by the global and the detailed router, and the
# fill goes back in. ECO_OUT is the routed database unchanged, and the repaired one is written to
# 5_4_eco_repaired.odb. The acceptance step (flow/scripts/eco_accept.py) later copies it over ECO_OUT
# only when sign-off reads it better. As in each level's repair after its tree, hold repair may use the
# HB delay cells, which the platform's dont-use list bars with every *xp* cell.
# Reports: $REPORTS_DIR/5_4_eco_before.rpt, 5_4_eco_repair_start.rpt, 5_4_eco_repair.rpt (global routes on
# the changed nets) and 5_4_eco_after.rpt.
#
# OpenRCX's extract_parasitics drops the routed wires' patches (the detailed router's min-area and
# end-of-line fills) from the database in memory. Every database that this stage writes is therefore
# written before any extraction in its session: the unchanged copy first, and after a repair the
# rerouted database before the closing extraction. A repair runs in a second session that reads the
# first session's SPEF (ECO_SPEF) instead of extracting, so the router starts from the full wiring. The
# first session asks for it by writing $RESULTS_DIR/5_4_eco.repair.
# Without this, the rerouted database lost every patch and the router's first pass met about 236,000
# violations whatever the size of the repair (runs/eco-1).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) $::env(ECO_SDC)
# load_design leaves the dont-use list to the stage scripts. Without it the slice's design repair put a
# wire buffer on HB1xp67, which then drove 62.6 fF with a 1.5 ns slew (runs/eco-4).
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Cells that the resizer may not use, as it holds them (report_dont_use)
proc dont_use_cells {} {
  with_output_to_variable text {report_dont_use}
  set cells {}
  foreach line [lrange [split [string trim $text] "\n"] 1 end] {
    set cell [string trim $line]
    if {$cell ne "" && $cell ne "none"} {
      lappend cells $cell
    }
  }
  return $cells
}
set barred [dont_use_cells]
if {[env_var_exists_and_non_empty DONT_USE_CELLS] && [llength $barred] == 0} {
  error "eco: set_dont_use left the resizer's dont-use list empty"
}
puts "eco: dont-use list holds [llength $barred] cells ([llength [lsearch -all -glob $barred HB*]] of them HB delay cells)"
source [file join [file dirname [info script]] grt_incremental.tcl]
set_propagated_clock [all_clocks]

# Routing layers and resources, before the global router reads the guides of the main route
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
set block [ord::get_db_block]

# Extracted parasitics, read once for each corner
define_process_corner -ext_model_index 0 X
proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Worst setup and hold slack over both corners, in ps, written to REPORT with the worst paths
proc eco_report {report} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set out [open $report w]
  puts $out [format "setup worst %.1f ps" $setup]
  puts $out [format "setup total %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $out [format "hold worst %.1f ps" $hold]
  puts $out [format "hold total %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  close $out
  report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 >> $report
  report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 >> $report
  puts "eco: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps ($report)"
  return [list $setup $hold]
}

# Changed cells that drive more than their Liberty's max capacitance, on the parasitics of the session
proc over_capacitance {instances} {
  set names [dict create]
  foreach inst $instances {
    dict set names [$inst getName] 1
  }
  with_output_to_variable text {report_check_types -max_capacitance -violators}
  set over {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)/(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> cell pin limit load slack]} {
      if {[dict exists $names $cell]} {
        lappend over "$cell/$pin $load fF (at most $limit)"
      }
    }
  }
  puts "eco: [llength $over] repair cells drive more than their max capacitance[expr {[llength $over] ? ": [join [lrange $over 0 9] {, }]" : ""}]"
  return [llength $over]
}

# ECO_REPAIR names the kinds of miss that the ECO repairs (default: setup hold); none only reports. design
# repairs slew and capacitance on the extracted wires (repair_design), ahead of timing: routed detours put
# 192 pins over the 320 ps slew limit at SS on a slice whose placement had none (runs/slice-route-8).
set repair_kinds [expr {[env_var_exists_and_non_empty ECO_REPAIR] ? $::env(ECO_REPAIR) : {setup hold}}]
set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
set setup_margin [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 0}]

if {![env_var_exists_and_non_empty ECO_SPEF] && ![env_var_exists_and_non_empty ECO_RESUME]} {
  # First session: the unchanged database, then extraction and the report that decides on a repair
  file delete $::env(RESULTS_DIR)/5_4_eco_repaired.odb $::env(RESULTS_DIR)/5_4_eco_repaired.txt
  write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
  eco_extract
  lassign [eco_report $::env(REPORTS_DIR)/5_4_eco_before.rpt] setup hold
  set repair_setup [expr {$setup < $setup_margin && "setup" in $repair_kinds}]
  set repair_hold [expr {$hold < $hold_margin && "hold" in $repair_kinds}]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "eco: $electrical slew and capacitance violations"
  set repair_electrical [expr {$electrical > 0 && "design" in $repair_kinds}]
  # The stage's make rule runs the second session when this file exists, after this one has ended and
  # freed its memory (about 20 GB at the slice while both were loaded).
  set request $::env(RESULTS_DIR)/5_4_eco.repair
  file delete $request
  if {!$repair_setup && !$repair_hold && !$repair_electrical} {
    puts "eco: no miss of a kind in ECO_REPAIR ($repair_kinds); written unchanged"
    exit
  }
  set handle [open $request w]
  puts $handle [format "setup %.1f ps, hold %.1f ps" $setup $hold]
  close $handle
  puts "eco: repair requested for a second session on the unextracted database ($request)"
  exit
}

# Placement before repair: master, origin, status to restore and pin connections of every instance
proc pin_nets {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}

# Swapped pins
# repair_timing swaps the nets of equivalent inputs without moving the cell. The old wires then reach the
# other pin, and the router reported these as shorts on M1 between the two nets of one cell, which stayed
# over every pass and rip-up round (runs/eco-3).
proc swapped {old new} {
  return [expr {$old ne $new && [lsort $old] eq [lsort $new]}]
}
# Cells beside the changed ones
# A new or moved cell changes the pin access of the cells that it abuts. With their wires kept, the router
# could not reach such a pin (DRT-1231 on an untouched scan input) or move the wires beside it, and about
# 815 violations stayed over 64 passes (runs/slice-route-10). So the cells in the same row within two
# sites of a changed cell, and in the rows above and below it, lose their wires too.
proc neighbours {block instances} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set site [[lindex [$block getRows] 0] getSite]
  set reach [expr {2 * [$site getWidth]}]
  set height [$site getHeight]
  set found [dict create]
  foreach inst $instances {
    set box [$inst getBBox]
    set low [expr {[$box xMin] - $reach}]
    set high [expr {[$box xMax] + $reach}]
    for {set y [expr {[$box yMin] - $height}]} {$y <= [$box yMax]} {incr y $height} {
      if {![dict exists $rows $y]} {
        continue
      }
      foreach entry [dict get $rows $y] {
        lassign $entry x1 x2 other
        if {$x2 >= $low && $x1 <= $high} {
          dict set found [$other getName] $other
        }
      }
    }
  }
  return [dict values $found]
}

# Nets of the changed cells and their neighbours lose their wires and are routed again
proc destroy_net_wires {instances} {
  set nets [dict create]
  foreach inst $instances {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}
# Only the nets without wires get guides
# The database keeps the guides of the main global route for every net. Given guides for all 36,000 nets of
# the top beside their old wires, the detailed router routed them all again and counted 1.39 million
# violations in its first pass (runs/top-route-3). So the nets that keep their wires lose their guides, and
# a plain global route, which leaves nets with wires alone, guides only the nets that lost theirs.
# The same holds before every later global route, after a detailed route has wired the others.
proc guide_unrouted {} {
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      $net clearGuides
      incr kept
    }
  }
  puts "eco: guides cleared on $kept nets that keep their wires"
  # Ten rounds against congestion, as in the top's main global route: with the default 50, the top's
  # ECO spent 54 minutes on its spine's overflow (runs/top-route-15).
  global_route -allow_congestion -congestion_iterations 10 -verbose
}

# New sessions for the route
# The router can stop with DRT-1231, a pin without access point, on a cell that the repair did not touch.
# Started again in the same session once that cell's wires had gone, the route ended at 1,279 violations
# where the first start had been on course for about 80 (runs/eco-3), and a rip-up round in the same
# session met 714 violations after ripping up 32 nets (runs/eco-4). So the route goes on in new sessions
# (ECO_RESUME) of the stage's make rule. 5_4_eco.next names the database to start from: the patched one
# written below after DRT-1231, or the routed one after a route that left violations. The cells listed
# in 5_4_eco.access lose their wires with their neighbours, and the nets in 5_4_eco.ripup lose theirs.
set access_file $::env(RESULTS_DIR)/5_4_eco.access
set ripup_file $::env(RESULTS_DIR)/5_4_eco.ripup
set next_file $::env(RESULTS_DIR)/5_4_eco.next
set count_file $::env(RESULTS_DIR)/5_4_eco.violations
proc read_list {file} {
  if {![file exists $file]} {
    return {}
  }
  set handle [open $file]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return $names
}
proc violation_boxes {report} {
  set boxes {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
  }
  close $handle
  return $boxes
}
proc cells_near {block boxes margin} {
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {[$cell xMax] >= ($x1 - $margin) * $dbu && [$cell xMin] <= ($x2 + $margin) * $dbu &&
          [$cell yMax] >= ($y1 - $margin) * $dbu && [$cell yMin] <= ($y2 + $margin) * $dbu} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}
proc write_file {file text} {
  set handle [open $file w]
  puts $handle $text
  close $handle
}

# Hold misses that repair_timing leaves
# repair_timing -hold delays only the endpoint's own input, so an endpoint that also ends a setup-critical
# path keeps its miss. On slice-route-12 that was the root enable register, 4.3 ps short from
# fill_in_mask[0] with 35 ps of setup slack at its D pin and 66 ps at the fill inputs' buffer (runs/eco-6).
# Such a path gets a delay cell in front of the first cell input back from its endpoint whose setup slack
# is four times the hold deficit, which is an input that the setup-critical paths do not share. The cell
# is sized up while hold through that input is short and setup through it stays above the margin.
# In front of the fill inputs' buffer, on a long wire, the smallest cell took 64 ps of setup, and
# remove_buffers cannot take it out again inside the incremental global route (GRT-0013).
proc hold_delay_cells {margin} {
  set sizes {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffered [dict create]
  set added 0
  while {$added < 50} {
    # Worst path below the margin with a pin that can take a delay cell. The paths are read out first,
    # because a slack query invalidates them.
    set paths {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
      lappend paths [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]] [[$path_end path] pins]]
    }
    set candidate ""
    foreach path $paths {
      lassign $path endpoint slack pins
      set deficit [expr {$margin - $slack}]
      foreach pin $pins {
        set name [get_full_name $pin]
        if {[string first / $name] < 0 || [dict exists $buffered $name] || [get_property $pin direction] ne "input"} {
          continue
        }
        if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]] > 0} {
          continue
        }
        if {[get_property $pin slack_max] > 4 * $deficit} {
          set candidate $pin
          break
        }
      }
      if {$candidate ne ""} {
        break
      }
    }
    if {$candidate eq ""} {
      break
    }
    dict set buffered $name 1

    # The timer's name drops the escapes that the database keeps on bus bits, so the cell is found
    # through the timer's own object (a register's D pin stopped the lookup on runs/slice-route-15).
    set inst [sta::sta_to_db_inst [$candidate instance]]
    lassign [$inst getLocation] x y
    # The net's name must differ from the cell's: insert_buffer numbers both alike, and a SPEF that names a
    # net and an instance eco_hold_delay8012 lost that net's nodes when read back (STA-1652, runs/eco-6).
    set buffer [get_full_name [insert_buffer -buffer_cell [lindex $sizes 0] -load_pins $candidate \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_hold_delay \
      -net_name eco_hold_net]]
    incr added
    set size 0
    while {[get_property $candidate slack_min] < $margin && $size + 1 < [llength $sizes]} {
      replace_cell $buffer [lindex $sizes [expr {$size + 1}]]
      if {[get_property $candidate slack_max] < $margin} {
        replace_cell $buffer [lindex $sizes $size]
        break
      }
      incr size
    }
    puts [format "eco: %s (%s) in front of %s for %s: hold through it %.1f ps, setup %.1f ps" $buffer \
      [lindex $sizes $size] $name $endpoint [get_property $candidate slack_min] [get_property $candidate slack_max]]
  }
  puts "eco: $added delay cells in front of cell inputs; hold now [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}

# Second session: the first session's parasitics, without extraction. A resumed session starts
# from the patched database instead and repairs nothing.
if {![env_var_exists_and_non_empty ECO_RESUME]} {
  # Every net first gets parasitics from the main route's guides, and the extraction then replaces them
  # on every net that exists. The repair runs inside an incremental global route, so each net that it
  # creates or changes is routed globally and timed on that route. Timed on the SPEF alone, a new net
  # had no wire at all, and the slice's design repair left a buffer driving 62.6 fF (runs/eco-4).
  if {![grt::have_routes]} {
    error "eco: $::env(ECO_IN) has no global route guides to time the repair's new nets on"
  }
  estimate_parasitics -global_routing
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  lassign [eco_report $::env(REPORTS_DIR)/5_4_eco_repair_start.rpt] setup hold
  set repair_setup [expr {$setup < $setup_margin && "setup" in $repair_kinds}]
  set repair_hold [expr {$hold < $hold_margin && "hold" in $repair_kinds}]
  set repair_electrical [expr {"design" in $repair_kinds}]

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] \
      [pin_nets $inst]]
  }

  remove_fillers
  global_route -start_incremental
  if {$repair_electrical} {
    repair_design -verbose
  }
  if {$repair_setup} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp -skip_buffer_removal -verbose
  }
  # Hold is repaired up to a margin, not to zero: the slice's fill hops read +3.8 ps here and -8.3 ps in
  # sign-off (runs/slice-route-11). The HB delay cells are free for this repair only.
  if {"hold" in $repair_kinds && [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    puts "eco: hold repair up to $hold_margin ps with [llength [dont_use_cells]] cells barred"
    if {[catch {repair_timing -hold -hold_margin $hold_margin -verbose} message]} {
      utl::warn FLW 971 "eco hold repair stopped: $message"
    }
    hold_delay_cells $hold_margin
    set_dont_use $delay_cells
  }

  # Only new and resized cells move in legalization
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[swapped [lindex [dict get $before $name] 3] [pin_nets $inst]]} {
      lappend changed $inst
      if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
      }
    } elseif {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $before $name] 2]
      }
      if {[$inst getLocation] ne [lindex [dict get $before $name] 1]} {
        lappend changed $inst
      }
    }
  }
  check_placement -verbose

  set nearby [neighbours $block $changed]
  set rerouted [destroy_net_wires $nearby]
  puts "eco: [llength $changed] instances added, resized or moved, [llength $nearby] with their neighbours; $rerouted nets routed again"
  global_route -end_incremental
  eco_report $::env(REPORTS_DIR)/5_4_eco_repair.rpt
  puts "eco: after the repair, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  over_capacitance $changed
  file delete $access_file $ripup_file $next_file $count_file
  write_db $::env(RESULTS_DIR)/5_4_eco_patched.odb
} else {
  set cells {}
  foreach name [read_list $access_file] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: cell $name of $access_file is not in the database"
    }
    lappend cells $inst
  }
  set nearby [neighbours $block $cells]
  set rerouted [destroy_net_wires $nearby]
  # Cells within a micron of a violation that the last route left lose their wires as well, so that the
  # ripped-up nets are not held by the same neighbours again.
  set near {}
  set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  if {[file exists $ripup_file] && [file exists $report]} {
    set near [cells_near $block [violation_boxes $report] 1.0]
  }
  incr rerouted [destroy_net_wires $near]
  set ripped 0
  foreach name [read_list $ripup_file] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: net $name of $ripup_file is not in the database"
    }
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr ripped
    }
  }
  puts "eco: resumed from $::env(ECO_IN); [llength $cells] cells without pin access and their neighbours, and [llength $near] cells beside the last violations, lose the wires of $rerouted nets; $ripped more nets are ripped up"
}

guide_unrouted

set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
# Seven router passes (0 to 6), then the rip-up rounds below
# From the eighth pass on, every second pass of the router searches whole regions again. On the slice's
# repair they took 7.5 minutes and 33 GB each at 58 violations, against 20 s for the passes between, and
# removed one violation each (runs/slice-route-11), so the nets still in violation get new guides instead.
set droute_args [list -output_drc $drc_report -verbose 1 -droute_end_iter 6]

# Nets named in the router's violation report
proc violation_nets {report} {
  set handle [open $report]
  set names [dict create]
  set count 0
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources] " "] {
        if {[string match net:* $source]} {
          dict set names [string range $source 4 end] 1
        }
      }
    }
  }
  close $handle
  return [list $count [dict keys $names]]
}

# Route, then rip up what is left
# Nets that keep their wires have no guides, so the router cannot move them. Where a resized or moved
# cell now sits under such a wire, the violation stays through every pass: 816 of them, unchanged over 64
# passes, in runs/slice-route-10. So the nets named in the report are listed for a new session, which
# rips them up and routes them again under a global route of their own. Destroying every signal wire
# instead, as before, routed the block from scratch for two hours and ended where the incremental route
# had (runs/slice-route-10).
proc eco_detailed_route {droute_args} {
  set output ""
  if {![catch {tee -variable output [list detailed_route {*}$droute_args]} message]} {
    return
  }
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
    error $message
  }
  set name [file dirname $pin]
  if {[[ord::get_db_block] findInst $name] eq "NULL"} {
    set name [string map {\\ ""} $name]
  }
  if {[[ord::get_db_block] findInst $name] eq "NULL"} {
    error "eco: DRT-1231 names $pin, whose cell $name is not in the database"
  }
  set handle [open $::access_file a]
  puts $handle $name
  close $handle
  write_file $::next_file [expr {[env_var_exists_and_non_empty ECO_RESUME] ? $::env(ECO_IN) : "5_4_eco_patched.odb"}]
  error "eco: DRT-1231 at $pin; $name listed in $::access_file for a new session"
}

eco_detailed_route $droute_args
file delete $access_file $ripup_file
lassign [violation_nets $drc_report] violations names

# Sessions that stop converging
# Each finished route adds its count to 5_4_eco.violations. A resumed route that leaves as many violations
# as the one before it ends the chain: in runs/eco-4 the last violation, at a pin in line with a strap's
# end, came back in every session. The database is then finished with its violations, and the acceptance
# step keeps the unrepaired one.
set counts [read_list $count_file]
set handle [open $count_file a]
puts $handle $violations
close $handle
puts "eco: route left $violations violations (sessions before: [expr {[llength $counts] ? [join $counts {, }] : {none}}])"
set stalled [expr {$violations > 0 && [llength $counts] > 0 && $violations >= [lindex $counts end]}]
if {$violations > 0 && !$stalled} {
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: net $name of $drc_report is not in the database"
    }
    lappend nets [$net getName]
  }
  write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
  write_file $ripup_file [join $nets "\n"]
  write_file $next_file 5_4_eco_routed.odb
  error "eco: $violations routing violations left; [llength $nets] nets listed in $ripup_file for a new session"
}
if {![design_is_routed]} {
  error "eco: nets left unrouted after the detailed route"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
write_file $::env(RESULTS_DIR)/5_4_eco_repaired.txt "routing violations $violations"
if {$stalled} {
  puts "eco: the route stopped converging at $violations violations; 5_4_eco_repaired.odb is written with them"
}
eco_extract
eco_report $::env(REPORTS_DIR)/5_4_eco_after.rpt
