# Macro clock pins off the tree
# The tree builder balances every sink against the largest latency it finds.
# It takes a slice's max_clock_tree_path (446 ps at SS) as the slice's
# latency, and on the first tree it lengthened every other branch with
# delay buffers to match, which put the top's flops 837 ps into the tree.
# The slices and the register files therefore come off their nets here, the
# tree is built for the top's own flops and gates, and cts_post.tcl feeds the
# slices from trunks of their own and hangs the register files on the
# register tree.
proc disconnect_clock_pins { masters } {
  set block [ord::get_db_block]
  set found {}
  foreach master $masters {
    set clock_names {}
    foreach lib_pin [get_lib_pins -of_objects [get_lib_cells */$master]] {
      if { [get_property $lib_pin is_clock] } {
        lappend clock_names [get_property $lib_pin name]
      }
    }
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] ne $master } {
        continue
      }
      foreach name [lsort -unique $clock_names] {
        set iterm [$inst findITerm $name]
        set net [$iterm getNet]
        if { $net eq "NULL" } {
          continue
        }
        lappend found [list [$inst getName] $name [$net getName]]
        $iterm disconnect
      }
    }
  }
  return $found
}

set ::regfile_clock_pins [disconnect_clock_pins {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}]
if { [llength $::regfile_clock_pins] != 18 } {
  utl::error FLW 961 "expected 18 register file clock pins, found [llength $::regfile_clock_pins]"
}

# The slice's clock pin is its only clock; gate_en and the scan clock
# controls are data pins.
set ::slice_clock_pins {}
foreach entry [disconnect_clock_pins rseq_slice] {
  if { [lindex $entry 1] eq "core_clk" } {
    lappend ::slice_clock_pins $entry
  } else {
    utl::error FLW 967 "unexpected slice clock pin [lindex $entry 0]/[lindex $entry 1]"
  }
}
if { [llength $::slice_clock_pins] != 4 } {
  utl::error FLW 968 "expected four slice clock pins, found [llength $::slice_clock_pins]"
}
utl::info FLW 962 "[llength $::regfile_clock_pins] register file and\
  [llength $::slice_clock_pins] slice clock pins left out of the tree build"

# Lockup latches between slices and after the last slice, off the tree
# On cts-14 the tree builder hung these latches on the top's register tree,
# about 830 ps in at SS, so the half cycle from a latch to the next slice's
# scan_in (timed in functional mode too, since the slice's view has no
# condition on its scan_in arcs) missed setup by up to 118 ps, and on
# cts-15 the half cycle from a latch after slice 3 to the top's first flop
# of a chain by 74.7 ps. cts_post.tcl hangs the latches at a slice's scan
# pins on that slice's own clock pin, where they open half a cycle after the
# slice's flops and close as they do.
set ::lockup_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![regexp {^(u_slice\d+)_lockup_(out_)?\d+$} [$inst getName] -> slice_name kind] } {
    continue
  }
  set iterm [$inst findITerm CLK]
  if { [$iterm getNet] eq "NULL" } {
    utl::error FLW 1001 "lockup latch [$inst getName] has no clock"
  }
  $iterm disconnect
  lappend ::lockup_clock_pins [list [$inst getName] "$slice_name [string trim $kind _]"]
}
if { [llength $::lockup_clock_pins] != 32 } {
  utl::error FLW 1002 "expected 32 lockup latches at slice scan pins,\
    found [llength $::lockup_clock_pins]"
}

# The spine's root gate, split by place
# u_top_gate gates the whole spine, so the tree builder hangs it near the
# port and builds the spine's tree below it: on cts-8 its clock pin was at
# 142 ps at SS, while the flops whose OR forms its enable were clocked at
# about 736 ps, and the enable missed setup by 777 ps. A gate's enable has a
# cycle from the flops only if the gate stands as deep in the tree as they
# do. The gate is therefore copied once for each ROOT_GATE_SPAN of the
# spine's width, every copy on the same enable, clock and test enable, and
# each load of the gated clock (flops, and the units' own gates below it)
# moves to the copy of its stretch. A clock edge passes a copy exactly when
# it passed the one gate, so the function is that of the RTL; the tree
# builder then builds a short tree below each copy and hangs the copies as
# deep as their loads allow. The register files that the gate fed are
# recorded on the copy nearest to them, for cts_post.tcl.
proc split_root_gate { inst_name span_um } {
  set block [ord::get_db_block]
  set gate [$block findInst $inst_name]
  if { $gate eq "NULL" } {
    utl::error FLW 972 "root gate $inst_name not found"
  }
  set master [$gate getMaster]
  set nets {}
  foreach pin {CLK ENA SE GCLK} {
    set net [[$gate findITerm $pin] getNet]
    if { $net eq "NULL" } {
      utl::error FLW 973 "root gate $inst_name: $pin is not connected"
    }
    dict set nets $pin $net
  }
  set gated [dict get $nets GCLK]
  set gated_name [$gated getName]
  set loads {}
  foreach iterm [$gated getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength [$gated getBTerms]] } {
    utl::error FLW 974 "root gate $inst_name drives a port"
  }

  set span [ord::microns_to_dbu $span_um]
  set core [$block getCoreArea]
  set bins {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      set box [[$iterm getInst] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    dict lappend bins [expr { ($x - [$core xMin]) / $span }] [list $iterm $x $y]
  }

  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set copies {}
  set index 0
  foreach bin [lsort -integer [dict keys $bins]] {
    set members [dict get $bins $bin]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr { $sum_x / [llength $members] }]
    set y [expr { $sum_y / [llength $members] }]
    set copy [odb::dbInst_create $block $master "${inst_name}_$index"]
    set net [odb::dbNet_create $block "${gated_name}_$index"]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [dict get $nets $pin]
    }
    [$copy findITerm GCLK] connect $net
    $copy setLocation [expr { ($x / $site_width) * $site_width }] [expr { ($y / $row_height) * $row_height }]
    $copy setPlacementStatus PLACED
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend copies [list [$net getName] $x $y]
    utl::info FLW 975 "[$copy getName]: [llength $members] loads around x [format %.1f [ord::dbu_to_microns $x]] um"
    incr index
  }
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $gated
  return [list $gated_name $copies]
}

# Every copy's tree carries the same gated clock, so cts_post.tcl may hang
# a register file or a port register that the gate fed on any of them: the
# copies' nets are kept in ::root_gate_nets, and those entries name the first.
lassign [split_root_gate u_top_gate.u_icg $::env(ROOT_GATE_SPAN)] root_gated root_copies
set ::root_gate_nets {}
foreach copy $root_copies {
  lappend ::root_gate_nets [lindex $copy 0]
}
set entries {}
foreach entry $::regfile_clock_pins {
  lassign $entry inst_name pin_name net_name
  if { $net_name eq $root_gated } {
    set net_name [lindex $::root_gate_nets 0]
  }
  lappend entries [list $inst_name $pin_name $net_name]
}
set ::regfile_clock_pins $entries
detailed_placement
