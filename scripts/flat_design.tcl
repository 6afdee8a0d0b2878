source flow/lib/libraries.tcl

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "setting $name is not given"
  }
  return $::env($name)
}

set start_time [clock milliseconds]
proc elapsed {step} {
  puts [format "TIME %s %.1f s" $step [expr {([clock milliseconds] - $::start_time) / 1000.0}]]
}

# A path may hold {corner} or {CORNER}, as in push_lane_{CORNER}.lib.
proc input_file {name} {
  set path [string map [list "{corner}" [string tolower $::corner] "{CORNER}" $::corner] [setting $name]]
  if {![file isfile $path] || ![file readable $path]} {
    stop "missing file $path ($name)"
  }
  return $path
}

# SESSION
# One kit corner a session, because a session with several corners mixes
# their clock latencies.
set level [setting TIMING_LEVEL]
set corner [setting TIMING_CORNER]
set mode [setting SIGNOFF_MODE]
set out_dir [setting TIMING_OUT]
if {$level ni {flat push_lane fgp_array}} {
  stop "TIMING_LEVEL $level is none of flat, push_lane, fgp_array"
}
if {$corner ni {SS FF}} {
  stop "TIMING_CORNER $corner is neither SS nor FF"
}
file mkdir $out_dir

# LIBRARIES
set libraries [concat [liberty_files $corner] [macro_liberty_files]]
if {$level eq "fgp_array"} {
  lappend libraries [input_file PARTITION_VIEW]
}
foreach library $libraries {
  if {![file readable $library]} {
    stop "missing file $library"
  }
  read_liberty $library
}

# NETLISTS
if {$level in {flat push_lane}} {
  read_verilog [input_file PARTITION_NETLIST]
}
if {$level in {flat fgp_array}} {
  read_verilog [input_file TOP_NETLIST]
}
set design [expr {$level eq "push_lane" ? "push_lane" : "fgp_array"}]
if {![link_design $design]} {
  stop "$design does not link"
}
elapsed link

# PARASITICS
# Every partition instance gets the partition's SPEF under its own path.
# OMIT_SPEF leaves the named instances without one, for the negative run.
set omitted [expr {[info exists ::env(OMIT_SPEF)] ? $::env(OMIT_SPEF) : {}}]
set partitions {}
if {$level in {flat fgp_array}} {
  set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == push_lane" *] {get_full_name $cell}]]
  if {![llength $partitions]} {
    stop "no push_lane instance in [input_file TOP_NETLIST]"
  }
}

proc read_parasitics {} {
  global level partitions omitted
  if {$level in {flat fgp_array}} {
    read_spef [input_file TOP_SPEF]
  }
  if {$level eq "push_lane"} {
    read_spef [input_file PARTITION_SPEF]
  }
  if {$level ne "flat"} {
    return
  }
  foreach partition $partitions {
    if {$partition in $omitted} {
      puts "no SPEF read for $partition"
      continue
    }
    read_spef -path $partition [input_file PARTITION_SPEF]
  }
}

read_parasitics
elapsed parasitics

# CONSTRAINTS
# The SDC picks its port reference registers from the annotated clock tree.
# Its set_load comes after the SPEF, so every SPEF is read again to time the
# port loads. The top's SPEF read again alone would lose its joins to the
# partitions.
set ::clock_tree_built 1
# The top's SDC counts its port budgets from the mean clock arrival over the
# registers that it sees. At the top's own sign-off those are the top's
# registers, the partitions being views; flat, the partitions' registers
# would outnumber them 16 to 1 and move the mean some 100 ps later, so that
# every top input read that much worse than at sign-off. Flat, the registers
# inside a partition instance are therefore left out of that mean: once the
# SDC has sourced the sign-off command's SDC helpers, the helper that lists
# the registers' latencies is given a filter.
# FLAT_LATENCY_HELPER names another helper, for the run that must fail.
set latency_helper ::clock_arrival::latencies
if {[info exists ::env(FLAT_LATENCY_HELPER)] && $::env(FLAT_LATENCY_HELPER) ne ""} {
  set latency_helper $::env(FLAT_LATENCY_HELPER)
}
set filter_installed 0
set filter_calls 0
set filter_dropped 0
set filter_kept 0
proc top_registers_only {command code result op} {
  global latency_helper filter_installed
  if {[file tail [lindex $command end]] ne "sdc.tcl" || $filter_installed} {
    return
  }
  if {[info commands $latency_helper] eq ""} {
    stop "flat: the SDC helpers define no $latency_helper to filter"
  }
  rename $latency_helper ${latency_helper}_unfiltered
  proc $latency_helper {{skip {}}} {
    set found {}
    incr ::filter_calls
    dict for {clock pins} [${::latency_helper}_unfiltered $skip] {
      dict for {pin corners} $pins {
        if {[catch {sta::get_full_name $pin} name]} {
          stop "flat: $::latency_helper gave $pin, which is no pin"
        }
        set slash [string first / $name]
        if {$slash > 0 && [string range $name 0 [expr {$slash - 1}]] in $::partitions} {
          incr ::filter_dropped
          continue
        }
        incr ::filter_kept
        dict set found $clock $pin $corners
      }
    }
    return $found
  }
  set filter_installed 1
  puts "flat: the SDC's mean clock arrival counts only the top's own registers"
}
if {$level eq "flat"} {
  trace add execution source leave top_registers_only
}
if {[catch {read_sdc constraints/$design.sdc} message]} {
  stop "constraints/$design.sdc: $message"
}

# The filter must have run and found registers on both sides, or the helpers
# have changed their form.
if {$level eq "flat"} {
  if {!$filter_installed || !$filter_calls} {
    stop "flat: the SDC never called $latency_helper, so the mean clock arrival was not filtered"
  }
  if {!$filter_dropped || !$filter_kept} {
    stop "flat: the mean clock arrival filter left out $filter_dropped and kept $filter_kept register clock pins"
  }
  puts "flat: mean clock arrival over $filter_kept top register clock pins, $filter_dropped partition pins left out, $filter_calls calls"
}

# The partition's SDC derates the SRAM's typical-only view by 10%. The top's
# SDC has no SRAM of its own, so the flat run sets the same derate.
if {$level eq "flat"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]
}
elapsed constraints
read_parasitics
elapsed "parasitics again"

# ANNOTATION
# Every driver of a net with loads must be annotated. Cells with no net on
# their output, such as the tree's dummy loads, are left out.
proc has_loads {name} {
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_ports -quiet $name]
  }
  set nets [get_nets -quiet -of_objects $pins]
  if {![llength $nets]} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $nets] {
    if {[get_property $pin direction] in {input inout}} {
      return 1
    }
  }
  return [llength [get_ports -quiet -of_objects $nets]]
}

set annotation_report $out_dir/annotation.txt
report_parasitic_annotation -report_unannotated > $annotation_report
set channel [open $annotation_report]
set lines [split [read $channel] \n]
close $channel
set section ""
set counted {}
set unannotated {}
set partial {}
foreach line $lines {
  if {[regexp {^Found (\S+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    if {![string is integer -strict $count]} {
      stop "$annotation_report: count $count cannot be read"
    }
    set section $kind
    dict set counted $kind $count
    continue
  }
  if {[regexp {^ (\S+)$} $line -> driver]} {
    if {$section eq "unannotated" && [has_loads $driver]} {
      lappend unannotated $driver
    }
    if {$section eq "partially unannotated"} {
      lappend partial $driver
    }
  }
}
foreach kind {unannotated {partially unannotated}} {
  if {![dict exists $counted $kind]} {
    stop "$annotation_report: no count of $kind drivers"
  }
}
if {[llength $unannotated]} {
  stop "annotation: [llength $unannotated] loaded nets without parasitics, first [lrange $unannotated 0 4]"
}
if {[llength $partial]} {
  stop "annotation: [llength $partial] nets with loads that have no parasitics, first [lrange $partial 0 4]"
}
elapsed annotation
puts "PASS annotation: every loaded net has parasitics"
