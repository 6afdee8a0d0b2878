# Slew at the partitions' wrck pins of the top's final database, which
# sign-off's clock-pin slew does not judge (hard-block pins). One kit corner
# a session, as in the views stage, with the extracted SPEF:
#   BLOCK=fgp_array BUILD_DIR=build/fgp_array THREADS=1 SLEW_CORNER=SS \
#     openroad -no_init -no_splash -exit scripts/wrck_slew.tcl
# Prints "wrck CORNER" and each pin with its slew in ps, lowest first, and
# exits 1 if no wrck pin is found. Not part of any make target; the figures
# of the documents name the run that used it.
source flow/lib/platform.tcl
source flow/lib/checks.tcl
set corner $::env(SLEW_CORNER)
read_libraries [list $corner]
read_db $build/6_final.odb
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_constraints
read_spef $build/6_final.spef
set pins [get_pins u_*/wrck]
if {![llength $pins]} {
  puts "FAIL wrck_slew: no wrck pin in $build/6_final.odb"
  exit 1
}
set slews {}
foreach pin $pins {
  # get_property gives the slew in the user's time unit, ps for ASAP7.
  lappend slews [list [get_full_name $pin] [get_property $pin slew_max]]
}
puts -nonewline "wrck $corner"
foreach entry [lsort -real -index 1 $slews] {
  puts -nonewline [format " %s %.1f" {*}$entry]
}
puts ""
