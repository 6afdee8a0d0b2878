# MODE
# Without SIGNOFF_MODE (the implementation flow) this file times func with
# test_mode and scan_en left free, so that repair also sees the shift paths.
set mode func
set test_pins_free 1
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
  set test_pins_free 0
}
set clk_period [expr {$mode eq "shift" ? 10000.0 : 1250.0}]
set ring_period 10000.0
set tck_period 40000.0

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST MODES
if {!$test_pins_free} {
  # Scan shift and capture hold test_mode high; func and mbist hold it low.
  set_case_analysis [expr {$mode in {shift capture} ? 1 : 0}] [get_ports test_mode]
  # The scan enable is high only while the chains shift.
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
  # Each partition's chain ends in an AND with its scan_en pin, so its scan_out
  # pins are low outside shift. The timing views keep the arc from clk, which
  # the partition's own case analysis removes.
  if {$mode ne "shift"} {
    set_case_analysis 0 [get_pins u_lane_*/scan_out*]
  }
}

# MEMORY BIST
if {$mode in {func mbist}} {
  # The sequencer raises bist_mode only on a drained array, so func and mbist
  # each time one side of the partitions' SRAM input muxes.
  set_case_analysis [expr {$mode eq "mbist" ? 1 : 0}] [get_pins u_lane_*/bist_mode]
}

# LOADS AND DRIVERS
set_load 4 [get_ports {particle_in_tready result_out_tdata* result_out_tvalid ring_out_*}]
set_load 10 [get_ports {tile_in_tready tdo tdo_en scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]
set tap_clock [at_mean_arrival tck]

# PARTICLE AND RESULT STREAMS
set stream_inputs [get_ports {particle_in_tdata* particle_in_tuser* particle_in_tvalid particle_in_tlast result_out_tready}]
set stream_outputs [get_ports {particle_in_tready result_out_tdata* result_out_tvalid}]
set_input_delay {*}$core_clock -max 500 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max 500 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# TILE STREAM
set tile_inputs [get_ports {tile_in_tdata* tile_in_tuser* tile_in_tvalid tile_in_tlast}]
set_input_delay {*}$core_clock -max 650 $tile_inputs
set_input_delay {*}$core_clock -min 0 $tile_inputs
set_output_delay {*}$core_clock -max 650 [get_ports tile_in_tready]
set_output_delay {*}$core_clock -min 0 [get_ports tile_in_tready]

# SCAN
set scan_budget [expr {0.4 * $clk_period}]
set scan_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core_clock -max $scan_budget $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# REGISTER RING
set_input_delay {*}$ring_clock -max 4000 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$ring_clock -max 4000 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_data* ring_out_valid}]

# TAP
set tap_budget [expr {0.4 * $tck_period}]
set_input_delay {*}$tap_clock -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$tap_clock -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_clock -max $tap_budget [get_ports {tdo tdo_en}]
set_output_delay {*}$tap_clock -min 0 [get_ports {tdo tdo_en}]

# ASYNCHRONOUS INPUTS
# rst_n is released through a two-flop synchronizer on clk and bypasses it in
# test mode; one core period bounds it to every register that it reaches.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
# Same for ring_rst_n and its synchronizer on ring_clk.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# Same for trst_n and its synchronizer on tck.
set_max_delay $tck_period -ignore_clock_latency -from [get_ports trst_n]
# The node address is a strap that is stable while the ring runs; one ring
# period bounds it all the same.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_node_id*]
# Asynchronous inputs have no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n trst_n ring_node_id*}]

# FLOW TEST INPUTS
if {$test_pins_free} {
  # In the flow scan_en and test_mode are free, but they change only between
  # shift cycles of 10 ns, eight core cycles.
  set_multicycle_path -setup 8 -from [get_ports {scan_en test_mode}]
  # Hold stays at the launch edge.
  set_multicycle_path -hold 7 -from [get_ports {scan_en test_mode}]
  # scan_out follows scan_en through the chain-end gates, so it changes only
  # in shift, whose 10 ns period these eight cycles and 40% of 10 ns give.
  set_output_delay {*}$core_clock -max [expr {0.4 * 10000.0}] [get_ports scan_out*]
  set_multicycle_path -setup 8 -to [get_ports scan_out*]
  # Hold stays at the launch edge.
  set_multicycle_path -hold 7 -to [get_ports scan_out*]
  # They reach the ring and the TAP's wrapper control as levels too, where one
  # shift cycle bounds them in place of the crossing bounds below.
  set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks {ring_clk tck}]
  # The last chain ends on ring registers, whose bit reaches scan_out only in
  # shift. There clk and ring_clk come from one source and the chain is timed
  # at 10 ns, so the crossing bound below does not apply to setup. Hold stays
  # at the common edge, as shift times it, so that the flow pads the path:
  # the ring's clock reaches its registers about 450 ps before clk's mean.
  set_false_path -setup -from [get_clocks ring_clk] -to [get_ports scan_out*]
  # The eight-cycle rule above counts the hold edge in launch periods, which
  # are ring_clk's here; counted in clk's periods it returns to the common edge.
  set_multicycle_path -hold -end 7 -from [get_clocks ring_clk] -to [get_ports scan_out*]
}

# CROSSINGS
# In shift the tester drives clk and ring_clk from one source, and paths
# between them are timed as synchronous.
if {$mode ne "shift"} {
  # The ring and the core exchange held data under a request and acknowledge
  # handshake. One core period bounds each path between the two clocks.
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
  # Same for the acknowledge and the held data back to the core.
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
  # No hold relation exists between the two asynchronous clocks.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
  if {$test_pins_free} {
    # No hold relation exists between the two asynchronous clocks. In the
    # flow the cut stops at clk's registers, so that the ring registers' path
    # to scan_out keeps the hold check that shift gives it (above).
    set_false_path -hold -from [get_clocks ring_clk] -to [all_registers -clock clk]
  } else {
    # No hold relation exists between the two asynchronous clocks.
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
  }
}
if {$mode eq "shift"} {
  # Every flop takes SI in shift, and the chains pass from core registers to
  # ring registers, never back, so the ring's held data and request reach no
  # core D pin that captures. Their hold is that of the functional crossing.
  # scan_out, which the last chain reaches from ring registers, keeps its hold.
  set_false_path -hold -from [get_clocks ring_clk] -to [all_registers -clock clk]
}
# The TAP reaches MBIST control and status and the partition wrappers across
# clk and tck. One core period bounds each such path.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Same bound from tck into the core.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# No hold relation exists between the two asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
# No hold relation exists between the two asynchronous clocks.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
