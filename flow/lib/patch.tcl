# PATCH ROUND
# The last misses of the routed database, after the ECO round, are mended
# here: clock leaves are upsized or buffered, long nets get repeaters, slew
# and then setup and hold are repaired on the extracted wires, and the patched nets lose their wires and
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
# Read once, the SPEF annotates only the first corner and the others are
# timed without the wires, so each corner reads it.
foreach corner {ss tt ff} {
  read_spef -corner $corner $build/5_4_patch_before.spef
}
set ::clock_tree_built 1
read_constraints
check_constrained
foreach corner {ss tt ff} {
  read_spef -corner $corner $build/5_4_patch_before.spef
}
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

# LONG NETS
# A net whose extracted slew at SS exceeds the slew limit less the slew
# margin at any of its pins, a partition's pins included, and whose farthest
# load lies more than patch_repeater_um from its driver, gets repeaters
# (patch_repeater_cell) at most patch_repeater_um apart. The resizer cannot
# mend such a net here: a net that it has changed carries no wire in its
# estimate (EST-0027), so that the fifth pass's repair left a BUFx2 at one end
# of a 200 um scan wire, and on the placement estimate it read the spine's
# taps 40% under their extracted slew. The partition's views carry no slew
# limit on its pins, so a partition input read up to 922 ps there unjudged.
#
# Loads that spread over more than patch_repeater_um are split in two along
# their longer side, each half behind a repeater of its own at its centre, as
# often as needed. Repeaters go on the straight line from the driver to the
# loads' centre where it crosses no partition or macro; else on a path with
# one horizontal leg at the row nearest the straight line's middle that
# crosses none, such as the spine. Where that path is more than
# patch_detour_ratio times the straight distance, the loads get no repeater:
# a first run took two 200 um scan wires of the top through the spine (400
# um, three repeaters) and missed setup from scan_in[35] by 196 ps.
proc patch_blocked {x y} {
  global patch_keepouts patch_core
  lassign $patch_core cx0 cy0 cx1 cy1
  if {$x < $cx0 || $x > $cx1 || $y < $cy0 || $y > $cy1} {
    return 1
  }
  foreach box $patch_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
proc patch_leg_clear {x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / 1.0)))}]
  for {set step 0} {$step <= $steps} {incr step} {
    set f [expr {double($step) / $steps}]
    if {[patch_blocked [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]]} {
      return 0
    }
  }
  return 1
}
# The nearest free point, searched outward in steps of half a micron
proc patch_free_point {x y} {
  if {![patch_blocked $x $y]} {
    return [list $x $y]
  }
  for {set radius 0.5} {$radius <= 100.0} {set radius [expr {$radius + 0.5}]} {
    foreach {dx dy} [list 0 $radius 0 -$radius $radius 0 -$radius 0 $radius $radius -$radius -$radius $radius -$radius -$radius $radius] {
      if {![patch_blocked [expr {$x + $dx}] [expr {$y + $dy}]]} {
        return [list [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
  }
  return {}
}
# Points of a path from (x0, y0) to (x1, y1), or an empty list
proc patch_path {x0 y0 x1 y1} {
  global patch_core
  if {[patch_leg_clear $x0 $y0 $x1 $y1]} {
    return [list $x0 $y0 $x1 $y1]
  }
  lassign $patch_core cx0 cy0 cx1 cy1
  set middle [expr {($y0 + $y1) / 2.0}]
  for {set offset 0.0} {$offset <= $cy1 - $cy0} {set offset [expr {$offset + 1.0}]} {
    foreach y [list [expr {$middle + $offset}] [expr {$middle - $offset}]] {
      if {$y < $cy0 || $y > $cy1} continue
      if {[patch_leg_clear $x0 $y0 $x0 $y] && [patch_leg_clear $x0 $y $x1 $y] && [patch_leg_clear $x1 $y $x1 $y1]} {
        return [list $x0 $y0 $x0 $y $x1 $y $x1 $y1]
      }
    }
  }
  return {}
}
proc patch_pin_xy {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[get_property $pin is_port]} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    set box [$bterm getBBox]
    return [list [expr {($box xMin + $box xMax) / 2.0 / $dbu}] [expr {($box yMin + $box yMax) / 2.0 / $dbu}]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
proc patch_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc patch_insert_repeater {loads xy} {
  global patch_repeater_cell patch_repeaters
  incr patch_repeaters
  set pins {}
  foreach load $loads {
    lappend pins [lindex $load 0]
  }
  # insert_buffer appends a number to the names given: the new repeater is
  # found as the loads' new driver.
  insert_buffer -buffer_cell $patch_repeater_cell -load_pins $pins -location $xy \
    -buffer_name patch_repeater_ -net_name patch_repeater_net_
  set output [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
  set repeater [get_cells -of_objects $output]
  if {[llength $output] != 1 || [get_property $repeater ref_name] ne $patch_repeater_cell} {
    flow_fail "patch: no repeater found before [get_full_name [lindex $pins 0]]"
  }
  return [list [get_pins -of_objects $repeater -filter "direction == input"] {*}$xy]
}
# Repeaters between a driver at driver_xy and loads, each {pin x y}: loads
# that spread over more than patch_repeater_um are split in two, each half
# behind a repeater at its centre, and each half gets its own chain.
proc patch_repeat {driver_xy loads} {
  global patch_repeater_um
  lassign [patch_spread $loads] x0 y0 x1 y1
  if {[llength $loads] > 1 && ($x1 - $x0) + ($y1 - $y0) > $patch_repeater_um} {
    set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 1 : 2}]
    set sorted [lsort -real -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set heads {}
    foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
      lassign [patch_spread $group] gx0 gy0 gx1 gy1
      set centre [patch_free_point [expr {($gx0 + $gx1) / 2.0}] [expr {($gy0 + $gy1) / 2.0}]]
      if {$centre eq ""} {
        flow_fail "patch: no free point near the loads of [get_full_name [lindex $group 0 0]]"
        return
      }
      if {[llength $group] > 1} {
        set head [patch_insert_repeater $group $centre]
        patch_repeat $centre $group
        lappend heads $head
      } else {
        lappend heads [lindex $group 0]
      }
    }
    foreach head $heads {
      patch_chain $driver_xy [list $head]
    }
    return
  }
  patch_chain $driver_xy $loads
}
proc patch_spread {loads} {
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
# A chain of repeaters from the driver towards loads that lie close together
proc patch_chain {driver_xy loads} {
  global patch_repeater_um patch_detour_ratio
  lassign [patch_spread $loads] x0 y0 x1 y1
  set far 0.0
  foreach load $loads {
    set far [expr {max($far, [patch_distance $driver_xy [lrange $load 1 2]])}]
  }
  if {$far <= $patch_repeater_um} {
    return
  }
  # A partition's pins lie on its edge, inside the keep-out: the path runs
  # between the free points nearest the driver and the loads' centre.
  set centre [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  set start [patch_free_point {*}$driver_xy]
  set end [patch_free_point {*}$centre]
  set path {}
  if {$start ne "" && $end ne ""} {
    set path [patch_path {*}$start {*}$end]
  }
  if {$path eq ""} {
    flow_fail "patch: no free path to [get_full_name [lindex $loads 0 0]]"
    return
  }
  set length 0.0
  set legs {}
  for {set i 0} {$i + 3 < [llength $path]} {incr i 2} {
    set leg [lrange $path $i [expr {$i + 3}]]
    lappend legs $leg
    set length [expr {$length + abs([lindex $leg 2] - [lindex $leg 0]) + abs([lindex $leg 3] - [lindex $leg 1])}]
  }
  # A path much longer than the straight one costs more delay in its
  # repeaters than the wire does: such loads are left as they are, and listed.
  set direct [patch_distance $start $end]
  if {$length > $patch_detour_ratio * $direct} {
    lappend ::patch_detours [format "%s (path %.0f um, straight %.0f um)" [get_full_name [lindex $loads 0 0]] $length $direct]
    return
  }
  # The loads lie up to far - |driver, centre| beyond the centre.
  set total [expr {$length + max(0.0, $far - [patch_distance $driver_xy $centre])}]
  set count [expr {max(1, int(ceil($total / $patch_repeater_um)) - 1)}]
  # Points at equal steps along the path, the far one first
  set points {}
  for {set k $count} {$k >= 1} {incr k -1} {
    set at [expr {$length * $k / ($count + 1)}]
    foreach leg $legs {
      lassign $leg xa ya xb yb
      set leg_length [expr {abs($xb - $xa) + abs($yb - $ya)}]
      if {$at <= $leg_length || $leg eq [lindex $legs end]} {
        set f [expr {$leg_length > 0 ? min(1.0, $at / $leg_length) : 0.0}]
        lappend points [patch_free_point [expr {$xa + $f * ($xb - $xa)}] [expr {$ya + $f * ($yb - $ya)}]]
        break
      }
      set at [expr {$at - $leg_length}]
    }
  }
  foreach point $points {
    set loads [list [patch_insert_repeater $loads $point]]
  }
}

set patch_repeaters 0
set patch_detours {}
if {$patch_repeater_um > 0} {
  set dbu [$db_block getDbUnitsPerMicron]
  set core [$db_block getCoreArea]
  set patch_core [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                       [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
  set patch_keepouts {}
  foreach inst [$db_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend patch_keepouts [list [expr {[$box xMin] / double($dbu) - $patch_repeater_halo}] [expr {[$box yMin] / double($dbu) - $patch_repeater_halo}] \
                                 [expr {[$box xMax] / double($dbu) + $patch_repeater_halo}] [expr {[$box yMax] / double($dbu) + $patch_repeater_halo}]]
  }
  set target [expr {$patch_slew_limit_ps * (1.0 - $patch_slew_margin / 100.0)}]
  set_max_transition $target [current_design]
  report_check_types -max_slew -violators > $reports/patch_long_nets_slew.txt
  set long_nets {}
  foreach line [split [exec cat $reports/patch_long_nets_slew.txt] \n] {
    if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+\s+\(VIOLATED\)} $line -> name slew]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      flow_fail "patch: slew pin $name has no net"
      continue
    }
    if {![dict exists $long_nets $net] || [dict get $long_nets $net] < $slew} {
      dict set long_nets $net $slew
    }
  }
  set channel [open $reports/patch_long_nets.txt w]
  puts $channel "# net, worst extracted slew at SS (ps), driver to farthest load (um), repeaters"
  dict for {net slew} $long_nets {
    set net_name [get_full_name $net]
    set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] [get_ports -quiet -of_objects $net -filter "direction == input"]]
    set sinks [get_pins -quiet -of_objects $net -filter "direction == input"]
    set out_ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1 || [llength $out_ports] > 0 || [llength $sinks] == 0} {
      puts $channel [format "%s %.0f - skipped: %d drivers, %d output ports" $net_name $slew [llength $drivers] [llength $out_ports]]
      continue
    }
    set clock_sinks 0
    foreach sink $sinks {
      if {[get_property $sink is_register_clock] || [llength [get_property $sink clocks]] > 0} {
        incr clock_sinks
      }
    }
    if {$clock_sinks} {
      puts $channel [format "%s %.0f - skipped: %d clock pins" $net_name $slew $clock_sinks]
      continue
    }
    set driver_xy [patch_pin_xy $drivers]
    set loads {}
    set far 0.0
    foreach sink $sinks {
      set xy [patch_pin_xy $sink]
      lappend loads [list $sink {*}$xy]
      set far [expr {max($far, [patch_distance $driver_xy $xy])}]
    }
    set repeaters_before $patch_repeaters
    set detours_before [llength $patch_detours]
    if {$far > $patch_repeater_um} {
      patch_repeat $driver_xy $loads
    }
    puts -nonewline $channel [format "%s %.0f %.0f %d" $net_name $slew $far [expr {$patch_repeaters - $repeaters_before}]]
    foreach detour [lrange $patch_detours $detours_before end] {
      puts -nonewline $channel " - left: $detour"
    }
    puts $channel ""
  }
  close $channel
  # The repairs below judge the partitions' pins against the kit's limit too.
  set_max_transition $patch_slew_limit_ps [current_design]
  puts "patch: [dict size $long_nets] nets over [format %.0f $target] ps, $patch_repeaters repeaters"
  foreach detour $patch_detours {
    puts "patch: no repeaters to $detour"
  }
}
flow_verdict "patch long nets"

# SLEW AND HOLD
# Slew and capacitance are repaired with a margin on the extracted wires, then
# setup and hold, each with a margin for the routing below. A net that either
# repair changes carries no wire in its estimate, so the margins cover that
# too.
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

# EDGE STRIPS
# Between a row of partitions and the die edge that it faces runs a strip
# without rows, 1.5 um deep at the top, where no repeater can stand. The
# sixth pass's global route took two 200 um scan wires along the south strip
# on M2, and sign-off read 577 and 501 ps at SS on them against the 320 ps
# limit. In its incremental mode the global router keeps the capacities of
# the database's gcell grid: a trial on the ECO round's database with routing
# obstructions on M2 and M4 in the strip routed such nets along it on M2
# again. So the guides are moved instead: a guide on a horizontal layer below
# patch_strip_layer that runs more than patch_repeater_um along a strip moves
# to patch_strip_layer, and each of its end gcells gets a via guide for every
# layer from M2 up to it, so that the detailed router can climb there from
# whatever layer meets the run. A level without patch_strip_layer keeps its
# guides.
proc patch_edge_strips {} {
  global db_block
  set die [$db_block getDieArea]
  set strips {}
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    if {[$box yMin] > [$die yMin] && [$box yMin] - [$die yMin] < [[$inst getMaster] getHeight] / 10} {
      lappend strips [list [$box xMin] [$die yMin] [$box xMax] [$box yMin]]
    }
    if {[$box yMax] < [$die yMax] && [$die yMax] - [$box yMax] < [[$inst getMaster] getHeight] / 10} {
      lappend strips [list [$box xMin] [$box yMax] [$box xMax] [$die yMax]]
    }
  }
  return $strips
}
if {[info exists patch_strip_layer]} {
  set tech [[ord::get_db] getTech]
  set top_layer [$tech findLayer $patch_strip_layer]
  if {$top_layer eq "NULL" || [$top_layer getDirection] ne "HORIZONTAL"} {
    flow_fail "patch_strip_layer $patch_strip_layer is not a horizontal routing layer"
    flow_verdict patch
  }
  set stack {}
  for {set level [[$tech findLayer M2] getRoutingLevel]} {$level <= [$top_layer getRoutingLevel]} {incr level} {
    lappend stack [$tech findRoutingLayer $level]
  }
  set strips [patch_edge_strips]
  set um [$db_block getDefUnits]
  set min_run [expr {round($patch_repeater_um * $um)}]
  set channel [open $reports/patch_strip_runs.txt w]
  puts $channel "# Global route guides moved to $patch_strip_layer along the edge strips"
  foreach strip $strips {
    puts $channel "# strip [join [lmap v $strip {format %.3f [expr {double($v) / $um}]}]] um"
  }
  puts $channel "# net layer x0 y0 x1 y1 (um)"
  set moved 0
  foreach net [$db_block getNets] {
    if {[$net isSpecial]} continue
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {$layer ne [$guide getViaLayer] || [$layer getDirection] ne "HORIZONTAL"} continue
      if {[$layer getRoutingLevel] >= [$top_layer getRoutingLevel]} continue
      set box [$guide getBox]
      if {[$box xMax] - [$box xMin] <= $min_run} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set inside 0
      foreach strip $strips {
        lassign $strip x0 y0 x1 y1
        if {$y > $y0 && $y < $y1 && [$box xMin] < $x1 && [$box xMax] > $x0} {
          set inside 1
        }
      }
      if {!$inside} continue
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set gcell [expr {$y1 - $y0}]
      odb::dbGuide_destroy $guide
      odb::dbGuide_create $net $top_layer $top_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
      foreach end [list $x0 [expr {$x1 - $gcell}]] {
        foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
          odb::dbGuide_create $net $lower $upper [odb::new_Rect $end $y0 [expr {$end + $gcell}] $y1] 0
        }
      }
      puts $channel [format "%s %s %.3f %.3f %.3f %.3f" [$net getName] [$layer getName] [expr {double($x0) / $um}] [expr {double($y0) / $um}] [expr {double($x1) / $um}] [expr {double($y1) / $um}]]
      incr moved
    }
  }
  close $channel
  puts "patch: $moved guides along the edge strips moved to $patch_strip_layer"
}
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
