# sgu_slice constraints in ps and fF, for the flow and, through sgu_slice_func.sdc and sgu_slice_shift.sdc, for sign-off

if {![info exists slice_mode]} {
  set slice_mode flow
}

# Clocks
if {$slice_mode eq "shift"} {
  set clk_period 10000.0
} else {
  set clk_period 888.89
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so their delays get twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Modes
if {$slice_mode eq "func"} {
  # Functional mode: scan shift off and every clock gate under its own enable
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$slice_mode eq "shift"} {
  # Scan shift: every flop takes its scan input and every clock gate is open
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Port budgets
# One set holds in all eight placements. Every budget counts from the mean register arrival of the slice, and
# the top balances its own registers to that mean. A register-to-register path across the boundary has
# 888.89 - 27 = 862 ps. Where the two clock paths split at the H-tree root, 5% OCV on about 570 ps of
# insertion costs another 57 ps, and two slice clock pins may differ by 20 ps.

# Index port and its credit
# The distributor's beat registers sit at the west end of the spine, up to about 450 um away. Their
# clock-to-output (about 50 ps), 450 um of repeated M6 (about 250 ps) and the OCV term (57 ps) come to
# about 360 ps. We give the top 550 ps, which leaves the slice 312 ps from the pin to its port register.
# The credit travels back over the same distance and gets the same split. The reset comes from a register
# at the same end of the spine.
set index_inputs [get_ports {idx_valid idx_data[*] idx_format idx_last rst_n}]
set_input_delay {*}$core -max 550 $index_inputs
set_input_delay {*}$core -min 0 $index_inputs
set_output_delay {*}$core -max 550 [get_ports idx_credit]
set_output_delay {*}$core -min 0 [get_ports idx_credit]

# Activation port and its credit
# The collector at the east end is up to about 500 um away: about 280 ps of repeated M6, a FIFO entry
# select with setup (about 70 ps) and the OCV term, about 410 ps. The same 550 ps split as the index
# port holds, and the slice drives act_* from its port register.
set act_outputs [get_ports {act_valid act_data[*]}]
set_output_delay {*}$core -max 550 $act_outputs
set_output_delay {*}$core -min 0 $act_outputs
set_input_delay {*}$core -max 550 [get_ports act_credit]
set_input_delay {*}$core -min 0 [get_ports act_credit]

# Fill chain
# A hop runs from the west neighbour's fill_out register across a channel of at most 12 um (about 5 ps)
# into this slice's hop register. Of the 862 ps, the channel, the OCV term and the 20 ps pin skew leave
# 780 ps. fill_in arrives by 385 ps and fill_out must leave 565 ps before the capturing edge, which gives
# the sending slice 297 ps (register to fill_out) and the receiving one 477 ps (fill_in to register), so
# 297 + 5 + 20 + 57 + 477 = 856 ps and the hop keeps 6 ps.
# For hold, the neighbour's clock may lead ours by the OCV term on the uncommon H-tree, 8 ps of uncertainty
# and the 20 ps pin skew, about 85 ps in all. The -85 ps minimum below makes the slice carry that hold
# delay on its own fill_in and ring_in paths, so the top adds no buffers in the channels.
set fill_inputs [get_ports {fill_in_valid fill_in_mask[*] fill_in_addr[*] fill_in_data[*]}]
set_input_delay {*}$core -max 385 $fill_inputs
set_input_delay {*}$core -min -85 $fill_inputs
set fill_outputs [get_ports {fill_out_valid fill_out_mask[*] fill_out_addr[*] fill_out_data[*]}]
set_output_delay {*}$core -max 565 $fill_outputs
set_output_delay {*}$core -min 0 $fill_outputs

# Register ring
# The ring hops between the same neighbours on ring_clk and takes the fill chain's hold budget. Half of the
# 10 ns period goes to each side, as at the unit's ring pins.
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min -85 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs
set_input_delay {*}$ring -max 5000 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# Scan chains
# Chains 0 to 6 shift on clk and chain 7 on ring_clk. The scan pins run straight to the unit's pins, whose
# shift budget is 5 ns, plus up to 500 ps across the spine. In the functional period the clk chains take the
# index port's budget, so the flow keeps their end flops near the pins.
if {$slice_mode eq "shift"} {
  set core_scan_budget 5500
} else {
  set core_scan_budget 550
}
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$ring -max 5500 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 5500 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]

# Test controls, static in both sign-off modes
# The flow leaves them free and times them from the clk edge with the whole cycle, so their trees are
# built, every scan enable and clock gate test pin stays constrained, and shift paths get hold repair.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 0 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs

# Crossings between clk and ring_clk
# Every crossing ends in a two-flop synchronizer or in a register that a synchronized handshake loads. We bound
# the data path to one clk period, so a crossing word settles well inside the synchronizer's latency, and leave hold out.
set_max_delay 888.89 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 888.89 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold relation exists between the two asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
