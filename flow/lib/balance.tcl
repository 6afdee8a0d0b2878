# CLOCK BALANCE ACROSS THE LEVELS
# The routed clock arrives at the partitions' pins up to 21 ps away from the
# tree stage's figure, and the ECO and patch rounds move it again, so the
# balance between each partition's port registers and the top's registers
# that meet them is mended here, after the last routing and with no new wire.
# Buffers that serve one partition pin alone, and buffers that serve the
# top's registers and no partition, move to a faster or slower threshold
# voltage. A partition's registers sit at its pin's arrival plus the mean
# that its views stage wrote (build/MASTER/views/MASTER_SS.clock). The
# registers of each partition and the top's registers that meet them are held
# about their common mean, within 5% of the clock's period or 30 ps, whichever
# is larger. Each partition's shift against the top is the one that leaves
# the fewest of them beyond that limit less the margins, and the top's own
# shift is chosen so that every partition's shift lies within its buffers'
# reach. Arrivals are the late ones at SS.

set balance_flavors {SL L R}

proc balance_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# The driving instance of a clock pin's net, or NULL at a port
proc balance_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

proc balance_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return NULL
}

# Clock of a path from its tag, such as "12 default ^max clk ^ ..."
proc balance_path_clock {path} {
  if {![regexp {^\S+ \S+ \S+ (\S+) } [$path tag] -> clock]} {
    return ""
  }
  return $clock
}

proc balance_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc balance_loads {inst} {
  set net [[$inst getFirstOutput] getNet]
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

# Buffers above a pin up to the port, nearest first
proc balance_ancestors {iterm} {
  set chain {}
  while {1} {
    set driver [balance_driver $iterm]
    if {$driver eq "NULL"} break
    lappend chain $driver
    set iterm [balance_input $driver]
    if {$iterm eq "NULL"} break
  }
  return $chain
}

# Buffers that serve this pin alone, nearest first
proc balance_own_chain {iterm} {
  set chain {}
  foreach inst [balance_ancestors $iterm] {
    if {![balance_is_buffer $inst] || [balance_loads $inst] != 1} break
    lappend chain $inst
  }
  return $chain
}

# The master is swapped in the database, as in the hold trim. The first
# master of every cell touched is kept, so that trials leave no record.
set balance_original [dict create]
proc balance_swap {inst flavor} {
  global balance_original
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem old]} {
    return 0
  }
  set new_master [[ord::get_db] findMaster $stem$flavor]
  if {$old eq $flavor || $new_master eq "NULL"} {
    return 0
  }
  if {![dict exists $balance_original [$inst getName]]} {
    dict set balance_original [$inst getName] $master
  }
  $inst swapMaster $new_master
  return 1
}

# Swaps that stand, as {name from to}
proc balance_swaps {} {
  global balance_original
  set swaps {}
  dict for {name master} $balance_original {
    set now [[[[ord::get_db_block] findInst $name] getMaster] getName]
    if {$now ne $master} {
      lappend swaps [list $name $master $now]
    }
  }
  return $swaps
}

proc balance_flavor {inst} {
  regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavor
  return $flavor
}

# Arrival at a group of pins with every buffer of a knob at one flavor
proc balance_reach {knob pins flavor} {
  set saved [lmap inst $knob {balance_flavor $inst}]
  foreach inst $knob {
    balance_swap $inst $flavor
  }
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [balance_arrival $pin]}]
  }
  foreach inst $knob flavor $saved {
    balance_swap $inst $flavor
  }
  return [expr {$total / [llength $pins]}]
}

# Moves a knob's buffers one flavor step at a time, each time the step that
# brings the group's mean arrival nearest the target, until no step helps.
proc balance_set {knob pins target} {
  global balance_flavors
  set mean_of {apply {{pins} {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [balance_arrival $pin]}]
    }
    return [expr {$total / [llength $pins]}]
  }}}
  set now [{*}$mean_of $pins]
  while {1} {
    set best ""
    set best_error [expr {abs($now - $target)}]
    foreach inst $knob {
      set flavor [balance_flavor $inst]
      set index [lsearch -exact $balance_flavors $flavor]
      foreach step {-1 1} {
        set next [lindex $balance_flavors [expr {$index + $step}]]
        if {$next eq "" || $index + $step < 0} continue
        if {![balance_swap $inst $next]} continue
        set trial [{*}$mean_of $pins]
        balance_swap $inst $flavor
        if {abs($trial - $target) < $best_error - 0.5} {
          set best [list $inst $next]
          set best_error [expr {abs($trial - $target)}]
        }
      }
    }
    if {$best eq ""} break
    balance_swap {*}$best
    set now [{*}$mean_of $pins]
  }
  return $now
}

# Registers beyond the limit about the common mean when a partition's
# registers, count of them at one arrival, shift against the top's
proc balance_over {tops count arrival shift top_limit partition_limit} {
  set moved [expr {$arrival + $shift}]
  set mean [expr {($count * $moved + [tcl::mathop::+ {*}$tops]) / double($count + [llength $tops])}]
  set over [expr {abs($moved - $mean) > $partition_limit ? $count : 0}]
  foreach top $tops {
    if {abs($top - $mean) > $top_limit} {
      incr over
    }
  }
  return $over
}

# Registers beyond the limit over every partition's group, and for each top
# register beyond, the way it must move (-1 earlier, 1 later)
proc balance_violations {groups top_limit partition_limit} {
  set over 0
  set wants [dict create]
  dict for {name group} $groups {
    lassign $group pin count inside tops fast_inside
    # Late arrivals stand for SS and early ones for FF, where the early
    # arrival is the smallest over the corners.
    foreach property {arrival_max_rise arrival_min_rise} offset_inside [list $inside $fast_inside] {
      set partition_arrival [expr {[get_property $pin $property] + $offset_inside}]
      set arrivals [lmap top $tops {get_property $top $property}]
      set mean [expr {($count * $partition_arrival + [tcl::mathop::+ {*}$arrivals]) / double($count + [llength $arrivals])}]
      if {abs($partition_arrival - $mean) > $partition_limit} {
        incr over $count
      }
      foreach top $tops arrival $arrivals {
        set offset [expr {$arrival - $mean}]
        if {abs($offset) > $top_limit} {
          incr over
          set top_name [get_full_name $top]
          set way [expr {$offset > 0 ? -1 : 1}]
          if {[dict exists $wants $top_name] && [dict get $wants $top_name] != $way} {
            set way 0
          }
          dict set wants $top_name $way
        }
      }
    }
  }
  return [list $over $wants]
}

# TOP LEAVES
# Top registers still beyond their limit move with the tree buffers above
# them that no partition pin shares, one flavor step at a time, kept only
# where the count beyond falls and the worst setup slack at SS and hold slack
# at FF stay at or above their floors.
proc balance_leaves {port groups shared top_limit partition_limit setup_floor hold_floor} {
  global balance_flavors
  lassign [balance_violations $groups $top_limit $partition_limit] over wants
  set kept 0
  for {set round 1} {$round <= 4 && $over > 0} {incr round} {
    set candidates [dict create]
    dict for {name way} $wants {
      foreach inst [balance_ancestors [sta::sta_to_db_pin [get_pins $name]]] {
        if {![balance_is_buffer $inst] || [$inst getName] in $shared} continue
        if {![dict exists $candidates [$inst getName]]} {
          dict set candidates [$inst getName] [list $inst 0]
        }
        dict set candidates [$inst getName] [list $inst [expr {[lindex [dict get $candidates [$inst getName]] 1] + $way}]]
      }
    }
    set accepted 0
    dict for {name candidate} $candidates {
      lassign $candidate inst vote
      if {$vote == 0} continue
      set flavor [balance_flavor $inst]
      set next [lindex $balance_flavors [expr {[lsearch -exact $balance_flavors $flavor] + ($vote > 0 ? 1 : -1)}]]
      if {$next eq "" || ($vote < 0 && $flavor eq [lindex $balance_flavors 0])} continue
      if {![balance_swap $inst $next]} continue
      lassign [balance_violations $groups $top_limit $partition_limit] trial_over trial_wants
      if {$trial_over >= $over} {
        balance_swap $inst $flavor
        continue
      }
      set setup [worst_path_slack max ss]
      set hold [worst_path_slack min ff]
      if {$setup < $setup_floor || $hold < $hold_floor} {
        puts [format "balance %s: %s to %s would leave %d beyond, but setup %.1f ps and hold %.1f ps" $port $name $next $trial_over $setup $hold]
        balance_swap $inst $flavor
        continue
      }
      puts [format "balance %s: %s %s to %s, %d beyond (was %d), setup %.1f ps, hold %.1f ps" $port $name $flavor $next $trial_over $over $setup $hold]
      set over $trial_over
      set wants $trial_wants
      incr accepted
      incr kept
    }
    if {!$accepted} break
  }
  puts "balance $port: $kept leaf swaps, $over registers beyond after them"
  dict for {name way} $wants {
    puts [format "balance %s: still beyond %s, to move %s" $port $name [expr {$way > 0 ? "later" : ($way < 0 ? "earlier" : "both ways at SS and FF")}]]
  }
}

# The clock on a port, each partition's pin on its tree with the buffers
# above it, and the top registers on the clock's paths into and out of each
# partition, or an empty list
proc balance_pairs {port} {
  global hard_blocks
  set db_block [ord::get_db_block]
  set clock_name ""
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $port} {
        set clock_name [get_name $clock]
      }
    }
  }
  if {$clock_name eq ""} {
    flow_fail "balance $port: no clock on the port"
    return {}
  }
  # PARTITION PINS ON THIS CLOCK
  set partitions [dict create]
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ni $hard_blocks} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] ne "CLOCK"} continue
      set ancestors [balance_ancestors $iterm]
      set root_net [[balance_input [lindex $ancestors end]] getNet]
      set root_ports [lmap bterm [$root_net getBTerms] {$bterm getName}]
      if {$port in $root_ports} {
        dict set partitions [$inst getName] [list $iterm $ancestors]
      }
    }
  }
  if {![dict size $partitions]} {
    flow_fail "balance $port: no partition pin on its tree"
    return {}
  }

  # PAIRS
  # Top registers on this clock's paths into and out of each partition
  set registers [dict create]
  dict for {name item} $partitions {
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set top_pins {}
    foreach path_end [find_timing_paths -to $inputs -path_delay max -corner ss -group_path_count 1000000 -endpoint_path_count 16 -unique_paths_to_endpoint] {
      if {![$path_end is_check] || [balance_path_clock [$path_end target_clk_path]] ne $clock_name} continue
      set path [$path_end path]
      set start [[$path start_path] pin]
      set path_pins [$path pins]
      set launch [lindex $path_pins [expr {[lsearch -exact $path_pins $start] + 1}]]
      if {$launch eq "" || ![get_property $launch is_register_clock]} continue
      if {[balance_path_clock [$path start_path]] ne $clock_name} continue
      lappend top_pins [get_full_name $launch]
    }
    foreach path_end [find_timing_paths -through $outputs -path_delay max -corner ss -group_path_count 1000000 -endpoint_path_count 16 -unique_paths_to_endpoint] {
      if {![$path_end is_check] || [$path_end is_gated_clock]} continue
      set target [$path_end target_clk_path]
      if {[balance_path_clock $target] ne $clock_name} continue
      if {[balance_path_clock [[$path_end path] start_path]] ne $clock_name} continue
      # A clock gate's enable is timed by its gating check, not held here.
      if {[string match ICG* [get_property [get_cells -of_objects [$target pin]] ref_name]]} continue
      lappend top_pins [get_full_name [$target pin]]
    }
    set top_pins [lmap pin [lsort -unique $top_pins] {expr {[string match "$name/*" $pin] ? [continue] : $pin}}]
    if {![llength $top_pins]} {
      flow_fail "balance $port: no top register meets $name"
      return {}
    }
    dict set registers $name [lmap pin $top_pins {get_pins $pin}]
  }

  return [list $clock_name $partitions $registers]
}

# Count and mean late and early arrival of the port registers behind a
# partition pin at a corner, from the views stage
proc balance_inside {iterm {corner SS}} {
  global hard_blocks
  set master [lindex $hard_blocks 0]
  set path build/$master/views/${master}_$corner.clock
  set channel [open $path]
  set view_lines [split [string trim [read $channel]] "\n"]
  close $channel
  set pin_name [[$iterm getMTerm] getName]
  foreach line $view_lines {
    if {[lindex $line 0] eq $pin_name} {
      return [lrange $line 1 3]
    }
  }
  flow_fail "balance: no port register arrival for $pin_name in $path"
  return {}
}

proc balance_clock {port floor fraction margin spread setup_floor hold_floor} {
  set db_block [ord::get_db_block]
  set found [balance_pairs $port]
  if {![llength $found]} {
    return
  }
  lassign $found clock_name partitions registers
  set limit [expr {max($floor, $fraction * 1e12 * [[sta::find_clock $clock_name] period])}]
  set top_limit [expr {$limit - $margin}]
  set partition_limit [expr {$limit - $spread}]
  puts [format "balance %s: registers within %.1f ps of their mean, %.1f ps planned for the top's and %.1f ps for the partitions'" \
          $port $limit $top_limit $partition_limit]

  # KNOBS
  # A partition's knob is the buffers above its pin that serve it alone, the
  # top's the buffers above every paired top register that no partition pin
  # shares.
  set shared {}
  dict for {name item} $partitions {
    lappend shared {*}[lmap inst [lindex $item 1] {$inst getName}]
  }
  set top_pins [lsort -unique [concat {*}[dict values $registers]]]
  set common ""
  foreach pin $top_pins {
    set ancestors [lmap inst [balance_ancestors [sta::sta_to_db_pin $pin]] {$inst getName}]
    if {$common eq ""} {
      set common $ancestors
    } else {
      set common [lmap inst $common {expr {$inst in $ancestors ? $inst : [continue]}}]
    }
  }
  set top_knob {}
  foreach name $common {
    set inst [$db_block findInst $name]
    if {$name ni $shared && [balance_is_buffer $inst]} {
      lappend top_knob $inst
    }
  }
  set top_low 0.0
  set top_high 0.0
  if {[llength $top_knob]} {
    set base [balance_reach {} $top_pins L]
    set top_low [expr {[balance_reach $top_knob $top_pins SL] - $base}]
    set top_high [expr {[balance_reach $top_knob $top_pins R] - $base}]
  }
  puts [format "balance %s: top knob of %d buffers (%s), %.1f to %.1f ps, %d top registers" $port [llength $top_knob] \
          [join [lmap inst $top_knob {$inst getName}] " "] $top_low $top_high [llength $top_pins]]

  # PARTITION ARRIVALS AND REACH
  set plan [dict create]
  dict for {name item} $partitions {
    lassign $item iterm ancestors
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set view_figures [balance_inside $iterm]
    if {![llength $view_figures]} {
      return
    }
    lassign $view_figures count inside
    set knob [balance_own_chain $iterm]
    set low 0.0
    set high 0.0
    if {[llength $knob]} {
      set base [balance_arrival $pin]
      set low [expr {[balance_reach $knob [list $pin] SL] - $base}]
      set high [expr {[balance_reach $knob [list $pin] R] - $base}]
    }
    set partition_arrival [expr {[balance_arrival $pin] + $inside}]
    set tops [lmap top [dict get $registers $name] {balance_arrival $top}]
    # Registers beyond the limit at each whole shift of the partition against the top
    set over_at [dict create]
    for {set shift -250} {$shift <= 250} {incr shift} {
      dict set over_at $shift [balance_over $tops $count $partition_arrival $shift $top_limit $partition_limit]
    }
    dict set plan $name [list $pin $knob $inside $low $high $over_at $count]
    puts [format "balance %s: %s knob of %d buffers, %.1f to %.1f ps, %d top and %d own registers, %d beyond, own registers %.1f ps after the top's mean" \
            $port $name [llength $knob] $low $high [llength $tops] $count [dict get $over_at 0] \
            [expr {$partition_arrival - [tcl::mathop::+ {*}$tops] / [llength $tops]}]]
  }

  # SHIFTS
  # The top's shift in steps of 1 ps over its reach, and at each the
  # partitions' best shifts within theirs
  set best ""
  for {set top_shift [expr {int(ceil($top_low))}]} {$top_shift <= int(floor($top_high))} {incr top_shift} {
    set total 0
    set moves [expr {abs($top_shift)}]
    set shifts {}
    dict for {name item} $plan {
      lassign $item pin knob inside low high over_at
      set best_over ""
      set best_shift 0
      for {set shift [expr {int(ceil($low))}]} {$shift <= int(floor($high))} {incr shift} {
        set relative [expr {max(-250, min(250, $shift - $top_shift))}]
        set over [dict get $over_at $relative]
        if {$best_over eq "" || $over < $best_over || ($over == $best_over && abs($shift) < abs($best_shift))} {
          set best_over $over
          set best_shift $shift
        }
      }
      incr total $best_over
      set moves [expr {$moves + abs($best_shift)}]
      lappend shifts $name $best_shift
    }
    if {$best eq "" || $total < [lindex $best 0] || ($total == [lindex $best 0] && $moves < [lindex $best 1])} {
      set best [list $total $moves $top_shift $shifts]
    }
    if {$top_shift == 0} {
      set unshifted [list $total $moves $top_shift $shifts]
    }
  }
  lassign $best planned moves top_shift shifts
  puts [format "balance %s: plan leaves %d registers beyond, top shift %d ps, partition shifts %s" $port $planned $top_shift $shifts]

  # SWAPS
  # A knob whose swaps take the worst setup or hold slack below its floor goes
  # back as it was.
  set top_refused 0
  set moves [list top $top_knob $top_pins $top_shift]
  foreach {name shift} $shifts {
    lassign [dict get $plan $name] pin knob
    lappend moves $name $knob [list $pin] $shift
  }
  foreach {name knob pins shift} $moves {
    if {$shift == 0 || ![llength $knob]} continue
    if {$name ne "top" && $top_refused} {
      set shift [dict get [lindex $unshifted 3] $name]
      if {$shift == 0} continue
    }
    set saved [lmap inst $knob {balance_flavor $inst}]
    set before [expr {[tcl::mathop::+ {*}[lmap pin $pins {balance_arrival $pin}]] / [llength $pins]}]
    set reached [balance_set $knob $pins [expr {$before + $shift}]]
    set setup [worst_path_slack max ss]
    set hold [worst_path_slack min ff]
    if {$setup < $setup_floor || $hold < $hold_floor} {
      foreach inst $knob flavor $saved {
        balance_swap $inst $flavor
      }
      puts [format "balance %s: %s shift of %d ps left out, setup %.1f ps and hold %.1f ps" $port $name $shift $setup $hold]
      # The partitions then take the plan without a top shift.
      if {$name eq "top"} {
        set top_refused 1
        puts [format "balance %s: without a top shift the plan leaves %d registers beyond, partition shifts %s" $port \
                [lindex $unshifted 0] [lindex $unshifted 3]]
      }
      continue
    }
    puts [format "balance %s: %s from %.1f to %.1f ps, setup %.1f ps, hold %.1f ps" $port $name $before $reached $setup $hold]
  }

  # Registers again on the arrivals after the swaps
  set over_after 0
  dict for {name item} $plan {
    lassign $item pin knob inside low high over_at count
    set partition_arrival [expr {[balance_arrival $pin] + $inside}]
    set tops [lmap top [dict get $registers $name] {balance_arrival $top}]
    set over [balance_over $tops $count $partition_arrival 0.0 $top_limit $partition_limit]
    incr over_after $over
    puts [format "balance %s: %s %d beyond after, own registers %.1f ps after the top's mean" $port $name $over \
            [expr {$partition_arrival - [tcl::mathop::+ {*}$tops] / [llength $tops]}]]
  }
  puts "balance $port: $over_after registers beyond after the swaps"

  set groups [dict create]
  dict for {name item} $plan {
    lassign $item pin knob inside low high over_at count
    lassign [balance_inside [lindex [dict get $partitions $name] 0] FF] fast_count fast_late fast_early
    dict set groups $name [list $pin $count $inside [dict get $registers $name] $fast_early]
  }
  set fixed [concat $shared [lmap inst $top_knob {$inst getName}]]
  balance_leaves $port $groups $fixed $top_limit $partition_limit $setup_floor $hold_floor
}
