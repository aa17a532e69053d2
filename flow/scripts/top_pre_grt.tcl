# Global routing settings of sgu_top

set block [ord::get_db_block]

# Clock rules of the tree builder
# The tree builder gives the upper nets of the top's own trees a double-spacing rule. The global router
# then ended each round of iterations with overflow in the spine, took the rule off one clock net and
# started again, four rounds in 50 minutes and still going. Only the H-tree keeps a rule.
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && ![string match clk_htree_* [$net getName]]} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 974 "non-default rules taken off $cleared clock nets"

# H-tree wires
# Double width and spacing on M6 and M7. Below M6 the rule keeps the stock width.
create_ndr -name clk_htree -width {M1:M5 *1 M6:M7 *2 M8:Pad *1} -spacing {M6:M7 *2}
set htree_nets 0
foreach net [$block getNets] {
  if {[string match clk_htree_* [$net getName]]} {
    assign_ndr -ndr clk_htree -net [$net getName]
    incr htree_nets
  }
}
if {$htree_nets == 0} {
  error "no clk_htree_* net: the floorplan's H-tree script must run first"
}
puts "Rule clk_htree on $htree_nets H-tree nets"

# Clock layers
# OpenROAD has no layer range for a single net. The global router gives one range to every clock net
# that reaches no register clock pin, which takes in the upper levels of the top's own trees as well
# as the H-tree. With M6-M7 the gated branches' root nets, up to 200 um along the spine, piled onto M6
# and global routing overflowed by 51,079 after five iterations. With M4-M7 it ended without overflow,
# but the H-tree nets then run partly on M4 and M5.
set_routing_layers -clock M4-M7

source [file join [file dirname [info script]] grt_incremental.tcl]
