# Share of the cell area taken by hold repair buffers, for one level
# CHECK_DB or CHECK_DEF, FLOW_HOME

source [file join [file dirname [info script]] check_common.tcl]
check_begin check_hold_buffers

set limit_percent 10.0

check_run {
  set source [check_read_layout]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Every hold step names its cells: OpenROAD's hold repair hold<N>, the top's fixed input delays
  # hold_input_<N>, the slice's chain-input delays chain_hold_<N>_<stage> and the ECO's delay cells
  # eco_hold_delay<N>.
  set cell_area 0.0
  set cell_count 0
  set hold_area 0.0
  set hold_count 0
  set hold_masters [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![check_is_logic_cell $master]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[regexp {(^|/)(hold(_input_)?[0-9]+|chain_hold_[0-9]+_[0-9]+|eco_hold_delay[0-9]+)$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
      dict incr hold_masters [$master getName]
    }
  }
  if {$cell_count == 0} {
    check_abort cells "no standard cell in $source"
  }
  check_note "$source: [$block getName], $cell_count standard cells (fill, decap and taps left out), $hold_count hold buffers"
  if {$hold_count > 0} {
    check_note "hold buffers by master: [join [lmap {name count} [lsort -stride 2 -index 1 -integer -decreasing $hold_masters] {format "%s %d" $name $count}] {, }]"
  }
  set share [expr {100.0 * $hold_area / $cell_area}]
  check_item [expr {$share < $limit_percent}] hold_buffers/[$block getName] [format "%.2f %%" $share] \
    [format "below %.0f %% of area" $limit_percent] [format "%.1f of %.1f um2" $hold_area $cell_area]
}
