source flow/lib/platform.tcl

# DATABASE
# DATABASE names the database to judge; without it, the level's final one.
set database [expr {[info exists ::env(DATABASE)] && $::env(DATABASE) ne "" ? $::env(DATABASE) : "$build/6_final.odb"}]
# PHYSCRIPTS_DIR moves the outputs elsewhere, such as for the IR maps.
set physcripts_dir [expr {[info exists ::env(PHYSCRIPTS_DIR)] && $::env(PHYSCRIPTS_DIR) ne "" ? $::env(PHYSCRIPTS_DIR) : "build/physcripts"}]
file mkdir $physcripts_dir
set partition_database [expr {[info exists ::env(PARTITION_DB)] && $::env(PARTITION_DB) ne "" ? $::env(PARTITION_DB) : "build/push_lane/6_final.odb"}]

# Outputs are named after the database they come from, such as push_lane_6_final.
proc database_tag {path} {
  return [file tail [file dirname $path]]_[file rootname [file tail $path]]
}

# Figures that one level hands to another
proc figures_path {check path} {
  global physcripts_dir
  return $physcripts_dir/${check}_[database_tag $path].txt
}

# One verdict line a check: PASS or FAIL, the check, the level and the figures
proc verdict {status detail} {
  global check_name block database
  puts [format "%s %s %s: %s (%s)" $status $check_name $block $detail $database]
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

# A check that cannot run fails, whatever stopped it.
proc run_or_fail {body} {
  if {[catch {uplevel 1 $body} message]} {
    verdict FAIL "could not run: [lindex [split $message \n] 0]"
  }
}

proc open_database {} {
  global database
  if {![file readable $database]} {
    verdict FAIL "no database"
  }
  read_db $database
}

# Physical-only cells (taps, fill and decap) are not counted as cells.
proc master_kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  switch -glob -- [$master getType] {
    CORE_WELLTAP { return tap }
    CORE_SPACER { return physical }
    ENDCAP* { return tap }
  }
  if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    return physical
  }
  return cell
}
