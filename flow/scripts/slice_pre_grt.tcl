# Clock rules before global routing
# The tree builder gives its upper clock nets a double-spacing rule. Beside the index buffer the global
# router then ended each round of 15 iterations with overflow, took the rule off one clock net and started
# again, three rounds in 25 minutes (runs/slice-route-3). The rules are taken off every net here instead.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 973 "non-default rules taken off $cleared nets"

source [file join [file dirname [info script]] grt_incremental.tcl]
