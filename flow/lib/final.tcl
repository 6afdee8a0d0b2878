source flow/lib/platform.tcl
source flow/lib/checks.tcl
read_libraries {SS FF}

read_db $build/5_5_trim.odb
set reports $build/reports

# DATABASE, DEF AND NETLIST
# Fillers and taps are physical only and stay out of the netlist.
write_db $build/6_final.odb
write_def $build/6_final.def
set physical_only {}
foreach master_pattern {FILLER* TAPCELL* DECAP*} {
  foreach inst [get_cells -quiet -filter "ref_name =~ $master_pattern" *] {
    lappend physical_only [get_property $inst ref_name]
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $build/6_final.v

# PARASITICS
# The SDC's port budgets count from the mean clock arrival, so it is read once
# the wires are extracted, and the SPEF again after its loads.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
# Read once, the SPEF annotates only the first corner and the others are
# timed without the wires, so each corner reads it.
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_final.spef
}
set ::clock_tree_built 1
read_constraints
check_constrained
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_final.spef
}

# REPORTS
source flow/lib/reports.tcl
write_reports final
set channel [open $reports/final_corners.txt w]
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    set worst [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
    set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    puts $channel [format "%s %s worst %.1f tns %.1f" $corner $side $worst $total]
  }
}
close $channel
puts [exec cat $reports/final_corners.txt]
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 > $reports/final_hold_paths.txt
flow_verdict final
