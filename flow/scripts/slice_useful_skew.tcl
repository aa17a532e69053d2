# Useful skew for the decoder's rank-order stage
# The window registers end the rank-order stage, whose 22 logic levels from prefix_count missed setup by
# 51 ps after the tree (622 endpoints), while the paths that the window registers launch into the
# compactor had 122 ps to spare (runs/slice-cts-3). Their clock is therefore delayed by a buffer stage
# on each leaf net, until their mean arrival is SLICE_WINDOW_SKEW ps later than before, and timing
# repair follows.
set skew_target $::env(SLICE_WINDOW_SKEW)
set skew_cell BUFx4_ASAP7_75t_L

proc window_clock_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical u_front/u_decoder/window_position*/CLK] {
    lappend pins $pin
  }
  return $pins
}

proc window_mean_arrival {} {
  set arrivals {}
  set latencies [dict get [::clock_arrival::latencies] clk]
  foreach pin [window_clock_pins] {
    if {[dict exists $latencies $pin]} {
      lappend arrivals [expr {[dict get $latencies $pin slow] * 1e12}]
    }
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 970 "useful skew: no window register arrivals on clk"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

estimate_parasitics -placement
set before [window_mean_arrival]
set stage 0
set skew 0.0
while {$skew < $skew_target - 10.0 && $stage < 4} {
  incr stage

  # Window clock pins by the net that drives them
  set loads [dict create]
  foreach pin [window_clock_pins] {
    dict lappend loads [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set count 0
  dict for {net pins} $loads {
    insert_buffer -buffer_cell $skew_cell -net [get_nets $net] -load_pins $pins \
      -buffer_name window_skew_${stage}_$count -net_name window_skew_${stage}_$count
    incr count
  }

  estimate_parasitics -placement
  set skew [expr {[window_mean_arrival] - $before}]
  utl::info FLW 971 [format "useful skew stage %d: %d buffers, window registers %.1f ps later than before" \
    $stage $count $skew]
}
detailed_placement
