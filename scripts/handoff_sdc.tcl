source flow/lib/platform.tcl
source flow/lib/checks.tcl
set mode $::env(SIGNOFF_MODE)
set handoff $::env(HANDOFF_DIR)
set logs $::env(HANDOFF_LOGS)
set corner $::env(HANDOFF_CORNER)

# One kit corner a session, as sign-off times each corner: each port budget
# then counts from a register near the mean clock arrival at that corner.
# One file for SS and FF together took its reference registers near the mean
# of both, up to 63 ps after the SS mean, and read the top's capture setup at
# -1.0 ps at SS where sign-off reads +10.2 ps.
read_libraries [list $corner]

# The port budgets count from the mean clock arrival, so the parasitics come
# first, and the SPEF is read again after the SDC's loads.
read_db $build/6_final.odb
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_constraints
read_spef $build/6_final.spef
flow_verdict "handoff sdc $mode"

# CONSTRAINTS AS TIMED
# write_sdc gives no units, and the values are in the kit's picoseconds and
# femtofarads, where the SRAM's own Liberty counts in ns and pF. A set_units
# line after current_design states them.
set written $handoff/sdc/${top_module}_${mode}_$corner.sdc
file mkdir [file dirname $written]
write_sdc -no_timestamp -digits 4 $written.raw
set lines [split [read [set channel [open $written.raw]]] \n]
close $channel
set index [lsearch -glob $lines "current_design *"]
if {$index < 0} {
  puts "FAIL handoff sdc $mode $corner: no current_design in $written.raw"
  exit 1
}
set channel [open $written w]
puts -nonewline $channel [join [linsert $lines [expr {$index + 1}] "set_units -time ps -capacitance fF"] \n]
close $channel
file delete $written.raw

# FIGURES FOR THE READ-BACK
# Shift and capture leave endpoints unconstrained by their case analysis, so
# the read-back must find as many, not none.
set channel [open $logs/${top_module}_${mode}_$corner.figures w]
set scene [sta::find_scene [string tolower $corner]]
foreach side {max min} {
  puts $channel [format "slack %s %s %.3f" [string tolower $corner] $side [expr {1e12 * [sta::worst_slack_scene $scene $side]}]]
}
# no_input_delay no_output_delay multiple_clock no_clock unconstrained_endpoints loops generated_clocks
foreach {check flags} {no_clock {0 0 0 1 0 0 0} unconstrained {0 0 0 0 1 0 0}} {
  puts $channel "check $check [llength [lrange [lindex [sta::check_timing_cmd {*}$flags] 0] 1 end]]"
}
close $channel
puts "handoff sdc $mode $corner: $written"
