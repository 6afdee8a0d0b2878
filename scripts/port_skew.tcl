source scripts/flat_design.tcl
if {$level ne "flat"} {
  stop "port skew needs TIMING_LEVEL flat, not $level"
}

# Each partition's port registers and the top's registers at the other end
# of its port paths are held within 5% of the period or 30 ps of their common
# mean, whichever is larger, as each level is held on its own. The count of
# pairs beyond 30 ps, the earlier rule, is still reported.
set limit_ps 30.0
set limit_fraction 0.05
set pair_limit_ps 30.0

# SHIFTED PARTITION CLOCK
# PORT_SKEW_SHIFT ("u_lane_5 40") delays one instance's clock by that many ps
# at its clk pin, for the run that must fail. Each wire arc from the pin's
# driver into the instance gets the shift on top of its own delay.
if {[info exists ::env(PORT_SKEW_SHIFT)] && $::env(PORT_SKEW_SHIFT) ne ""} {
  lassign $::env(PORT_SKEW_SHIFT) shifted shift_ps
  if {$shifted ni $partitions || ![string is double -strict $shift_ps]} {
    stop "PORT_SKEW_SHIFT '$::env(PORT_SKEW_SHIFT)' names no partition instance and shift"
  }
  set outside [get_nets -of_objects [get_pins $shifted/clk]]
  set driver [get_pins -quiet -of_objects $outside -filter "direction == output"]
  if {![llength $driver]} {
    set driver [get_ports -of_objects $outside]
  }
  foreach load [get_pins -of_objects [get_nets $shifted/clk] -filter "direction == input"] {
    set arc [get_timing_edges -from $driver -to $load]
    foreach side {min max} {
      foreach edge {rise fall} {
        set delay [get_property $arc delay_${side}_$edge]
        set_assigned_delay -net -$side -$edge -from $driver -to $load [expr {$delay + $shift_ps}]
      }
    }
  }
  puts "clock of $shifted shifted by $shift_ps ps at [llength [get_pins -of_objects [get_nets $shifted/clk] -filter "direction == input"]] loads"
}

# BOUNDARY PATHS
# The clock pins are kept in the list, since no data path passes them.
set boundary [get_pins [lmap partition $partitions {string cat $partition /*}]]
if {![llength $boundary]} {
  stop "no pin on the partition instances"
}
set path_ends [find_timing_paths -path_delay max -through $boundary -group_path_count 10000000 -endpoint_path_count 16 -unique_paths_to_endpoint]
elapsed "boundary paths"

proc side_of {pin} {
  global partitions
  set name [get_full_name $pin]
  set slash [string first / $name]
  set first [expr {$slash < 0 ? "" : [string range $name 0 [expr {$slash - 1}]]}]
  return [expr {$first in $partitions ? $first : "top"}]
}

# Clock name and edge from a path tag, such as "12 default ^max clk ^ ...".
proc tag_clock {path} {
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} {
    stop "clock tag [$path tag] cannot be read"
  }
  return [list $clock [expr {$mark eq "^" ? "rise" : "fall"}]]
}

# Clock arrival at a register clock pin for one edge, midway between the early
# and the late arrival, less the edge's own time.
proc arrival_ps {pin clock edge} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  foreach value [list $early $late] {
    if {![string is double -strict $value]} {
      stop "clock arrival $value at [get_full_name $pin] cannot be read"
    }
  }
  set edge_time [expr {1e12 * [[sta::find_clock $clock] time $edge]}]
  return [expr {($early + $late) / 2.0 - $edge_time}]
}

# PAIRS
# The pairs are taken from the path ends first, because asking for arrivals
# while the path ends are held can free them. A clock gate's enable is left
# out: its clock pin sits one branch ahead of the registers that it feeds,
# and the gating checks time the enable.
set found [dict create]
set gate_pairs 0
foreach path_end $path_ends {
  if {![$path_end is_check] || [$path_end is_gated_clock]} continue
  set path [$path_end path]
  set start [[$path start_path] pin]
  set pins [$path pins]
  set launch_pin [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]
  if {$launch_pin eq "" || ![get_property $launch_pin is_register_clock]} continue
  lassign [tag_clock [$path start_path]] launch_clock launch_edge
  set target [$path_end target_clk_path]
  set capture_pin [$target pin]
  lassign [tag_clock $target] capture_clock capture_edge
  if {$launch_clock ne $capture_clock} continue
  set launch_side [side_of $launch_pin]
  set capture_side [side_of $capture_pin]
  if {$launch_side eq $capture_side} continue
  if {[string match ICG* [get_property [get_cells -of_objects $capture_pin] ref_name]]} {
    incr gate_pairs
    continue
  }
  dict set found "[get_full_name $launch_pin] [get_full_name $capture_pin]" \
    [list $launch_clock $launch_side $capture_side $launch_pin $launch_edge $capture_pin $capture_edge]
}
unset path_ends
elapsed "pair list"

set pairs [dict create]
set periods [dict create]
set registers [dict create]
dict for {key item} $found {
  lassign $item clock launch_side capture_side launch_pin launch_edge capture_pin capture_edge
  set launch [arrival_ps $launch_pin $clock $launch_edge]
  set capture [arrival_ps $capture_pin $clock $capture_edge]
  set period [expr {1e12 * [[sta::find_clock $clock] period]}]
  dict set pairs $key [list $clock $launch_side $capture_side $launch $capture [expr {$capture - $launch}] $pair_limit_ps]
  # A path from one partition to another passes both partitions' ports.
  foreach partition [lsearch -all -inline -not [list $launch_side $capture_side] top] {
    dict set registers $partition $clock "[get_full_name $launch_pin] $launch_edge" [list $launch_side $launch]
    dict set registers $partition $clock "[get_full_name $capture_pin] $capture_edge" [list $capture_side $capture]
  }
  dict set periods $clock $period
}
elapsed pairs
if {![dict size $pairs]} {
  stop "no register pair across a partition boundary"
}

# REGISTERS ABOUT THEIR MEAN
set groups {}
set over 0
set register_count 0
set worst_group {}
foreach partition $partitions {
  if {![dict exists $registers $partition]} {
    stop "no register pair between the top and $partition"
  }
  dict for {clock members} [dict get $registers $partition] {
    set arrivals [lmap {name item} $members {lindex $item 1}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set limit [expr {max($limit_ps, $limit_fraction * [dict get $periods $clock])}]
    set count 0
    set far_name ""
    set far 0.0
    dict for {name item} $members {
      set offset [expr {[lindex $item 1] - $mean}]
      if {abs($offset) > $limit} {
        incr count
      }
      if {abs($offset) >= abs($far)} {
        set far $offset
        set far_name $name
      }
    }
    incr over $count
    incr register_count [dict size $members]
    set group [list $partition $clock [dict size $members] $mean $limit $far $far_name $count]
    lappend groups $group
    if {$worst_group eq "" || abs($far) / $limit > abs([lindex $worst_group 5]) / [lindex $worst_group 4]} {
      set worst_group $group
    }
  }
}

# REPORT
set report [open $out_dir/port_skew_$corner.txt w]
puts $report [format "%-10s %-6s %9s %9s %9s %9s %5s  %s" partition clock registers mean_ps limit_ps offset_ps over "farthest register clock pin"]
foreach group $groups {
  lassign $group partition clock size mean limit far far_name count
  puts $report [format "%-10s %-6s %9d %9.1f %9.1f %9.1f %5d  %s" $partition $clock $size $mean $limit $far $count $far_name]
}
puts $report ""
puts $report [format "%-8s %-9s %-9s %9s %9s %9s  %s" clock launch capture launch_ps capture_ps skew_ps "launch register clock pin, capture register clock pin"]
set rows {}
dict for {key pair} $pairs {
  lappend rows [concat [list [expr {abs([lindex $pair 5])}]] $pair [list $key]]
}
set rows [lsort -real -decreasing -index 0 $rows]
set pairs_over 0
foreach row $rows {
  lassign $row size clock launch_side capture_side launch capture skew limit key
  puts $report [format "%-8s %-9s %-9s %9.1f %9.1f %9.1f  %s" $clock $launch_side $capture_side $launch $capture $skew $key]
  if {$size > $pair_limit_ps} {
    incr pairs_over
  }
}
close $report

set skews [lmap row $rows {lindex $row 6}]
set low [tcl::mathfunc::min {*}$skews]
set high [tcl::mathfunc::max {*}$skews]
set mean [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}]
set worst [lindex $rows 0]
set summary [open $out_dir/port_skew_$corner.summary w]
puts $summary "corner $corner"
puts $summary "registers $register_count"
puts $summary "registers_over_limit $over"
lassign $worst_group partition clock size group_mean limit far far_name
puts $summary [format "worst_register %s %s offset_ps %.1f limit_ps %.1f mean_ps %.1f %s" $partition $clock $far $limit $group_mean $far_name]
foreach group $groups {
  lassign $group partition clock size group_mean limit far far_name count
  puts $summary [format "partition %s %s registers %d mean_ps %.1f limit_ps %.1f offset_ps %.1f over %d" \
                   $partition $clock $size $group_mean $limit $far $count]
}
puts $summary "pairs [llength $rows]"
puts $summary "clock_gate_pairs_left_out $gate_pairs"
puts $summary [format "pairs_over_%.0f_ps %d" $pair_limit_ps $pairs_over]
puts $summary [format "skew_min_ps %.1f" $low]
puts $summary [format "skew_max_ps %.1f" $high]
puts $summary [format "skew_mean_ps %.1f" $mean]
puts $summary [format "worst_pair_skew_ps %.1f" [lindex $worst 6]]
foreach row [lrange $rows 0 9] {
  puts $summary [format "worst_pair %.1f %s" [lindex $row 6] [lindex $row 8]]
}
close $summary
puts [exec cat $out_dir/port_skew_$corner.summary]

lassign $worst_group partition clock size group_mean limit far far_name
if {$over} {
  stop [format "port skew %s: %d of %d registers beyond their limit about the mean, worst %.1f ps against %.1f ps (%s, %s); %d of %d pairs beyond %.0f ps" \
          $corner $over $register_count $far $limit $far_name $partition $pairs_over [llength $rows] $pair_limit_ps]
}
puts [format "PASS port skew %s: %d registers within their limit about the mean, worst %.1f ps against %.1f ps; %d of %d pairs beyond %.0f ps, not judged" \
        $corner $register_count $far $limit $pairs_over [llength $rows] $pair_limit_ps]
