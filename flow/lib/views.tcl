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
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$top_module.lef
}
flow_verdict views
