source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/$block/eco.tcl
read_libraries {SS FF}

read_db $build/5_route.odb
set reports $build/reports

# Without a round the routed database passes through unchanged.
if {!$eco_round} {
  puts "eco: no round"
  write_db $build/5_3_eco.odb
  exit 0
}

# EXTRACTED TIMING
# The SDC's port budgets count from the mean clock arrival, so it is read once
# the wires are extracted, and the parasitics again after its loads. The mean
# arrival sees parasitics from read_spef but not those that extract_parasitics
# leaves in the session, so the extracted wires go through a SPEF file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_route.spef
# Read once, the SPEF annotates only the first corner and the others are
# timed without the wires, so each corner reads it.
foreach corner {ss ff} {
  read_spef -corner $corner $build/5_route.spef
}
set ::clock_tree_built 1
read_constraints
check_constrained
foreach corner {ss ff} {
  read_spef -corner $corner $build/5_route.spef
}
set_layer_parasitics
set_dont_use $dont_use_cells
flow_verdict "eco inputs"

proc write_eco_slacks {stage} {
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
write_eco_slacks eco_before

# REPAIR
# Setup and hold are repaired on the extracted wires, each with a margin for
# the routing again below, which moved slacks by up to 20 ps at the top. The
# cells already placed stay locked through legalization, so that only new
# cells move.
remove_fillers
# Resizing on a routed database needs the global router's incremental mode,
# or its callback on the swapped cells crashes.
global_route -start_incremental
set db_block [ord::get_db_block]
# Every cell present now is recorded, whatever its status: the tree's buffers
# and the taps are FIRM or FIXED.
set placed {}
set locked {}
foreach inst [$db_block getInsts] {
  dict set placed [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# CLOCK SLEW
# Leaf buffers and clock gates whose registers' clock pins read more than
# eco_clock_slew_ps at SS on the extracted wires move up one size in their
# list of eco_clock_sizes, ahead of the timing repair that then sees their
# earlier arrival. At the top, three clock pins missed the 60 ps limit at TT
# in the third pass.
if {[info exists eco_clock_slew_ps]} {
  set upsized {}
  set seen {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $eco_clock_slew_ps} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
    set driver [[$net getFirstOutput] getInst]
    set name [$driver getName]
    if {$name in $seen} continue
    lappend seen $name
    set master [[$driver getMaster] getName]
    set larger ""
    foreach sizes $eco_clock_sizes {
      set size [lsearch -exact $sizes $master]
      if {$size >= 0 && $size < [llength $sizes] - 1} {
        set larger [lindex $sizes [expr {$size + 1}]]
      }
    }
    if {$larger eq ""} {
      puts [format "eco: clock pin %s at %.1f ps behind %s (%s), not upsized" [get_full_name $pin] $slew $name $master]
      continue
    }
    replace_cell $name $larger
    $driver setPlacementStatus PLACED
    lappend upsized $name
    puts [format "eco: clock pin %s at %.1f ps: %s from %s to %s" [get_full_name $pin] $slew $name $master $larger]
  }
  puts "eco: [llength $upsized] clock buffers upsized"
}
if {![info exists eco_repair_options]} {
  set eco_repair_options {}
}
repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -skip_last_gasp {*}$eco_repair_options
foreach script $eco_scripts {
  source $script
}
detailed_placement -max_displacement $detail_max_displacement

set changed 0
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [[$inst getMaster] getName]} continue
  incr changed
}
puts "eco: $changed new or resized cells"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
# Every signal wire is destroyed and routed again below, so congestion that
# the incremental update leaves does not stop the round (GRT-0116 at the top,
# after 3,058 new or resized cells).
global_route -end_incremental -allow_congestion

# ROUTING AGAIN
# The detailed router takes up every net that has guides, so a round that
# destroyed only the changed nets' wires routed every net over its old wires
# (1.25 million markers at the top), and incremental global routing on the
# partition left 1,338 nets with guides that missed pins. Every signal wire
# goes, and the block is routed again, globally as the route stage does and
# then in detail.
set destroyed 0
foreach net [$db_block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets destroyed"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$max_routing_layer 0.20
pin_access
file delete $reports/eco_congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $reports/eco_congestion.rpt -allow_congestion
if {[file exists $reports/eco_congestion.rpt] && [regexp -line {^violation type} [exec cat $reports/eco_congestion.rpt]]} {
  flow_fail "eco global route left congested gcells"
}

# DETAILED ROUTING
detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set violations [llength [regexp -all -inline -line {^violation type} [exec cat $reports/eco_drc.rpt]]]
}
puts "eco detailed route: $violations violations"
if {$violations > 0} {
  flow_fail "eco detailed route left $violations violations"
}

# FILL
set fillers {}
foreach vt $vt_list {
  lappend fillers FILLER_ASAP7_75t_[vt_suffix $vt] FILLERxp5_ASAP7_75t_[vt_suffix $vt]
}
filler_placement $fillers
global_connect
if {[catch {check_placement -verbose} result]} {
  flow_fail "check_placement: $result"
}
check_supply_pins
flow_verdict eco
write_db $build/5_3_eco.odb
