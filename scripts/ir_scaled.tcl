set check_name ir_scaled
source scripts/physcripts_database.tcl
source scripts/physcripts_power.tcl

set limit_percent 3.0
set load_scale 1.25
set macro_load_w 1.5e-3
set level_share_percent [dict create push_lane 0.6 fgp_array 1.8]
set figures_file [figures_path ir_scaled $database]
file delete $figures_file

# Power of every leaf instance in the present activities, by database name
proc instance_powers {} {
  set powers [dict create]
  set scene [sta::cmd_scene]
  foreach inst [[ord::get_db_block] getInsts] {
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL"} continue
    dict set powers [$inst getName] [lindex [sta::instance_power $sta_inst $scene] 3]
  }
  return $powers
}

# SCAN SHIFT
# clk at 100 MHz with test_mode and scan_en high, so every gate is open. Each
# scan flop's output toggles in half the shift cycles, the functional inputs
# hold and the SRAMs are idle.
proc set_shift_activity {} {
  global shift_period_ns
  clear_activity_caps
  create_clock -name clk -period [expr {$shift_period_ns * 1000.0}] [get_ports clk]
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
  set hold_ports {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {clk wrck ring_clk tck}} {
      lappend hold_ports $port
    }
  }
  set_power_activity -input_ports $hold_ports -activity 0 -duty 0.5
  set_power_activity -input_ports [get_ports -quiet scan_in*] -activity 0.5 -duty 0.5
  foreach pin [clock_gate_enables] {
    set_power_activity -pins $pin -activity 0 -duty 1
  }
  foreach {pin output rtl_bit} [register_outputs] {
    sta::set_power_pin_activity $pin [expr {0.5 / ($shift_period_ns * 1e-9)}] 0.5
  }
  foreach ram [get_cells -quiet -filter "ref_name == fakeram7_256x32"] {
    foreach pin [get_pins -of_objects $ram -filter "direction == output"] {
      sta::set_power_pin_activity $pin 0.0 0.5
    }
  }
  cap_data_activity $shift_period_ns
}

# GRID RESISTANCE
# The kit's layer table stops at M7, and psm refuses a layer without
# resistance (PSM-0021). M8 and M9 take the resistance per micron of a
# minimum-width wire from the kit's extraction rules, in the unit of the
# kit's own table for M1 to M7: 0.34 and 0.36 ohm per square.
proc set_grid_resistance {} {
  set_layer_rc -layer M8 -resistance 8.44656e-3
  set_layer_rc -layer M9 -resistance 8.89465e-3
}

run_or_fail {
  load_design set_grid_resistance

  # LOADS
  set_push_activity
  set push [power_figures]
  set push_powers [instance_powers]
  set_shift_activity
  set shift [power_figures]
  set shift_powers [instance_powers]
}

if {[dict get $push stdcell] >= [dict get $shift stdcell]} {
  set load_case push
  set case_powers $push_powers
  set case_stdcell [dict get $push stdcell]
} else {
  set load_case shift
  set case_powers $shift_powers
  set case_stdcell [dict get $shift stdcell]
}

# Partition loads at the top come from the partition's own run.
set partition_load_w 0.0
set partition_unscaled_w 0.0
if {$block eq "fgp_array"} {
  set partition_file [figures_path ir_scaled $partition_database]
  if {![file readable $partition_file]} {
    verdict FAIL "no partition figures in $partition_file; run the check on $partition_database first"
  }
  set partition [dict create {*}[read [open $partition_file]]]
  set partition_load_w [dict get $partition load_w]
  set partition_unscaled_w [dict get $partition unscaled_w]
}

# Each instance draws its target, less what the analysis already takes from
# the shift activities that are in force now.
set macros 0
set partitions 0
set load_w 0.0
set unscaled_w 0.0
run_or_fail {
  dict for {name power} $case_powers {
    set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
    if {$master eq "fakeram7_256x32"} {
      set target $macro_load_w
      set unscaled $macro_load_w
      incr macros
    } elseif {$master eq "push_lane"} {
      set target $partition_load_w
      set unscaled $partition_unscaled_w
      incr partitions
    } else {
      set target [expr {$load_scale * $power}]
      set unscaled $power
    }
    set load_w [expr {$load_w + $target}]
    set unscaled_w [expr {$unscaled_w + $unscaled}]
    if {$master eq "push_lane"} {
      set target 0.0 ;# drawn by its load points below
    }
    set_pdnsim_inst_power -inst $name -power [expr {$target - [dict get $shift_powers $name]}]
  }
}

# PARTITION LOADS
# The analysis gives a block's current to one point at the centre of each pin
# shape. At the top that sent each partition's current through the middle of
# its M6 pins and read about 20 mV along them, where the cells in fact feed
# the pins over their whole length. Each partition's load is therefore drawn
# by load points every 5.4 um along its M6 pins, the pitch of its M5 straps,
# in equal shares. The points exist only in this session.
set feed_step_um 5.4
proc spread_partition_loads {load_w} {
  global feed_step_um physcripts_dir
  set db [ord::get_db]
  set db_block [ord::get_db_block]
  set dbu [$db_block getDbUnitsPerMicron]
  set step [expr {round($feed_step_um * $dbu)}]
  set half [expr {round(0.027 * $dbu)}]
  set partition_master [$db findMaster push_lane]
  set pin_layer [[lindex [[lindex [[$partition_master findMTerm VDD] getMPins] 0] getGeometry] 0] getTechLayer]

  # One load master a rail, a pin square on the partition's pin layer
  set lef $physcripts_dir/ir_load_points.lef
  set channel [open $lef w]
  puts $channel "VERSION 5.8 ;"
  foreach net {VDD VSS} {
    puts $channel "MACRO ir_load_$net\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.054 BY 0.054 ;"
    puts $channel "  PIN $net\n    DIRECTION INOUT ;\n    USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}] ;"
    puts $channel "    PORT\n      LAYER [$pin_layer getName] ;\n        RECT 0 0 0.054 0.054 ;\n    END\n  END $net\nEND ir_load_$net"
  }
  puts $channel "END LIBRARY"
  close $channel
  read_lef $lef

  set points 0
  foreach inst [$db_block getInsts] {
    if {[$inst getMaster] ne $partition_master} continue
    if {[$inst getOrient] ni {R0 MX}} {
      error "[$inst getName] stands [$inst getOrient]; only R0 and MX are mapped"
    }
    set box [$inst getBBox]
    set height [$partition_master getHeight]
    foreach net {VDD VSS} {
      set centres {}
      foreach mpin [[$partition_master findMTerm $net] getMPins] {
        foreach shape [$mpin getGeometry] {
          set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
          set y [expr {[$box yMin] + ([$inst getOrient] eq "MX" ? $height - $y : $y)}]
          for {set x [expr {[$box xMin] + [$shape xMin] + $step / 2}]} {$x < [$box xMin] + [$shape xMax]} {incr x $step} {
            lappend centres $x $y
          }
        }
      }
      set share [expr {$load_w / ([llength $centres] / 2)}]
      set index 0
      foreach {x y} $centres {
        set point [odb::dbInst_create $db_block [$db findMaster ir_load_$net] ir_load_[$inst getName]_${net}_$index]
        $point setLocation [expr {$x - $half}] [expr {$y - $half}]
        $point setPlacementStatus PLACED
        [$point findITerm $net] connect [$db_block findNet $net]
        set_pdnsim_inst_power -inst [$point getName] -power $share
        incr index
      }
      incr points $index
    }
  }
  return $points
}

if {$block eq "fgp_array"} {
  run_or_fail {
    set load_points [spread_partition_loads $partition_load_w]
  }
}

# SUPPLY
# The nominal voltage of the typical Liberty that the power comes from
set supply_v ""
regexp {nom_voltage\s*:\s*([0-9.]+)} [exec zcat -f [lindex [liberty_files TT] 0]] -> supply_v
if {$supply_v eq ""} {
  verdict FAIL "no nom_voltage in [lindex [liberty_files TT] 0]"
}

# SOURCES
# The top is fed from bumps on a 48 um grid, VDD and VSS alternating along
# rows and columns, in an array centred on the die so that every pad lies on
# it. Each bump is a square pad of 20 um, a little under the usual bump
# diameter of half the pitch, which leaves 28 um between neighbouring VDD and
# VSS pads. Every node of the M9 straps of its net under the pad is a source.
# The partition is fed over its block pins.
set bump_pitch 48.0
set pad_size 20.0
proc write_bump_files {} {
  global bump_pitch pad_size pad_summary physcripts_dir database supply_v
  set db_block [ord::get_db_block]
  set dbu [$db_block getDbUnitsPerMicron]
  set die [$db_block getDieArea]
  foreach net {VDD VSS} {
    set straps($net) {}
    foreach swire [[$db_block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
        lappend straps($net) [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire yMin] / double($dbu)}] \
          [expr {[$wire xMax] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
      }
    }
  }
  if {![llength $straps(VDD)] || ![llength $straps(VSS)]} {
    error "M9 straps: [llength $straps(VDD)] VDD and [llength $straps(VSS)] VSS"
  }
  set files [dict create]
  foreach net {VDD VSS} {
    set path $physcripts_dir/bumps_[database_tag $database]_$net.csv
    dict set files $net $path
    set channel($net) [open $path w]
  }

  # Pad array
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set columns [expr {int(($width - $pad_size) / $bump_pitch) + 1}]
  set rows [expr {int(($height - $pad_size) / $bump_pitch) + 1}]
  set x_first [expr {[$die xMin] / double($dbu) + ($width - ($columns - 1) * $bump_pitch) / 2.0}]
  set y_first [expr {[$die yMin] / double($dbu) + ($height - ($rows - 1) * $bump_pitch) / 2.0}]
  set half [expr {$pad_size / 2.0}]
  set segments 0
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$y_first + $row * $bump_pitch}]
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x_first + $column * $bump_pitch}]
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      set under 0
      foreach strap $straps($net) {
        lassign $strap x0 y0 x1 y1
        if {$x1 > $x - $half && $x0 < $x + $half && $y1 > $y - $half && $y0 < $y + $half} {
          incr under
        }
      }
      if {!$under} {
        error [format "the %s pad at %.1f, %.1f um covers no M9 strap of its net" $net $x $y]
      }
      incr segments $under
      puts $channel($net) [format "%.3f,%.3f,%.3f,%s" $x $y $pad_size [expr {$net eq "VDD" ? $supply_v : 0.0}]]
    }
  }
  foreach net {VDD VSS} {
    close $channel($net)
  }
  set pad_summary [format "%d pads of %.0f um in %d rows of %d over %d M9 strap segments" \
    [expr {$rows * $columns}] $pad_size $rows $columns $segments]
  puts "ir_scaled: $pad_summary"
  return $files
}

# ANALYSIS
# The drop of each rail is read from the voltages at the cells' supply pins
# and at the partitions' load points.
proc worst_drop {path net} {
  global supply_v
  set worst 0.0
  set channel [open $path]
  gets $channel
  while {[gets $channel line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply_v - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $channel
  return $worst
}

set drops [dict create]
run_or_fail {
  set sources [expr {$block eq "fgp_array" ? [write_bump_files] : {}}]
  foreach net {VDD VSS} {
    set voltage_file $physcripts_dir/ir_[database_tag $database]_$net.csv
    file delete $voltage_file
    if {[dict exists $sources $net]} {
      analyze_power_grid -net $net -corner tt -voltage_file $voltage_file -vsrc [dict get $sources $net]
    } else {
      analyze_power_grid -net $net -corner tt -voltage_file $voltage_file
    }
    dict set drops $net [worst_drop $voltage_file $net]
  }
  set db_block [ord::get_db_block]
  set die [$db_block getDieArea]
  set dbu [$db_block getDbUnitsPerMicron]
  set blocks_file $physcripts_dir/blocks_[database_tag $database].csv
  set channel [open $blocks_file w]
  foreach inst [$db_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $channel [format "%s,%.3f,%.3f,%.3f,%.3f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  close $channel
  puts [exec python3 scripts/ir_map.py --die [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] --blocks $blocks_file \
    $physcripts_dir/ir_[database_tag $database]_VDD.csv $physcripts_dir/ir_[database_tag $database]_VSS.csv $supply_v \
    $physcripts_dir/ir_map_[database_tag $database].png]
}

# FIGURES
set channel [open $figures_file w]
puts $channel "load_case $load_case"
puts $channel "load_w $load_w"
puts $channel "unscaled_w $unscaled_w"
puts $channel "vdd_drop_v [dict get $drops VDD]"
puts $channel "vss_drop_v [dict get $drops VSS]"
puts $channel "supply_v $supply_v"
puts $channel "die_width_um [expr {[$die dx] / double($dbu)}]"
puts $channel "die_height_um [expr {[$die dy] / double($dbu)}]"
close $channel

proc percent {volts} {
  global supply_v
  return [expr {100.0 * $volts / $supply_v}]
}

set share [dict get $level_share_percent $block]
set detail [format "%s load x %.2f: %s mW of standard cells (push %s, shift %s), %s mW in all with %d SRAMs at %.1f mW%s" \
  $load_case $load_scale [milliwatts [expr {$load_scale * $case_stdcell}]] [milliwatts [dict get $push stdcell]] \
  [milliwatts [dict get $shift stdcell]] [milliwatts $load_w] $macros [expr {1000 * $macro_load_w}] \
  [expr {$partitions ? [format " and %d partitions at %s mW" $partitions [milliwatts $partition_load_w]] : ""}]]
set failed 0
foreach net {VDD VSS} {
  set level_drop [dict get $drops $net]
  set total_drop $level_drop
  if {$block eq "fgp_array"} {
    set total_drop [expr {$total_drop + [dict get $partition [string tolower $net]_drop_v]}]
  }
  if {[percent $total_drop] > $limit_percent} {
    set failed 1
  }
  # The drop scales with the load, so the level's share is judged at the unscaled load.
  set unscaled_percent [percent [expr {$level_drop * $unscaled_w / $load_w}]]
  append detail [format "; %s %.2f mV = %.3f%% at this level, about %.3f%% at the unscaled load (share %.1f%%, %s)" \
    $net [expr {1000 * $level_drop}] [percent $level_drop] $unscaled_percent $share [expr {$unscaled_percent <= $share ? "within" : "over"}]]
  if {$block eq "fgp_array"} {
    append detail [format ", %.3f%% with the partition's" [percent $total_drop]]
  }
}
if {$block eq "fgp_array"} {
  append detail [format "; %s, partition loads at %d points on their M6 pins" $pad_summary $load_points]
}
append detail [format " (limit %.0f%% of %.2f V per rail over both levels), %s parasitics, push activity from the %s, map %s" \
  $limit_percent $supply_v $parasitics $push_source $physcripts_dir/ir_map_[database_tag $database].png]
verdict [expr {$failed ? "FAIL" : "PASS"}] $detail
