# PATCH ROUND
# The last misses of the routed database, after the ECO round, are mended
# here: clock leaves are upsized or buffered, slew and then setup and hold are
# repaired on the extracted wires, and the patched nets lose their wires and
# get new global routes. Every other net keeps its global route, the guides
# that the detailed router follows, so its new wires lie close to the old
# ones. The ECO round, which routed every net globally again, moved slacks by
# up to 18 ps at the top.
#
# patch_route_scope says which wires go. With "changed" only the patched
# nets' wires go, and the other nets lose their guides, so that the detailed
# router leaves their wires as they are. With "all" every signal wire goes and
# every net is routed again in detail on its guides. PATCH_SCOPE and PATCH_DB
# (the database written) override the level's setting for a trial.
source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/$block/patch.tcl
if {[info exists ::env(PATCH_SCOPE)] && $::env(PATCH_SCOPE) ne ""} {
  set patch_route_scope $::env(PATCH_SCOPE)
}
set patch_db $build/5_4_patch.odb
if {[info exists ::env(PATCH_DB)] && $::env(PATCH_DB) ne ""} {
  set patch_db $::env(PATCH_DB)
}
read_libraries {SS TT FF}

read_db $build/5_3_eco.odb
set reports $build/reports

# Without a round the database passes through unchanged.
if {!$patch_round} {
  puts "patch: no round"
  write_db $patch_db
  exit 0
}

# EXTRACTED TIMING
# As in the ECO round: the SDC's port budgets count from the mean clock
# arrival, so the SPEF is read before the SDC and again after its loads.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_4_patch_before.spef
read_spef $build/5_4_patch_before.spef
set ::clock_tree_built 1
read_constraints
check_constrained
read_spef $build/5_4_patch_before.spef
set_layer_parasitics
set_dont_use $dont_use_cells
flow_verdict "patch inputs"

proc write_patch_slacks {stage} {
  global reports
  set channel [open $reports/${stage}_corners.txt w]
  foreach corner {ss tt ff} {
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

write_patch_slacks patch_before
report_check_types -max_slew -max_capacitance -violators > $reports/patch_before_electrical.txt

remove_fillers
global_route -start_incremental
set db_block [ord::get_db_block]
# Every cell present now is recorded with its master and place, whatever its
# status, and the placed ones are locked through legalization.
set before {}
set locked {}
foreach inst [$db_block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# CLOCK SLEW
# Register clock pins that read more than patch_clock_slew_ps at the worst
# corner are mended on their net: its driver, a leaf buffer or clock gate,
# moves up one size in its list of patch_clock_sizes, and pins still over
# then get a buffer of their own at their centroid (patch_clock_buffer).
# Sign-off judges clock-pin slew against 60 ps at TT; the fourth pass missed
# it on three registers 80 um from their leaf buffer, which read 68 ps at SS
# and 63 ps at TT. The partitions' clock pins are listed, not mended.
proc clock_slew_misses {} {
  global patch_clock_slew_ps
  set misses {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $patch_clock_slew_ps} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      puts [format "patch: partition clock pin %s at %.1f ps, not judged by sign-off's clock-pin slew" [get_full_name $pin] $slew]
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      flow_fail "clock pin [get_full_name $pin] has no driver"
      continue
    }
    dict lappend misses [[$net getFirstOutput] getInst] $pin
  }
  return $misses
}
set upsized 0
dict for {driver pins} [clock_slew_misses] {
  set name [$driver getName]
  set master [[$driver getMaster] getName]
  set larger ""
  foreach sizes $patch_clock_sizes {
    set size [lsearch -exact $sizes $master]
    if {$size >= 0 && $size < [llength $sizes] - 1} {
      set larger [lindex $sizes [expr {$size + 1}]]
    }
  }
  if {$larger eq ""} {
    puts "patch: $name ($master) has no larger size"
    continue
  }
  replace_cell $name $larger
  $driver setPlacementStatus PLACED
  incr upsized
  puts "patch: [llength $pins] clock pins over: $name from $master to $larger"
}
puts "patch: $upsized clock drivers upsized"
set clock_buffers 0
dict for {driver pins} [clock_slew_misses] {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {$sum_x / [llength $pins] / double($dbu)}]
  set y [expr {$sum_y / [llength $pins] / double($dbu)}]
  incr clock_buffers
  insert_buffer -buffer_cell $patch_clock_buffer -load_pins $pins -location [list $x $y] \
    -buffer_name patch_clock_buffer_$clock_buffers -net_name patch_clock_net_$clock_buffers
  puts [format "patch: %d clock pins of %s still over: patch_clock_buffer_%d at (%.1f, %.1f)" [llength $pins] [$driver getName] $clock_buffers $x $y]
}
foreach pins [dict values [clock_slew_misses]] {
  foreach pin $pins {
    flow_fail [format "clock pin %s still at %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
  }
}

# SLEW AND HOLD
# Slew and capacitance are repaired with a margin on the extracted wires, then
# setup and hold, each with a margin for the routing below.
repair_design -slew_margin $patch_slew_margin -cap_margin $patch_slew_margin
repair_timing -setup -hold -setup_margin $patch_setup_margin -hold_margin $patch_hold_margin -skip_last_gasp
# A resized cell keeps its lock, and a larger one then overlaps its
# neighbours: the first round failed check_placement after routing on four
# such cells. Resized cells are released, so that legalization moves them.
foreach inst [$db_block getInsts] {
  if {[$inst getPlacementStatus] ne "LOCKED"} continue
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    puts "patch: resized $name released for legalization"
  }
}
detailed_placement -max_displacement $detail_max_displacement
if {[catch {check_placement -verbose} result]} {
  flow_fail "check_placement after legalization: $result"
  flow_verdict patch
}

# CHANGED CELLS AND NETS
# A cell is changed when it is new, resized or moved. Each signal net on one
# of its pins loses its wire, and so does each net that a removed cell left.
set changed_cells 0
set changed_nets {}
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set changed_nets [$net getName] 1
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$db_block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "patch: $changed_cells new, resized or moved cells, $removed removed"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# A net that a removed cell left with fewer than two pins loses its wire too.
if {$patch_route_scope ni {changed all}} {
  flow_fail "patch_route_scope $patch_route_scope is neither changed nor all"
  flow_verdict patch
}
set destroyed 0
set unguided 0
foreach net [$db_block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set wire [$net getWire]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$patch_route_scope eq "all" || [dict exists $changed_nets $name] || $pins < 2} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
}
puts "patch: wires of $destroyed nets destroyed"
global_connect
global_route -end_incremental -allow_congestion
# Guides are written for every net, and the detailed router's track
# assignment takes up every net that has them, over any wires it keeps: a
# first trial put 296,000 markers on the top by a tenth of its first pass.
if {$patch_route_scope eq "changed"} {
  foreach net [$db_block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      $net clearGuides
      incr unguided
    }
  }
  puts "patch: guides of $unguided routed nets cleared"
}

# DETAILED ROUTING
# A pin that gets no access point (DRT-1231) stops the router: its net loses
# its wire too, and the router runs again, at most patch_route_attempts
# times.
set attempt 0
while 1 {
  incr attempt
  set code [catch {detailed_route -output_drc $reports/patch_drc.rpt -drc_report_iter_step 5 -verbose 1} result]
  if {!$code} break
  puts "patch: detailed route attempt $attempt stopped: $result"
  if {$attempt >= $patch_route_attempts || ![regexp {DRT-1231} $result]} {
    flow_fail "patch detailed route stopped: $result"
    flow_verdict patch
  }
  # The router names the pin in its log, not in the error.
  set freed 0
  set log [open $::env(PATCH_LOG)]
  set text [read $log]
  close $log
  foreach {match pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set slash [string last / $pin_name]
    set inst [$db_block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      puts "patch: net [$net getName] of pin $pin_name loses its wire"
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  if {!$freed} {
    flow_fail "patch detailed route stopped and no wire could be freed: $result"
    flow_verdict patch
  }
}
# The routed database is kept before fill, so that a later failure costs no
# second route.
write_db $build/5_4_patch_routed.odb
set violations 0
if {[file exists $reports/patch_drc.rpt]} {
  set violations [llength [regexp -all -inline -line {^violation type} [exec cat $reports/patch_drc.rpt]]]
}
puts "patch detailed route: $violations violations"
if {$violations > 0} {
  flow_fail "patch detailed route left $violations violations"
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
flow_verdict patch
write_db $patch_db
