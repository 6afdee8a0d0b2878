set block $::env(BLOCK)
set mode $::env(SIGNOFF_MODE)
set handoff $::env(HANDOFF_DIR)
set sdc $::env(HANDOFF_SDC)
set corner $::env(HANDOFF_CORNER)
source flow/lib/libraries.tcl
source flow/$block/setup.tcl

proc fail {message} {
  global block mode corner
  puts "FAIL sdc $block $mode $corner: $message"
  exit 1
}

# NO HELPERS
foreach helper {at_mean_arrival mean_clock_arrival} {
  if {[info commands $helper] ne ""} {
    fail "$helper is defined before the SDC is read"
  }
}
if {[namespace exists ::clock_arrival]} {
  fail "the clock_arrival helpers are loaded before the SDC is read"
}

# SDC COMMANDS ONLY
# Each command of the file must be one of SDC's, so that the file stands in a
# tool that has no Tcl of the project (no set, if, source or proc).
set sdc_commands {
  current_design set_units create_clock create_generated_clock group_path set_clock_groups set_clock_latency
  set_clock_sense set_sense set_clock_transition set_clock_uncertainty set_propagated_clock set_clock_gating_check
  set_data_check set_disable_timing set_false_path set_ideal_latency set_ideal_network set_ideal_transition
  set_input_delay set_output_delay set_max_delay set_min_delay set_max_time_borrow set_multicycle_path
  set_case_analysis set_drive set_driving_cell set_fanout_load set_input_transition set_load set_logic_dc
  set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_fanout set_max_transition
  set_min_capacitance set_min_porosity set_operating_conditions set_port_fanout_number set_resistance
  set_timing_derate set_voltage set_wire_load_min_block_size set_wire_load_mode set_wire_load_model
  set_wire_load_selection_group set_min_pulse_width set_hierarchy_separator
}
if {![file readable $sdc]} {
  fail "$sdc is missing"
}
set channel [open $sdc]
set number 0
set command ""
while {[gets $channel line] >= 0} {
  incr number
  append command $line \n
  if {![info complete $command]} continue
  set text [string trim $command]
  set command ""
  if {$text eq "" || [string index $text 0] eq "#"} continue
  set word [lindex [regexp -inline {^\S+} $text] 0]
  if {$word eq "set" && [lindex $text 1] eq "sdc_version"} continue
  if {$word ni $sdc_commands} {
    fail "$sdc line $number: $word is not an SDC command"
  }
}
close $channel

# DESIGN AS HANDED OFF
# Kit Liberty of the file's corner, the SRAM's typical view, and the
# partitions' handed-off views of that corner.
define_corners [string tolower $corner]
foreach lib [concat [liberty_files $corner] [macro_liberty_files]] {
  read_liberty -corner [string tolower $corner] $lib
}
foreach hard_block $hard_blocks {
  read_liberty -corner [string tolower $corner] $handoff/$hard_block/${hard_block}_$corner.lib
}
read_verilog $handoff/$block/$block.v
link_design $block
read_spef $handoff/$block/$block.spef

# READ
# Every warning while the SDC is read (a name that matches nothing, above all) fails it.
set sdc_warnings {}
rename ::sta::sta_warn ::sta::handoff_sta_warn
proc ::sta::sta_warn {id message} {
  lappend ::sdc_warnings "STA-$id $message"
  ::sta::handoff_sta_warn $id $message
}
set code [catch {read_sdc $sdc} result]
rename ::sta::sta_warn {}
rename ::sta::handoff_sta_warn ::sta::sta_warn
if {$code} {
  fail "$sdc: $result"
}
if {[llength $sdc_warnings]} {
  fail "$sdc: [llength $sdc_warnings] warnings, first [lindex $sdc_warnings 0]"
}

# CONSTRAINED AND TIMED AS WRITTEN
# Worst slack at the corner and the endpoints without a clock or a
# constraint, as in the session that wrote the file
set figures_file $::env(HANDOFF_FIGURES)
if {![file readable $figures_file]} {
  fail "no figures of the writing session in $figures_file"
}
set compared {}
set channel [open $figures_file]
while {[gets $channel line] >= 0} {
  switch [lindex $line 0] {
    slack {
      lassign $line - figure_corner side expected
      set measured [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $figure_corner] $side]}]
      if {abs($measured - $expected) > 0.05} {
        fail [format "worst %s slack at %s is %.3f ps, %.3f ps in the session that wrote it" $side $figure_corner $measured $expected]
      }
      lappend compared [format "%s %s %.2f ps" $figure_corner $side $measured]
    }
    check {
      lassign $line - check expected
      # no_input_delay no_output_delay multiple_clock no_clock unconstrained_endpoints loops generated_clocks
      set flags [dict get {no_clock {0 0 0 1 0 0 0} unconstrained {0 0 0 0 1 0 0}} $check]
      set measured [llength [lrange [lindex [sta::check_timing_cmd {*}$flags] 0] 1 end]]
      if {$measured != $expected} {
        fail "$measured endpoints $check, $expected in the session that wrote it"
      }
      lappend compared "$check $measured"
    }
    default {
      fail "$figures_file: cannot read '$line'"
    }
  }
}
close $channel
# Setup and hold at the file's corner, and the two counts.
if {[llength $compared] != 4} {
  fail "$figures_file holds [llength $compared] figures, not 4"
}
puts "PASS sdc $block $mode $corner: $sdc reads back on $block.v with no helper and no warning, as written\
  ([join $compared {, }])"
