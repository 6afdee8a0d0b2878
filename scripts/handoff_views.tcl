# One kit corner a session: with several loaded, every view would get the
# slow corner's clock-to-output.
source flow/lib/platform.tcl
source flow/lib/checks.tcl
set corner $::env(VIEW_CORNER)
set handoff $::env(HANDOFF_DIR)
read_libraries [list $corner]

# The SDC's port budgets count from the mean clock arrival, so the parasitics
# come first. The SPEF is read again after the SDC's loads.
read_db $build/6_final.odb
read_spef $build/6_final.spef
set ::clock_tree_built 1

# The top's SDC gives every input a driving cell, and write_timing_model would
# count it into every arc, the clock port's too. The views are written
# without them, as the partition's are, so set_driving_cell is void while the
# SDC is read.
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {}
read_constraints
rename ::set_driving_cell {}
rename ::handoff_set_driving_cell ::set_driving_cell
read_spef $build/6_final.spef
report_parasitic_annotation
flow_verdict "handoff views $corner"

file mkdir $handoff
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $handoff/${top_module}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$top_module.lef
}
