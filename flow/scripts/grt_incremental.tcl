# Incremental routes keep the overflow too
# After the main route the flow runs power recovery and ends it with an incremental global route of its own,
# which lacks -allow_congestion and stopped on the overflow that the main route had kept (GRT-0116,
# runs/slice-route-3). Every call that ends an incremental route gets the flag here.
if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    return [uplevel 1 [list ::global_route_stock {*}$args]]
  }
}
