# H-tree rule back on before detailed routing
# The global router takes a clock net's rule off when the net crosses congested gcells (GRT-0273), and it
# did so on clk_htree_centre_net in the spine. The detailed router reads the rule from the database, so
# every H-tree net gets clk_htree again and is routed at double width and spacing inside its guides.
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clk_htree]
if {$rule eq "NULL"} {
  error "rule clk_htree is missing: global routing must run top_pre_grt.tcl first"
}

set restored {}
set htree_nets 0
foreach net [$block getNets] {
  if {![string match clk_htree_* [$net getName]]} {
    continue
  }
  incr htree_nets
  set current [$net getNonDefaultRule]
  if {$current eq "NULL" || [$current getName] ne "clk_htree"} {
    $net setNonDefaultRule $rule
    lappend restored [$net getName]
  }
}
if {$htree_nets == 0} {
  error "no clk_htree_* net in the routed database"
}
puts "Rule clk_htree on $htree_nets H-tree nets, restored on [llength $restored]: $restored"
