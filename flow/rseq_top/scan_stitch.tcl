# Top scan chains, once the flops are placed
# Core chain k already runs through chain k of slices 0 to 3 in the RTL. It
# then comes back west through the top's own core flops, a band under each
# slice from slice 3 to slice 0, and leaves on scan_out[k] at the west edge.
# Chain 8 holds the reg_clk flops. SI takes the previous flop's QN, so the
# shifted data inverts at every stage.
#
# A shift hop between flops on two gated branches sees the skew of two
# separate subtrees and the derate on all of their clock path. So inside a
# band the flops go by clock branch (the flops behind one gate), and each
# chain takes whole branches where it can, as in the slice.
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Register flops by their clock
set register_flops {}
foreach cell [all_registers -clock reg_clk -cells] {
  lappend register_flops [sta::sta_to_db_inst $cell]
}

# Slices west to east, and the band edges between them
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rseq_slice"} {
    lappend slices [list $inst [[$inst getBBox] xMin]]
  }
}
set slices [lsort -integer -index 1 $slices]

# The flow sources this file inside a procedure, so the band edges that
# band_of reads are kept in the global namespace.
set ::band_edges {}
foreach entry [lrange $slices 1 end] {
  lappend ::band_edges [lindex $entry 1]
}

proc band_of {x} {
  set band 0
  foreach edge $::band_edges {
    if {$x >= $edge} {
      incr band
    }
  }
  return $band
}

# Flops by clock net
# The ungated flops all hang on the port's net here. The tree builder will
# split them by location, so they join the band that they stand in, one
# flop at a time. A gated branch goes whole to the band of its mean x.
set free_net [[$block findBTerm $::env(LOCKUP_CLOCK)] getNet]
set register_chain {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set clock_net [[$inst findITerm CLK] getNet]
  set key [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
  set flop [list $inst $x $y $key]
  if {[lsearch -exact $register_flops $inst] >= 0} {
    lappend register_chain $flop
  } else {
    lappend branch_flops($key) $flop
  }
}

proc mean_x {flops} {
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [lindex $flop 1]}]
  }
  return [expr {$sum / [llength $flops]}]
}

set band_count [llength $slices]
for {set band 0} {$band < $band_count} {incr band} {
  set band_branches($band) {}
}
foreach key [array names branch_flops] {
  if {$key eq [$free_net getName]} {
    foreach flop $branch_flops($key) {
      set piece [list $key [lindex $flop 1]]
      lappend band_branches([band_of [lindex $flop 1]]) [list $piece [list $flop]]
    }
    continue
  }
  set centre [mean_x $branch_flops($key)]
  lappend band_branches([band_of $centre]) [list [list $key $centre] $branch_flops($key)]
}

# Nearest flop to (x, y), as an index into the list
proc nearest {flops x y} {
  set best -1
  set best_distance 0
  set index 0
  foreach flop $flops {
    set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Greedy order from (x, y): the nearest flop of the branch in hand, and once
# that branch is done, the nearest flop of any other
proc branch_order {flops x y} {
  set pieces {}
  foreach flop $flops {
    set key [lindex $flop 3]
    if {![info exists piece($key)]} {
      set piece($key) {}
    }
    lappend piece($key) $flop
  }
  set order {}
  set current ""
  set remaining $flops
  while {[llength $remaining]} {
    if {$current ne "" && [llength $piece($current)]} {
      set index [nearest $piece($current) $x $y]
      set flop [lindex $piece($current) $index]
    } else {
      set flop [lindex $remaining [nearest $remaining $x $y]]
      set current [lindex $flop 3]
      set index [lsearch -exact $piece($current) $flop]
    }
    set piece($current) [lreplace $piece($current) $index $index]
    set index [lsearch -exact $remaining $flop]
    set remaining [lreplace $remaining $index $index]
    lassign $flop inst x y
    lappend order $flop
  }
  return $order
}

# Each band is listed branch by branch, east to west by the branches' mean
# x, and cut into one segment a chain of equal count. A cut splits at most
# one branch.
#
# Each chain's last flop is taken first: the one nearest its scan_out pin,
# chain by chain, out of every band. On place-29 chain 2's segment of band 0
# held no flop near the west edge, so its last flop stood at x = 505 um and
# its scan_out path (timed in func mode too) missed by 57.6 ps. Taken out of
# band 0 alone they still stood at x = 269 to 375 um on place-34 (scan_out[6]
# -64.6 ps), since the spine west of the early-header buffer holds only the
# slice 0 launch flops, and the buffer's flops nearest the west edge belong to
# branches whose mean x puts them in band 1.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set terminal($chain) {}
}
set candidates {}
for {set band 0} {$band < $band_count} {incr band} {
  foreach branch $band_branches($band) {
    set candidates [concat $candidates [lindex $branch 1]]
  }
}
set taken [dict create]
for {set chain 0} {$chain < $chain_count && [llength $candidates] > $chain_count} {incr chain} {
  set pin [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  set index [nearest $candidates [$pin xMin] [$pin yMin]]
  set terminal($chain) [list [lindex $candidates $index]]
  dict set taken [[lindex $candidates $index 0] getName] 1
  set candidates [lreplace $candidates $index $index]
}
for {set band 0} {$band < $band_count} {incr band} {
  set flops {}
  foreach branch [lsort -real -decreasing -index {0 1} $band_branches($band)] {
    foreach flop [lsort -integer -decreasing -index 1 [lindex $branch 1]] {
      if {![dict exists $taken [[lindex $flop 0] getName]]} {
        lappend flops $flop
      }
    }
  }
  set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set segment($band,$chain) [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  }
}

# A synchronizer's first stage never ends a chain. One found last moves
# ahead of the flop before it.
proc first_stage_inside {order} {
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match *first_stage* [[lindex $order $last 0] getName]]} {
    incr last -1
  }
  if {$last == [llength $order] - 1} {
    return $order
  }
  set tail [lrange $order [expr {$last + 1}] end]
  return [concat [lrange $order 0 [expr {$last - 1}]] $tail [list [lindex $order $last]]]
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The port leaves its tie-off for a buffer from the chain's last QN.
proc drive_port {port_name previous} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
  set key [string map {[ _ ] {}} $port_name]
  set port [$block findBTerm $port_name]
  $port disconnect
  set net [odb::dbNet_create $block ${key}_net]
  $port connect $net
  set buffer [odb::dbInst_create $block $buffer_master ${key}_buffer]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  set pin [$port getBBox]
  $buffer setLocation [$pin xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
}

# Lockup latch beside a slice pin, transparent while the clock is low, so
# that a flop on the next clock tree gets half a cycle of hold in shift.
proc lockup_latch {name data_net pin} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::env(LOCKUP_CELL)] $name]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect [[$block findBTerm $::env(LOCKUP_CLOCK)] getNet]
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  set micron [$block getDbUnitsPerMicron]
  $latch setLocation [[$pin getBBox] xMin] [expr {[[[$pin getInst] getBBox] yMin] - 2 * $micron}]
  $latch setPlacementStatus PLACED
  return [list $output [$latch getLocation]]
}

proc stitch {previous flops} {
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN] [$inst getName]_scan]
  }
  return $previous
}

proc branch_count {order} {
  set count 0
  set current ""
  foreach flop $order {
    if {[lindex $flop 3] ne $current} {
      set current [lindex $flop 3]
      incr count
    }
  }
  return $count
}

# A latch wherever a chain leaves a slice. Placement may already have
# buffered the nets between slices, so the latch goes in front of the pin.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach entry [lrange $slices 1 end] {
    set target [[lindex $entry 0] findITerm "scan_in\[$chain\]"]
    set data_net [$target getNet]
    if {$data_net eq "NULL"} {
      utl::error FLW 943 "[[lindex $entry 0] getName] scan_in\[$chain\] is not connected"
    }
    $target disconnect
    $target connect [lindex [lockup_latch "[[lindex $entry 0] getName]_lockup_$chain" $data_net $target] 0]
  }
}

# Core chains, band by band from the last slice's scan_out
set last_slice [lindex $slices end 0]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set source [$last_slice findITerm "scan_out\[$chain\]"]
  lassign [lockup_latch "[$last_slice getName]_lockup_out_$chain" \
    [output_net $source slice_scan_out_$chain] $source] previous location
  lassign $location x y
  set order {}
  for {set band [expr {$band_count - 1}]} {$band >= 0} {incr band -1} {
    if {![llength $segment($band,$chain)] && ($band > 0 || ![llength $terminal($chain)])} {
      continue
    }
    if {$band == 0} {
      # The last band is ordered back from the scan_out pin, so the chain
      # ends on the flop nearest it. On place-27 chain 1 ended on a flop
      # 409 um east of its pin, and its scan_out path (timed in func mode
      # too) took three wire buffers (-51.5 ps).
      set pin [[$block findBTerm "scan_out\[$chain\]"] getBBox]
      set piece [lreverse [branch_order $segment($band,$chain) [$pin xMin] [$pin yMin]]]
      set piece [concat $piece $terminal($chain)]
    } else {
      set piece [branch_order $segment($band,$chain) $x $y]
    }
    lassign [lindex $piece end] inst x y
    set order [concat $order $piece]
  }
  set order [first_stage_inside $order]
  drive_port "scan_out\[$chain\]" [stitch $previous $order]
  utl::info FLW 941 "Scan chain $chain: the slices' chain $chain and [llength $order] top flops\
    on [branch_count $order] branch runs"
}

# Register chain from its scan-in pin
set scan_in [$block findBTerm "scan_in\[$chain_count\]"]
if {[$scan_in getNet] eq "NULL"} {
  $scan_in connect [odb::dbNet_create $block scan_in_net_$chain_count]
}
set pin [$scan_in getBBox]
set register_chain [first_stage_inside [branch_order $register_chain [$pin xMin] [$pin yMin]]]
drive_port "scan_out\[$chain_count\]" [stitch [$scan_in getNet] $register_chain]
utl::info FLW 942 "Scan chain $chain_count: [llength $register_chain] reg_clk flops\
  on [branch_count $register_chain] branch runs"

# Tie cells and port buffers that the outputs no longer read
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set removed 1
    }
  }
}
