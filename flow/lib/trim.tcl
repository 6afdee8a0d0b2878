# HOLD TRIM
# Routing a block again moves slacks by several ps, so the last hold misses
# of a routed database are mended here without any new wire: cells on the
# worst hold path into each endpoint within trim_hold_margin_ps at the fast
# corner move to a slower threshold voltage of the same footprint (SLVT to
# LVT to RVT), one cell at a time and only while the slow corner's setup
# slack through that cell stays at or above trim_setup_floor_ps. The three
# flavors share their layout but for the implant, so the wires stay as they
# are and only the fillers are placed again. After the patch round the top
# read hold -1.8 ps at FF on 2 endpoints.
#
# extract_parasitics drops the wires' patches (the router's metal added for
# minimum area), so the database on which the swaps are chosen is not the one
# written: the stage runs twice. With TRIM_STEP=choose it extracts, chooses
# the swaps and writes them to reports/trim_swaps.txt; with TRIM_STEP=apply it
# reads the routed database again, applies those swaps and writes it. A trim
# that wrote the extracted session's database lost 19,936 patches on M2, and
# sign-off failed its routing rules and five GDS wires.
source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/$block/trim.tcl
read_libraries {SS FF}

read_db $build/5_4_patch.odb
set reports $build/reports
set step $::env(TRIM_STEP)
if {$step ni {choose apply}} {
  flow_fail "TRIM_STEP $step is neither choose nor apply"
  flow_verdict trim
}

# FILL
# The fillers follow their neighbours' implant, so they are placed again.
# Every signal net with a driver and a load keeps its wire.
proc apply_fill {} {
  global vt_list block_db build
  remove_fillers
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
  set unrouted {}
  foreach net [$block_db getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    flow_fail "[llength $unrouted] nets have no wire: [lrange $unrouted 0 9]"
  }
  flow_verdict trim
  write_db $build/5_5_trim.odb
  exit 0
}

if {!$trim_round} {
  puts "trim: no round"
  if {$step eq "apply"} {
    write_db $build/5_5_trim.odb
  }
  exit 0
}
set block_db [ord::get_db_block]

if {$step eq "apply"} {
  set channel [open $reports/trim_swaps.txt]
  set swaps 0
  foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    lassign $line name from to
    set inst [$block_db findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
      flow_fail "trim swap $line does not match the routed database"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $to]
    incr swaps
  }
  close $channel
  puts "trim: $swaps swaps applied"
  apply_fill
}

# EXTRACTED TIMING
# As in the ECO round: the SDC's port budgets count from the mean clock
# arrival, so the SPEF is read before the SDC and again after its loads.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_5_trim_before.spef
# Read once, the SPEF annotates only the first corner and the others are
# timed without the wires, so each corner reads it.
foreach corner {ss ff} {
  read_spef -corner $corner $build/5_5_trim_before.spef
}
set ::clock_tree_built 1
read_constraints
check_constrained
foreach corner {ss ff} {
  read_spef -corner $corner $build/5_5_trim_before.spef
}
flow_verdict "trim inputs"

# Worst slack over the worst path of each group, in ps. After the swaps the
# session's running worst slack read -904.8 ps at SS while every group's
# worst path met setup, so each figure comes from the paths themselves.
proc worst_path_slack {side corner} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
    set worst [expr {min($worst, [$path_end slack])}]
  }
  return [sta::time_sta_ui $worst]
}
proc corner_slacks {} {
  return [format "SS setup %.1f ps, FF hold %.1f ps" [worst_path_slack max ss] [worst_path_slack min ff]]
}
puts "trim: before, [corner_slacks]"

# The flavors of a cell, fastest first
set flavors {SL L R}
proc slower_master {master} {
  global flavors
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavor]} {
    return ""
  }
  set index [lsearch -exact $flavors $flavor]
  if {$index == [llength $flavors] - 1} {
    return ""
  }
  set slower $stem[lindex $flavors [expr {$index + 1}]]
  return [expr {[[ord::get_db] findMaster $slower] eq "NULL" ? "" : $slower}]
}

# Worst setup slack at SS through the cell's output pin on the path, in ps
proc setup_through {pin} {
  set slack [get_property $pin slack_max]
  return [expr {[string is double -strict $slack] ? $slack : 1e30}]
}

proc hold_slack {pin} {
  return [get_property $pin slack_min]
}

set block_db [ord::get_db_block]
# The master is swapped in the database, with no call on the resizer or the
# global router: a trial with replace_cell, which needs the global router's
# incremental mode, lost the detailed wires of the swapped cells' nets when
# that mode ended, and hold fell to -28.8 ps at FF.
set swaps 0
set swap_list {}
set unmended {}

# Flip-flops, latches and clock gates of the kit
set sequential_masters {^(DFF|SDF|DHL|DLL|ICG|ASYNC)}

# HOLD TRIM PASS
proc trim_hold {} {
  global trim_hold_margin_ps trim_setup_floor_ps sequential_masters block_db swaps swap_list unmended
  set unmended {}
  # The endpoints and their paths' cells are read first, since timing that is
  # updated after a swap frees the path ends.
  set targets {}
  foreach path_end [find_timing_paths -path_delay min -corner ff -slack_max $trim_hold_margin_ps -group_path_count 1000 -endpoint_path_count 1] {
    # The data path's cells, from the endpoint back to the launching register.
    # The path's pins begin with the launching clock's tree, which stays as it
    # is: a first trial swapped a tree buffer there.
    set cells {}
    set pins [[$path_end path] pins]
    if {[lindex $pins 0] ne [$path_end pin]} {
      set pins [lreverse $pins]
    }
    foreach pin $pins {
      if {[get_property $pin direction] ne "output"} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {$inst eq "NULL" || [regexp $sequential_masters [[$inst getMaster] getName]]} break
      if {[dict exists $cells [$inst getName]]} continue
      dict set cells [$inst getName] $pin
    }
    lappend targets [list [$path_end pin] $cells]
  }
  puts "trim: [llength $targets] endpoints within $trim_hold_margin_ps ps at FF"
  foreach target $targets {
    lassign $target end_pin cells
    set end_name [get_full_name $end_pin]
    dict for {name out_pin} $cells {
      if {[hold_slack $end_pin] >= $trim_hold_margin_ps} break
      set inst [$block_db findInst $name]
      while {[hold_slack $end_pin] < $trim_hold_margin_ps} {
        set master [[$inst getMaster] getName]
        set slower [slower_master $master]
        if {$slower eq ""} break
        set hold_before [hold_slack $end_pin]
        $inst swapMaster [[ord::get_db] findMaster $slower]
        set setup [setup_through $out_pin]
        set hold_after [hold_slack $end_pin]
        if {$setup < $trim_setup_floor_ps || $hold_after <= $hold_before} {
          $inst swapMaster [[ord::get_db] findMaster $master]
          puts [format "trim: %s back to %s (setup %.1f ps, hold %.1f to %.1f ps at %s)" $name $master $setup $hold_before $hold_after $end_name]
          break
        }
        incr swaps
        lappend swap_list [list $name $master $slower]
        puts [format "trim: %s from %s to %s: hold %.1f to %.1f ps at %s, setup through it %.1f ps" \
                $name $master $slower $hold_before $hold_after $end_name $setup]
      }
    }
    if {[hold_slack $end_pin] < 0} {
      lappend unmended $end_pin
    }
  }
}

trim_hold

# CLOCK BALANCE
# The balance across the levels (flow/lib/balance.tcl) comes between two hold
# passes. Its swaps must keep hold at the margin, since a miss that it made
# between two registers with no cell between them could not be mended, and
# the second pass mends what the new clock arrivals leave.
if {[info exists trim_balance_ports]} {
  source flow/lib/balance.tcl
  set balance_setup_floor [worst_path_slack max ss]
  set balance_hold_floor [expr {min([worst_path_slack min ff], $trim_hold_margin_ps)}]
  foreach port $trim_balance_ports {
    balance_clock $port $trim_balance_floor_ps $trim_balance_fraction $trim_balance_margin_ps $trim_balance_spread_ps \
      $balance_setup_floor $balance_hold_floor
  }
  set balance_list [balance_swaps]
  lappend swap_list {*}$balance_list
  puts "trim: [llength $balance_list] clock buffers swapped for the balance; after, [corner_slacks]"
  trim_hold
}
puts "trim: $swaps cells moved to a slower flavor; after, [corner_slacks]"
set setup_after [worst_path_slack max ss]
if {$setup_after < 0} {
  report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1
  flow_fail [format "setup at SS is %.1f ps after the trim" $setup_after]
}
foreach pin $unmended {
  flow_fail "hold at [get_full_name $pin] is still [format %.1f [hold_slack $pin]] ps at FF"
}

set channel [open $reports/trim_swaps.txt w]
foreach swap $swap_list {
  puts $channel $swap
}
close $channel
flow_verdict "trim choice"
