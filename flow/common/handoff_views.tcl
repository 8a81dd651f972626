# Hand-off views of one level's final database, one view a session
set view $::env(VIEW)
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set views $::env(VIEW_DIR)
file mkdir $views

# Abstract
if { $view eq "abstract" } {
  read_db $results/6_final.odb
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  utl::info FLW 961 "Abstract written to $views/$design.lef"
  exit
}

# Constraints of one mode, written out with every object and reference pin
# resolved, so that they read without the project's SDC procedures. Both
# corners are loaded, as in sign-off, because the register nearest the mean
# clock arrival is chosen over every corner.
if { $view in {func shift} } {
  if { [llength $::env(MODE_SDC)] == 0 } {
    utl::error FLW 962 "no constraint files for mode $view"
  }
  define_corners slow fast
  foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
  }
  foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
  }
  read_db $results/6_final.odb
  read_spef $results/6_final.spef
  set ::clock_tree_built 1
  foreach file $::env(MODE_SDC) {
    read_sdc $file
  }
  set sdc $views/${design}_$view.sdc
  write_sdc -no_timestamp -digits 4 $sdc

  # write_sdc states no units. A set_units line first makes a session in
  # other units warn, where it would otherwise read 450 ps as 450 ns.
  set time [sta::unit_scale_abbreviation time][sta::unit_suffix time]
  set load [sta::unit_scale_abbreviation capacitance][sta::unit_suffix capacitance]
  set source [open $sdc]
  set text [read $source]
  close $source
  set target [open $sdc w]
  puts $target "set_units -time $time -capacitance $load"
  puts -nonewline $target $text
  close $target
  utl::info FLW 963 "Constraints of mode $view written to $sdc in $time and $load"
  exit
}

# Timing view of one corner
# With several corners loaded, write_timing_model gives the fast view the
# slow corner's clock-to-output, so each corner has its own session.
set library_files(slow) $::env(SLOW_LIB_FILES)
set library_files(fast) $::env(FAST_LIB_FILES)
set library_files(typical) $::env(TYPICAL_LIB_FILES)
if { ![info exists library_files($view)] } {
  utl::error FLW 964 "unknown view $view"
}
define_corners $view
foreach library $library_files($view) {
  read_liberty -corner $view $library
}
read_db $results/6_final.odb

# The flow's constraints without set_driving_cell, because write_timing_model
# counts a port's driver into every arc of the view, the clock port's included.
set sdc_text {}
foreach file $::env(TIMING_SDC) {
  set source [open $file]
  foreach line [split [read $source] "\n"] {
    if { ![string match "set_driving_cell*" [string trim $line]] } {
      lappend sdc_text $line
    }
  }
  close $source
}
set sdc $views/${design}_${view}_model.sdc
set target [open $sdc w]
puts $target [join $sdc_text "\n"]
close $target

# The SPEF is read again after the SDC, because a load set after it is
# otherwise timed wrongly.
set ::clock_tree_built 1
read_spef $results/6_final.spef
source $sdc
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef
file delete $sdc

# write_timing_model adds source latency, which the level does not have.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$view $views/${design}_$view.lib
utl::info FLW 965 "Timing view written to $views/${design}_$view.lib"
