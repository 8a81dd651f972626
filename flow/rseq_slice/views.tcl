# Abstract and timing views of the routed slice, one view a session
# With several corners loaded, write_timing_model gives the fast view the
# slow corner's clock-to-output, which would hide hold misses at the top.
set view $::env(VIEW)
set results $::env(RESULTS_DIR)

# Views of the placed slice let the top start before the slice is routed.
# They have ideal clocks and placement parasitics, so they serve synthesis
# and early checks of the top only. Views of the slice after its clock tree
# carry its clock latency, so the top's tree can be built against them.
set stage final
if { [info exists ::env(VIEW_STAGE)] } {
  set stage $::env(VIEW_STAGE)
}
set database $results/6_final.odb
set views $results
if { $stage eq "place" } {
  set database $results/3_3_place_gp.odb
  set views $::env(VIEW_DIR)
  file mkdir $views
} elseif { $stage eq "cts" } {
  set database $results/4_cts.odb
  set views $::env(VIEW_DIR)
  file mkdir $views
}

# Abstract
# Every routing layer of the slice is blocked whole, except M7. There the
# slice has only its supply straps, which are pins, and the top routes its
# AXI nets across the slice between them.
if { $view eq "abstract" } {
  read_db $database
  set lef $views/rseq_slice.lef
  write_abstract_lef -bloat_occupied_layers $lef

  set source [open $lef]
  set lines [split [read $source] "\n"]
  close $source
  # Each layer's obstruction is the box around the slice's shapes, whose top
  # edge moved with the cells near the top row between otherwise equal
  # builds (drt-20 109.283 um, drt-21 109.517 um), so that a top built on
  # one view no longer matched the next. Each box is widened to the core's
  # width and the die's height, which holds every shape of these builds.
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set envelope [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$die yMax]]]
  set kept {}
  set in_obs 0
  set skip 0
  set dropped 0
  foreach line $lines {
    set word [lindex $line 0]
    if { $word eq "OBS" } {
      set in_obs 1
    } elseif { $in_obs && $word eq "END" } {
      set in_obs 0
      set skip 0
    } elseif { $in_obs && $word eq "LAYER" } {
      set skip [expr { [lindex $line 1] eq "M7" }]
      incr dropped $skip
    } elseif { $in_obs && $word eq "RECT" } {
      lassign [lrange $line 1 4] x1 y1 x2 y2
      lassign $envelope ex1 ey1 ex2 ey2
      set line [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr { min($x1, $ex1) }] [expr { min($y1, $ey1) }] \
        [expr { max($x2, $ex2) }] [expr { max($y2, $ey2) }]]
    }
    if { !$skip } {
      lappend kept $line
    }
  }
  if { $dropped != 1 } {
    utl::error FLW 951 "expected one M7 obstruction in the abstract, found $dropped"
  }
  set target [open $lef w]
  puts -nonewline $target [join $kept "\n"]
  close $target
  utl::info FLW 952 "Abstract written to $lef, M7 open between the supply straps"
  exit
}

# Timing view of one corner
set library_files(slow) $::env(SLOW_LIB_FILES)
set library_files(fast) $::env(FAST_LIB_FILES)
set library_files(typical) $::env(TYPICAL_LIB_FILES)
if { ![info exists library_files($view)] } {
  utl::error FLW 953 "unknown view $view"
}
define_corners $view
foreach library $library_files($view) {
  read_liberty -corner $view $library
}
read_db $database

# Constraints without set_driving_cell, because write_timing_model would
# count the port driver into every arc of the view.
# The placed slice has no tree yet. Propagated through its unbuffered clock
# nets, the clock came out 2.3 to 6.3 ns late in the view, so that view's
# clock stays ideal.
if { $stage ne "place" } {
  set ::clock_tree_built 1
}
set sdc_text {}
foreach file [list $::env(SLICE_SDC)] {
  set source [open $file]
  foreach line [split [read $source] "\n"] {
    if { ![string match "set_driving_cell*" [string trim $line]] } {
      lappend sdc_text $line
    }
  }
  close $source
}
set sdc $::env(OBJECTS_DIR)/rseq_slice_views.sdc
set target [open $sdc w]
puts $target [join $sdc_text "\n"]
close $target

# The SPEF is read again after the SDC, because a load set after it is
# otherwise timed wrongly.
if { $stage eq "place" } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $sdc
  estimate_parasitics -placement
} elseif { $stage eq "cts" } {
  source $::env(LAYER_PARASITICS_FILE)
  source $sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  read_spef $results/6_final.spef
  source $sdc
  set_propagated_clock [all_clocks]
  read_spef $results/6_final.spef
}

# write_timing_model adds source latency, which the slice does not have.
set_clock_latency -source 0 [all_clocks]
set lib $views/rseq_slice_$view.lib
write_timing_model -library_name rseq_slice_$view $lib

# The clock tree path arcs are written from the clock network even when the
# clock is ideal, so the placed slice's view would ask the top's tree builder
# for several ns of insertion delay. They are dropped from that view.
if { $stage eq "place" } {
  set source [open $lib]
  set lines [split [read $source] "\n"]
  close $source
  set kept {}
  set group {}
  set depth 0
  set dropped 0
  foreach line $lines {
    if { $depth == 0 && [string match "timing() \{" [string trim $line]] } {
      set group [list $line]
      set depth 1
      continue
    }
    if { $depth > 0 } {
      lappend group $line
      incr depth [expr { [regexp -all {\{} $line] - [regexp -all {\}} $line] }]
      if { $depth == 0 } {
        if { [string match "*clock_tree_path*" [join $group]] } {
          incr dropped
        } else {
          lappend kept {*}$group
        }
      }
      continue
    }
    lappend kept $line
  }
  set target [open $lib w]
  puts -nonewline $target [join $kept "\n"]
  close $target
  utl::info FLW 955 "$dropped clock tree path arcs dropped from the placed slice's view"
}
utl::info FLW 954 "Timing view written to $views/rseq_slice_$view.lib"
