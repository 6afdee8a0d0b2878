source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/$block/clock.tcl
read_libraries {SS FF}

read_db $build/3_place.odb
read_constraints
check_constrained
flow_verdict "cts inputs"
set_layer_parasitics
set_dont_use $dont_use_cells
set reports $build/reports

# The platform estimates clock wires at 51 ohm/um, where the tree runs on M5 at 19.
set_wire_rc -clock -layer $cts_wire_layer

# SRAM CLOCK PINS
set detached {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $cts_detached_masters} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} continue
    lappend detached $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}
puts "[expr {[llength $detached] / 2}] macro clock pins detached"

# PARTITION CLOCK PINS
set trunk_pins {}
if {[info exists cts_trunk_masters]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $cts_trunk_masters} continue
    set iterm [$inst findITerm $cts_trunk_pin]
    lappend trunk_pins $iterm
    $iterm disconnect
  }
  puts "[llength $trunk_pins] partition clock pins detached"
}

# CLOCK TREES
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable -repair_clock_nets

# Nets at the bottom of the buffer tree below a clock net, dummy loads aside
proc tree_leaves {net} {
  set leaves {}
  set below 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![string match BUFx* [$master getName]]} continue
    set output [[$iterm getInst] getFirstOutput]
    if {[$output getNet] eq "NULL"} continue
    set below 1
    lappend leaves {*}[tree_leaves [$output getNet]]
  }
  if {!$below} {
    lappend leaves $net
  }
  return $leaves
}

# Each macro clock pin gets a buffer of its own beside it, on the net above the
# nearest leaf of its old tree. Hung on the leaf itself, the 25 fF pin and the
# wire to it clocked the SRAMs about 100 ps after their flops.
set macro_clock_buffer BUFx8_ASAP7_75t_L
set db_block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set index 0
foreach {iterm net_name} $detached {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves [$db_block findNet $net_name]] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $db_block $buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $db_block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "[[$iterm getInst] getName] clock from [$buffer getName] on [$parent getName]"
  incr index
}

# PARTITION TRUNK
# An H-tree from the die's centre reached the partitions' clock pins about
# 500 ps after the port at SS, and the top's registers wait for them. The
# pins hang instead on a trunk of repeaters that runs from the clock port
# along the line between the two rows of pins, with one tap buffer for each
# column. The branch balance below delays the near columns.
proc place_buffer {master name x y input_net} {
  set db_block [ord::get_db_block]
  set buffer [odb::dbInst_create $db_block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $db_block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer getFirstOutput] connect $net
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  return $net
}

if {[llength $trunk_pins]} {
  set db_block [ord::get_db_block]
  set columns [dict create]
  set ys {}
  foreach iterm $trunk_pins {
    lassign [$iterm getAvgXY] found x y
    dict lappend columns $x $iterm
    lappend ys $y
  }
  set trunk_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set far_x [tcl::mathfunc::max {*}[dict keys $columns]]
  set spacing [expr {int($cts_trunk_spacing * [$db_block getDbUnitsPerMicron])}]

  set port [$db_block findBTerm $cts_trunk_port]
  set net [$port getNet]
  set x [[$port getBBox] xMax]
  set repeaters {}
  set index 0
  while {1} {
    set net [place_buffer $cts_trunk_buffer trunkbuf_$index $x $trunk_y $net]
    lappend repeaters $x $net
    incr index
    if {$x >= $far_x} break
    set x [expr {min($x + $spacing, $far_x)}]
  }

  set index 0
  foreach x [lsort -integer [dict keys $columns]] {
    set tap_net ""
    foreach {repeater_x repeater_net} $repeaters {
      if {$repeater_x <= $x} {
        set tap_net $repeater_net
      }
    }
    set column_net [place_buffer $cts_trunk_tap_buffer trunktap_$index $x $trunk_y $tap_net]
    foreach iterm [dict get $columns $x] {
      $iterm connect $column_net
    }
    incr index
  }
  puts "partition trunk: [expr {[llength $repeaters] / 2}] repeaters, $index taps"
}

# LEAF SPLIT
# Leaves that spread over more than a cluster's width, or lie far from their
# buffer, missed the 60 ps clock slew limit at TT once routed. Their
# registers are gathered in squares of that width. The leaf buffer moves to
# the first square, and each other square gets a copy of it on the same
# input net.
proc split_leaves {net size} {
  set copies 0
  set shared 0
  set squares [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      incr copies [split_leaves [$output getNet] $size]
    } elseif {[string match ICG* [$master getName]]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        incr copies [split_leaves [[$inst findITerm GCLK] getNet] $size]
      }
    } elseif {![$master isBlock]} {
      lassign [$iterm getAvgXY] found x y
      dict lappend squares "[expr {$x / $size}] [expr {$y / $size}]" $iterm
      continue
    }
    set shared 1
  }
  if {![dict size $squares] || ($shared && [dict size $squares] < 2) || [$net getFirstOutput] eq "NULL"} {
    return $copies
  }
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    return $copies
  }
  set input_net [[$driver findITerm A] getNet]
  set first 1
  foreach key [dict keys $squares] {
    set sum_x 0
    set sum_y 0
    set sinks [dict get $squares $key]
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]

    # The leaf buffer itself moves to the first square.
    if {$first} {
      $driver setLocation [expr {$x - [[$driver getMaster] getWidth] / 2}] $y
      set first 0
      continue
    }
    set leaf_net [place_buffer [[$driver getMaster] getName] [$driver getName]_split$copies $x $y $input_net]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    incr copies
  }
  return $copies
}

if {[info exists cts_leaf_size]} {
  set split 0
  foreach port $cts_leaf_ports {
    incr split [split_leaves [[[ord::get_db_block] findBTerm $port] getNet] [expr {int($cts_leaf_size * [[ord::get_db_block] getDbUnitsPerMicron])}]]
  }
  puts "leaf split: $split leaf buffers added"
}
global_connect

estimate_parasitics -placement
detailed_placement -max_displacement $detail_max_displacement
estimate_parasitics -placement

# FREE BRANCH
# The tree builder delays the ungated branch below the clock port to match
# the latest gated branch as it estimates them. On the partition that left
# the input stage and its port registers 80 ps after the mean clock arrival
# of all registers. Delay buffers come off that chain one at a time until
# the branch is within half a buffer of the mean.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc register_latencies {clock} {
  set latencies [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -scenes ss] {
    if {[$path_end is_path_delay] || [$path_end is_output_delay] || [$path_end is_gated_clock]} continue
    if {[get_name [$path_end target_clk]] ne $clock} continue
    dict set latencies [get_full_name [[$path_end pin] instance]] [expr {1e12 * [$path_end target_clk_delay]}]
  }
  return $latencies
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUFx* [[$inst getMaster] getName]]} {
      set output_net [[$inst getFirstOutput] getNet]
      if {$output_net ne "NULL"} {
        lappend sinks {*}[sinks_below $output_net]
      }
    } elseif {![string match ICG* [[$inst getMaster] getName]]} {
      lappend sinks [$inst getName]
    }
  }
  return $sinks
}

set db_block [ord::get_db_block]
foreach clock_port [get_ports -quiet {clk}] {
  set chain {}
  set net [[$db_block findBTerm [get_name $clock_port]] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    lappend chain $next
    set net [[$next getFirstOutput] getNet]
  }
  if {$chain eq ""} continue
  set branch [sinks_below $net]
  set removed 0
  while {[llength $chain] > 0} {
    set latencies [register_latencies clk]
    set mean [mean_of [dict values $latencies]]
    set branch_mean [mean_of [lmap sink $branch {expr {[dict exists $latencies $sink] ? [dict get $latencies $sink] : [continue]}}]]
    puts [format "free branch: %d registers at %.1f ps, mean of all %.1f ps, %d delay buffers" [llength $branch] $branch_mean $mean [llength $chain]]
    if {$removed > 0} {
      set step [expr {$last_branch_mean - $branch_mean}]
    } else {
      set step 20.0
    }
    if {$branch_mean - $mean < 0.5 * $step} break
    set last_branch_mean $branch_mean
    set buffer [lindex $chain end]
    set chain [lrange $chain 0 end-1]
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer getFirstOutput] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      $iterm disconnect
      $iterm connect $input_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    estimate_parasitics -placement
    incr removed
  }
  puts "free branch: $removed delay buffers removed"
}

# BRANCH BALANCE
# The tree builder delays every branch to a partition's pin plus the mean of
# its slowest rising and falling clock tree paths (495 ps at SS at the top),
# while the partition's port registers lie near the mean of its rising paths
# (396 ps). Where the block names a balance buffer, the tree builder's delay
# buffers come off, and every clock gate's branch, the free branch and each
# partition come to the latest of them by their measured mean latency at SS.

# Mean of a hardened block's rising clock tree paths in its view of a corner
proc block_clock_insertion {master pin corner} {
  set channel [open build/$master/views/${master}_[string toupper $corner].lib]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  set values {}
  foreach role {min max} {
    regexp -start $start "${role}_clock_tree_path;\[^v\]*values\\(\"(\[-0-9.eE\]+)\"" $text -> value
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Sinks below a clock net by the gate above them. Returns 1 where the
# branch holds ungated registers alone, so that the caller can take the
# topmost such buffers as the free branch's roots.
proc clock_branches {net gate} {
  global branch_registers branch_roots block_sinks delay_buffers
  set pure 1
  set pure_inputs {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      lappend block_sinks $pin [block_clock_insertion [$master getName] [[$iterm getMTerm] getName] SS]
      set pure 0
    } elseif {[string match ICG* [$master getName]]} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        clock_branches $output [$inst getName]
        dict set branch_roots [$inst getName] [list $pin]
      }
      set pure 0
    } elseif {[string match BUF* [$master getName]]} {
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      if {[string match delaybuf_* [$inst getName]]} {
        lappend delay_buffers $inst
      }
      if {[clock_branches [$output getNet] $gate]} {
        lappend pure_inputs $pin
      } else {
        set pure 0
      }
    } else {
      dict lappend branch_registers $gate $pin
      lappend pure_inputs $pin
    }
  }
  if {$gate eq "free" && !$pure} {
    foreach pin $pure_inputs {
      dict lappend branch_roots free $pin
    }
  }
  return $pure
}

proc branch_latencies {} {
  global branch_registers block_sinks
  set latencies [dict create]
  dict for {gate pins} $branch_registers {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [get_property [sta::find_pin $pin] arrival_max_rise]}]
    }
    dict set latencies $gate [expr {$total / [llength $pins]}]
  }
  foreach {pin insertion} $block_sinks {
    dict set latencies $pin [expr {[get_property [sta::find_pin $pin] arrival_max_rise] + $insertion}]
  }
  return $latencies
}

if {[info exists cts_balance_buffer]} {
  set db_block [ord::get_db_block]
  set delay_buffers {}
  foreach port $cts_balanced_ports {
    clock_branches [[$db_block findBTerm $port] getNet] free
  }
  foreach buffer $delay_buffers {
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer getFirstOutput] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      $iterm disconnect
      $iterm connect $input_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
  }
  puts "branch balance: [llength $delay_buffers] delay buffers removed"
  estimate_parasitics -placement

  set branch_registers [dict create]
  set branch_roots [dict create]
  set block_sinks {}
  foreach port $cts_balanced_ports {
    clock_branches [[$db_block findBTerm $port] getNet] free
  }
  foreach {pin insertion} $block_sinks {
    dict set branch_roots $pin [list $pin]
  }

  set step $cts_balance_step
  set added [dict create]
  set before [branch_latencies]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set latencies [branch_latencies]
    set target [tcl::mathfunc::max {*}[dict values $latencies]]
    set inserted 0
    dict for {branch latency} $latencies {
      # The first pass stays short of the target, so that no branch overtakes it.
      set count [expr {int(floor(($target - $latency) / $step + 0.5))}]
      if {$pass == 1} {
        set count [expr {int(floor(0.9 * ($target - $latency) / $step))}]
      }
      if {$count <= 0 || ![dict exists $branch_roots $branch]} continue
      foreach pin [dict get $branch_roots $branch] {
        for {set i 0} {$i < $count} {incr i} {
          insert_buffer -buffer_cell $cts_balance_buffer -load_pins [sta::find_pin $pin] -buffer_name balancebuf -net_name balancenet
          regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
          [[[$db_block findInst $inst_name] findITerm $term_name] getNet] setSigType CLOCK
        }
      }
      dict incr added $branch $count
      incr inserted $count
    }
    estimate_parasitics -placement
    set after [branch_latencies]
    set moved 0.0
    set buffers 0
    dict for {branch count} $added {
      set moved [expr {$moved + [dict get $after $branch] - [dict get $before $branch]}]
      incr buffers $count
    }
    if {$buffers > 0} {
      set step [expr {$moved / $buffers}]
    }
    puts [format "branch balance pass %d: target %.1f ps, %d buffers added, %.1f ps a buffer" $pass $target $inserted $step]
    if {$inserted == 0} break
  }
  dict for {branch latency} [branch_latencies] {
    puts [format "branch balance: %-50s %7.1f ps %3d buffers" $branch $latency [expr {[dict exists $added $branch] ? [dict get $added $branch] : 0}]]
  }
}

# TIMING REPAIR
# Port delays count from the built tree's mean arrival, so the SDC is read again.
read_constraints

# The tree builder clones clock gates, and the nets into their enable and
# test pins (test_mode at the top, 2.6 ns of slew) get no buffers until here.
repair_design

# Timed flat at the top, hold inside a block reads up to 6 ps worse than here.
# A level may keep more (cts_hold_margin_ps), so that hold repair on the
# global routes has few endpoints left.
set hold_margin 6
if {[info exists cts_hold_margin_ps]} {
  set hold_margin $cts_hold_margin_ps
}
repair_timing -setup -hold -hold_margin $hold_margin -skip_last_gasp
global_connect

# LEGALIZATION
detailed_placement -max_displacement $detail_max_displacement
optimize_mirroring
detailed_placement -max_displacement $detail_max_displacement
estimate_parasitics -placement

# CHECKS
if {[catch {check_placement -verbose} result]} {
  flow_fail "check_placement: $result"
}
check_macro_placement
check_supply_pins
check_constrained

# REPORTS
source flow/lib/reports.tcl
write_reports cts

set channel [open $reports/cts_corners.txt w]
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    set worst [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
    set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    puts $channel [format "%s %s worst %.1f tns %.1f" $corner $side $worst $total]
  }
}
close $channel
puts [exec cat $reports/cts_corners.txt]
foreach corner {ss ff} {
  report_checks -scenes $corner -path_delay min -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 > $reports/cts_hold_paths_$corner.txt
}
file delete $reports/cts_clock.txt
foreach corner {ss ff} {
  report_clock_latency -scenes $corner -include_internal_latency -digits 1 >> $reports/cts_clock.txt
  report_clock_skew -setup -scenes $corner -include_internal_latency -digits 1 >> $reports/cts_clock.txt
}

# Clock latency of the clk registers on port paths at each corner, clock gates and macros aside
proc clock_paths {corner args} {
  return [find_timing_paths {*}$args -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -scenes $corner]
}

set channel [open $reports/cts_port_registers.txt w]
foreach corner {ss ff} {
  set register_latencies [dict create]
  foreach path_end [clock_paths $corner] {
    if {[$path_end is_path_delay] || [$path_end is_output_delay] || [$path_end is_gated_clock]} continue
    if {[get_name [$path_end target_clk]] ne "clk"} continue
    dict set register_latencies [get_full_name [[$path_end pin] instance]] [$path_end target_clk_delay]
  }
  set registers {}
  foreach path_end [clock_paths $corner -from [all_inputs]] {
    lappend registers [get_full_name [[$path_end pin] instance]]
  }
  foreach path_end [clock_paths $corner -to [all_outputs]] {
    lappend registers [get_full_name [[[[$path_end path] start_path] pin] instance]]
  }
  set latencies [dict create]
  foreach register [lsort -unique $registers] {
    if {![dict exists $register_latencies $register]} continue
    set master [get_property [get_cells $register] ref_name]
    if {[string match ICG* $master] || $master in $cts_detached_masters} continue
    set latency [dict get $register_latencies $register]
    if {$master in $hard_blocks} {
      set latency [expr {$latency + 1e-12 * [block_clock_insertion $master clk $corner]}]
    }
    dict set latencies $register $latency
  }
  set values [lmap value [dict values $latencies] {expr {$value * 1e12}}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $channel [format "%s port_registers %d mean %.1f min %.1f max %.1f spread %.1f" $corner [llength $values] $mean $low $high [expr {$high - $low}]]
}
close $channel
puts [exec cat $reports/cts_port_registers.txt]

flow_verdict cts
write_db $build/4_cts.odb
