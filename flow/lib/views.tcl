# One kit corner a session: with several loaded, every view would get the
# slow corner's clock-to-output.
source flow/lib/platform.tcl
source flow/lib/checks.tcl
set corner $::env(VIEW_CORNER)
read_libraries [list $corner]

# Views come from the final database. VIEW_SOURCE=place gives early views of
# the placed database with estimated wires, for a trial of the top only.
set timing_views 1
if {[info exists ::env(VIEW_SOURCE)] && $::env(VIEW_SOURCE) eq "place"} {
  read_db $build/3_place.odb
  read_constraints
  set_layer_parasitics
  estimate_parasitics -placement
} else {
  # The SDC's port budgets count from the mean clock arrival, so the
  # parasitics come first. The SPEF is read again after the SDC's loads.
  read_db $build/6_final.odb
  read_spef $build/6_final.spef
  set ::clock_tree_built 1
  read_constraints
  read_spef $build/6_final.spef
  report_parasitic_annotation
}

file mkdir $build/views
set view $build/views/${top_module}_$corner.lib
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $view

# INPUT PIN SLEW
# The timing model has no slew limit on the pins, so the top's electrical
# checks would pass any slew into a partition. Every input pin is held to the
# top's own limit, which is also the last input slew of the kit's delay
# tables.
set pin_slew_limit_ps 320
set channel [open $view]
set lines [split [read $channel] \n]
close $channel
if {![regexp {time_unit\s*:\s*"1ps"} [join $lines \n]]} {
  flow_fail "views: $view does not give time in ps"
}
set limited {}
set pin_count 0
foreach line $lines {
  lappend limited $line
  if {[regexp {^(\s+)direction : input;$} $line -> indent]} {
    lappend limited "${indent}max_transition : $pin_slew_limit_ps;"
    incr pin_count
  }
}
if {!$pin_count} {
  flow_fail "views: no input pin in $view"
}
set channel [open $view w]
puts -nonewline $channel [join $limited \n]
close $channel
puts "views: $pin_count input pins limited to $pin_slew_limit_ps ps"

# PORT REGISTER CLOCK ARRIVAL
# The top's trim balances its clock against the mean arrival at the port
# registers behind each clock pin, since the Liberty clock tree paths span
# every register. The test ports reach every scan flop and stay out. The views hold
# the wrapper in bypass, so on a clock without port paths every register of
# that clock counts.
proc port_register_pins {clock} {
  set test_ports [get_ports {scan_en test_mode scan_in* scan_out*}]
  set inputs [lmap port [all_inputs] {expr {$port in $test_ports ? [continue] : $port}}]
  set outputs [lmap port [all_outputs] {expr {$port in $test_ports ? [continue] : $port}}]
  set pins {}
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {![$path_end is_check] || [$path_end is_gated_clock]} continue
    if {[get_name [$path_end target_clk]] ne [get_name $clock]} continue
    lappend pins [get_full_name [[$path_end target_clk_path] pin]]
  }
  foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [[$path_end path] start_path]
    # The tag names the launch clock, as in "12 default ^max clk ^ ...".
    if {![regexp {^\S+ \S+ \S+ (\S+) } [$start tag] -> launch_clock] || $launch_clock ne [get_name $clock]} continue
    set path_pins [[$path_end path] pins]
    set launch [lindex $path_pins [expr {[lsearch -exact $path_pins [$start pin]] + 1}]]
    if {$launch ne "" && [get_property $launch is_register_clock]} {
      lappend pins [get_full_name $launch]
    }
  }
  if {![llength $pins]} {
    set pins [lmap pin [all_registers -clock $clock -clock_pins] {get_full_name $pin}]
  }
  return [lsort -unique $pins]
}

set channel [open $build/views/${top_module}_$corner.clock w]
foreach clock [all_clocks] {
  set pins [port_register_pins $clock]
  if {![llength $pins]} {
    flow_fail "views: no register on clock [get_name $clock]"
  }
  set late 0.0
  set early 0.0
  foreach name $pins {
    set pin [get_pins $name]
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  set count [llength $pins]
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  puts $channel [format "%s %d %.1f %.1f" $source $count [expr {$late / $count}] [expr {$early / $count}]]
}
close $channel
puts [exec cat $build/views/${top_module}_$corner.clock]

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$top_module.lef
}
flow_verdict views
