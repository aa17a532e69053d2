# H-tree and ring_clk trunk route on M6 and M7, ahead of every other net
# The global router has one layer range for all clock nets that reach no register, and the spine's gated
# branch roots need M4 and M5 under it. So the H-tree is routed alone at the end of the clock tree stage,
# globally with the clock range M6-M7 and then in detail. The next stage's global route keeps nets that
# already have wires and routes the rest with the clock range M4-M7. Both routes must run in separate
# sessions, because the net list given to set_nets_to_route stays in force for later global routes.
set block [ord::get_db_block]

# Wide wires
# M6 and M7 take only the widths of their width table (0.032, 0.16, 0.288 um and up), so the H-tree's
# wide wire is 0.16 um rather than twice the minimum. A 0.064 um wire left six Rect Only violations at
# the north row pins and pushed 183 um of the route down to M4 (runs/htree-route-1).
# The rule's spacing is what the kit's spacing table asks beside a wire that wide (0.072 um on M6 and M7).
# Twice the minimum spacing (0.064 um) is less than that.
set dbu [$block getDbUnitsPerMicron]
set wide_width 0.16
set wide_spacing {}
foreach name {M6 M7} {
  set wide_dbu [expr {round($wide_width * $dbu)}]
  set spacing [[[ord::get_db_tech] findLayer $name] getSpacing $wide_dbu $wide_dbu]
  lappend wide_spacing $name [expr {$spacing / double($dbu)}]
}
create_ndr -name clk_htree -width [list M1:M5 *1 M6:M7 $wide_width M8:Pad *1] -spacing $wide_spacing
puts "Rule clk_htree: width $wide_width um on M6 and M7, spacing $wide_spacing"
set htree_nets {}
foreach net [$block getNets] {
  if {[string match clk_htree_* [$net getName]]} {
    assign_ndr -ndr clk_htree -net [$net getName]
    lappend htree_nets [$net getName]
  }
}
if {![llength $htree_nets]} {
  error "no clk_htree_* net: the floorplan's H-tree script must run first"
}

# ring_clk trunk
# The trunk has the H-tree's shape and gets the same rule and route. Routed among the signals, 43% of it
# went down to M2 to M5, the centre net reached the east quarter with a 282 ps slew, and the eight ring_clk
# pins spread over 97.3 ps at SS (runs/top-route-14), where the H-tree held its pins within 17.6 ps.
set ring_nets 0
foreach net [$block getNets] {
  if {[string match ring_trunk_* [$net getName]]} {
    assign_ndr -ndr clk_htree -net [$net getName]
    lappend htree_nets [$net getName]
    incr ring_nets
  }
}
if {!$ring_nets} {
  error "no ring_trunk_* net: the placement's ring trunk script must run first"
}

# The flow drops MIN_ROUTING_LAYER and MAX_ROUTING_LAYER before this stage, so the top's signal range
# from config.mk is written out here.
set_routing_layers -signal M2-M7 -clock M6-M7
set_nets_to_route $htree_nets
global_route -allow_congestion -verbose

detailed_route -droute_end_iter 10 -verbose 1 -output_drc $::env(REPORTS_DIR)/4_cts_htree_drc.rpt

foreach name $htree_nets {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "clock trunk net $name has no wires after its route"
  }
}
