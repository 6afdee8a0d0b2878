source flow/lib/platform.tcl
source flow/lib/checks.tcl
read_libraries {SS FF}

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints
check_constrained
flow_verdict "route inputs"
set_layer_parasitics
set_dont_use $dont_use_cells
set reports $build/reports
source flow/lib/reports.tcl

# Worst and total slack at each corner, in ps
proc write_corner_slacks {stage} {
  global reports
  set channel [open $reports/${stage}_corners.txt w]
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      set worst [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
      puts $channel [format "%s %s worst %.1f tns %.1f" $corner $side $worst $total]
    }
  }
  close $channel
  puts [exec cat $reports/${stage}_corners.txt]
}

# GLOBAL ROUTING
# M2 loses the most to pin access and the power rails, so it keeps the most in reserve.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$max_routing_layer 0.20
set congestion_report $reports/route_congestion.rpt
file delete $congestion_report
pin_access
global_route -congestion_iterations 50 -congestion_report_file $congestion_report -allow_congestion -verbose

set overflow 0
if {[file exists $congestion_report]} {
  set overflow [llength [regexp -all -inline -line {^violation type} [exec cat $congestion_report]]]
}
puts "global route: $overflow congested gcells"

# REPAIR ON GLOBAL ROUTES
# The port budgets count from the mean clock arrival, which the SDC takes when
# it is read, so it is read again on the routed clock wires.
estimate_parasitics -global_routing
read_constraints
write_corner_slacks route_global_before_repair
global_route -start_incremental
# Routed wires load drivers more than the placement estimate did: at the top,
# 1,140 pins were over the 320 ps slew limit at SS after routing, on nets of
# 50 to 65 loads and long wires to the partition pins. Slew and capacitance
# are repaired on the global routes with a margin for detailed routing.
repair_design -slew_margin 20 -cap_margin 20
# A level may keep more hold margin (route_hold_margin_ps) where detailed
# routing takes more of it.
set hold_margin 6
if {[info exists route_hold_margin_ps]} {
  set hold_margin $route_hold_margin_ps
}
# A level may repair hold on the placement estimate (route_hold_estimate):
# at the top the global router's update after each hold buffer took over 20
# minutes for a few thousand endpoints, and the ECO round on the extracted
# wires mends what the estimate leaves.
# A level may also cap the endpoints that hold repair takes on the global
# routes (route_hold_endpoint_cap): above the cap the margin falls to 0, so
# that only real misses get buffers and the ECO round mends the rest.
if {[info exists route_hold_endpoint_cap]} {
  set near [llength [find_timing_paths -path_delay min -scenes ff -group_path_count [expr {$route_hold_endpoint_cap + 1}] \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $hold_margin]]
  puts "global route: $near endpoints within $hold_margin ps of hold at FF (cap $route_hold_endpoint_cap)"
  if {$near > $route_hold_endpoint_cap} {
    set hold_margin 0
    puts "global route: hold margin lowered to 0 ps"
  }
}
if {[info exists route_hold_estimate] && $route_hold_estimate} {
  repair_timing -setup -skip_last_gasp
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $hold_margin -skip_last_gasp
} else {
  repair_timing -setup -hold -hold_margin $hold_margin -skip_last_gasp
}
detailed_placement -max_displacement $detail_max_displacement
global_connect
global_route -end_incremental -congestion_report_file $congestion_report

estimate_parasitics -global_routing
write_reports route_global
write_corner_slacks route_global
write_db $build/5_1_global_route.odb

# Detailed routing only pays on a clean global route whose setup is within 5% of the period.
# A level may set its own floor (route_setup_floor_ps) for a pass that must
# reach the layout whatever its slack.
set setup_floor [expr {-0.05 * [get_property [get_clocks clk] period]}]
if {[info exists route_setup_floor_ps]} {
  set setup_floor $route_setup_floor_ps
}
set setup_worst [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ss] max]}]
if {$overflow > 0} {
  flow_fail "global route left $overflow congested gcells"
}
if {$setup_worst < $setup_floor} {
  flow_fail [format "setup at SS is %.1f ps, beyond %.1f ps" $setup_worst $setup_floor]
}
flow_verdict "global route"

# DETAILED ROUTING
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set violations [llength [regexp -all -inline -line {^violation type} [exec cat $reports/route_drc.rpt]]]
}
puts "detailed route: $violations violations"
if {$violations > 0} {
  flow_fail "detailed route left $violations violations"
}
write_reports route
write_db $build/5_2_detailed_route.odb

# FILL
# Each Vt has its own implant, so each needs fillers of its own (DPL-0050).
set fillers {}
foreach vt $vt_list {
  lappend fillers FILLER_ASAP7_75t_[vt_suffix $vt] FILLERxp5_ASAP7_75t_[vt_suffix $vt]
}
filler_placement $fillers
global_connect

# CHECKS
if {[catch {check_placement -verbose} result]} {
  flow_fail "check_placement: $result"
}
check_supply_pins

flow_verdict route
write_db $build/5_route.odb
write_def $build/5_route.def

# Extraction drops the router's patches, so it comes after the database is written.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_corner_slacks route
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 > $reports/route_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 > $reports/route_hold_paths.txt
