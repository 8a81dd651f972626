# The built tree, mended against the global route's wires
# A step of its own after the tree (flow.mk), which rewrites 4_cts.odb and
# 4_cts.sdc, so that global route starts a session of its own on the result.
# Run inside global route's pre-route hook, the same edits left the
# parasitics estimator holding nets invalid, and the stage's repair stopped
# (EST-0104).
#
# The tree is built and balanced on estimated wires (wire_rc.tcl), but its
# leaves are routed mostly on M2 and M3. On grt-9, timed with the global
# route's wires (estimate_parasitics -global_routing), the registers on port
# paths fell into two groups about the mean register arrival at SS: those
# behind the stage gates at -50 to -15 ps, and those on the ungated tree
# (clk_regs, behind six delay stages) at +40 to +75 ps, with fill_beat the
# latest at +73.5 ps. drt-12's sign-off read +66.3 ps for fill_beat against
# 45.5 ps. The worst clock pin, u_contexts.u_buffer.entry_set[61], read
# 88.9 ps at SS there (69.5 ps at TT in the sign-off, against 60 ps), at
# the end of a leaf whose buffer stands 49 um from it. The placement's
# estimate had both well inside.
#
# So a trial global route is made first, with the stage's own settings
# (grt_pre.tcl); clock pins far from the rest of their leaf get a buffer of
# their own, leaf buffers that stand far from their sinks move to them, and
# on the route's wires:
# 1. each buffer whose register clock pins see more than
#    CLOCK_ROUTE_SLEW_TARGET (ps, SS) is split in two, each half of its
#    sinks (cut across the longer side of their box) getting a buffer of the
#    same size at its centre;
# 2. while the latest port register lies more than PORT_ROUTE_SKEW_TARGET
#    (ps, SS) after the mean, and at least as far from it as the earliest
#    lies before it, the delay stage nearest above the latest is taken out;
# 3. otherwise each port register more than PORT_ROUTE_SKEW_TARGET ahead of
#    the mean gets a buffer in front of its clock pin; 2 and 3 repeat.
# Global route then routes the mended tree and repairs timing on it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source [file join [file dirname [info script]] grt_pre.tcl]
source [file join [file dirname [info script]] clock_procs.tcl]

# Register clock pins on a net (flops, latches and clock gates)
proc clock_route_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    if { [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    lappend sinks $iterm
  }
  return $sinks
}

# Leaves of the tree: clock nets driven by a buffer with two or more
# register clock pins, as {net driver sinks} triples
proc clock_route_leaves { } {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [clock_balance_driver $net]
    if { $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set sinks [clock_route_sinks $net]
    if { [llength $sinks] < 2 } {
      continue
    }
    lappend leaves [list $net $driver $sinks]
  }
  return $leaves
}

proc clock_route_worst_slew { } {
  set block [ord::get_db_block]
  set worst 0.0
  set worst_pin ""
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    foreach iterm [clock_route_sinks $net] {
      set slew [get_property [clock_balance_sta_pin $iterm] slew_max]
      if { $slew > $worst } {
        set worst $slew
        set worst_pin [get_full_name [clock_balance_sta_pin $iterm]]
      }
    }
  }
  return [list $worst $worst_pin]
}

proc clock_route_centre { iterms } {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr { $x + $pin_x }]
    set y [expr { $y + $pin_y }]
  }
  set count [llength $iterms]
  return [list [expr { int($x / $count) }] [expr { int($y / $count) }]]
}

# A buffer beside a leaf buffer, fed from the same net, that takes over the
# given clock pins and stands at their centre
proc clock_route_branch { inst master name net_name members } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect [[$inst findITerm A] getNet]
  set output [odb::dbNet_create $block $net_name]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $output
  }
  lassign [clock_route_centre $members] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $x $y]
}

# Splits a leaf: the sinks beyond the median across the longer side of
# their box go to a new buffer of the driver's size
proc clock_route_split { net } {
  set block [ord::get_db_block]
  set driver [clock_balance_driver $net]
  set inst [$driver getInst]
  set sinks [clock_route_sinks $net]
  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs [lsort -integer [lmap point $points { lindex $point 1 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 2 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2 }]
  set points [lsort -integer -index $axis $points]
  set half [expr { [llength $points] / 2 }]
  set first [lmap point [lrange $points 0 [expr { $half - 1 }]] { lindex $point 0 }]
  set second [lmap point [lrange $points $half end] { lindex $point 0 }]

  # A leaf split in the first round can be split again in the second
  set name [$inst getName]_split
  set suffix 1
  while { [$block findInst $name] ne "NULL" || [$block findNet [$net getName]_split$suffix] ne "NULL" } {
    incr suffix
    set name [$inst getName]_split$suffix
  }
  clock_route_branch $inst [$inst getMaster] $name [$net getName]_split$suffix $second
  lassign [clock_route_centre $first] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $name
}

# Constraints against the tree, as after the tree build (cts_post.tcl).
# They are read at the top level of the script: inside a procedure, the
# timer's exception commands fail to read their caller's frame.
set ::clock_tree_built 1
source $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
set_false_path -from [get_ports {scan_en test_mode}]
log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

set block [ord::get_db_block]

# Step 0a: sinks far from the rest of their leaf
# On drt-25 the leaf clkbuf_leaf_7__38489_ (a BUFx12f at (120.6, 34.0) um)
# drove 27 flops around it and three, u_window.other7[13], [35] and [39],
# 32 to 35 um west of it. The trial route read the slice's worst clock pin
# at 66.3 ps at SS, but the sign-off read 148.7 ps at TT at other7[39]
# (23 pins over the 60 ps limit) and a hold miss of -52.7 ps at FF on the
# scan hop into other7[35]. Moving the buffer (step 0)
# cannot serve both sides of such a leaf. So the clock pins of a leaf that
# lie further than CLOCK_ROUTE_FAR_REACH (um) from the median of its pins
# go to a buffer of their own, fed from the leaf buffer's input net and
# placed at their centre; pins in one bin of that size share a buffer.
proc clock_route_far_groups { sinks reach } {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set middle [expr { [llength $sinks] / 2 }]
  set centre_x [lindex [lsort -integer $xs] $middle]
  set centre_y [lindex [lsort -integer $ys] $middle]
  set groups [dict create]
  foreach iterm $sinks x $xs y $ys {
    if { abs($x - $centre_x) + abs($y - $centre_y) > $reach } {
      dict lappend groups "[expr { ($x - $centre_x) / $reach }] [expr { ($y - $centre_y) / $reach }]" $iterm
    }
  }
  return $groups
}

set far_reach [ord::microns_to_dbu $::env(CLOCK_ROUTE_FAR_REACH)]
set far_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set far_splits {}
foreach leaf [clock_route_leaves] {
  lassign $leaf net driver sinks
  if { [llength $sinks] != [llength [$net getITerms]] - 1 } {
    continue
  }
  set groups [clock_route_far_groups $sinks $far_reach]
  set far_count [llength [concat {*}[dict values $groups]]]
  if { $far_count == 0 || [llength $sinks] - $far_count < 2 } {
    continue
  }
  lappend far_splits [list $net $driver $groups]
}
if { [llength $far_splits] } {
  global_route -start_incremental
  foreach split $far_splits {
    lassign $split net driver groups
    set inst [$driver getInst]
    set index 0
    dict for {key members} $groups {
      incr index
      set name [$inst getName]_far$index
      lassign [clock_route_branch $inst $far_master $name [$net getName]_far$index $members] x y
      utl::info FLW 948 [format "%s: %d clock pins about (%.1f, %.1f) um, over %s um from the leaf's median, moved to %s" \
        [$net getName] [llength $members] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
        $::env(CLOCK_ROUTE_FAR_REACH) $name]
    }
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
utl::info FLW 949 "[llength $far_splits] leaves gave their far clock pins buffers of their own"

# Step 0: leaf buffers far from their sinks
# On drt-13 one leaf, clkbuf_2_3__f__34591_, stood at (99, 41) um with its
# eight flops at x = 125 to 132 um, y = 49 to 50 um; detailed routing gave
# the net 20.3 fF of wire, and the flops 138.7 ps of clock slew at TT in the
# sign-off (limit 60 ps) though the trial route had read it well inside. A
# leaf buffer further than CLOCK_ROUTE_LEAF_REACH (um) from the centre of
# its sinks moves to that centre; its input net, which has few loads, takes
# the longer wire.
set reach [ord::microns_to_dbu $::env(CLOCK_ROUTE_LEAF_REACH)]
set moves {}
foreach leaf [clock_route_leaves] {
  lassign $leaf net driver sinks
  if { [llength $sinks] != [llength [$net getITerms]] - 1 } {
    continue
  }
  lassign [clock_route_centre $sinks] x y
  lassign [$driver getAvgXY] found driver_x driver_y
  if { abs($x - $driver_x) + abs($y - $driver_y) > $reach } {
    lappend moves [list [$driver getInst] $x $y [$net getName]]
  }
}
if { [llength $moves] } {
  global_route -start_incremental
  foreach move $moves {
    lassign $move inst x y net_name
    lassign [$inst getLocation] old_x old_y
    utl::info FLW 987 [format "%s: leaf buffer %s moved from (%.1f, %.1f) to (%.1f, %.1f) um" $net_name \
      [$inst getName] [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
utl::info FLW 988 "[llength $moves] leaf buffers moved to the centre of their sinks"

# Step 1: leaves whose clock pins see too much slew
set slew_target $::env(CLOCK_ROUTE_SLEW_TARGET)
foreach round {1 2} {
  set over {}
  foreach leaf [clock_route_leaves] {
    lassign $leaf net driver sinks
    set worst 0.0
    foreach iterm $sinks {
      set slew [get_property [clock_balance_sta_pin $iterm] slew_max]
      if { $slew > $worst } {
        set worst $slew
      }
    }
    if { $worst > $slew_target } {
      lappend over [list $net $worst [llength $sinks]]
    }
  }
  lassign [clock_route_worst_slew] worst worst_pin
  utl::info FLW 981 [format "Clock slew on the global route, round %d: worst clock pin %.1f ps at SS (%s), %d leaves over %.0f ps" \
    $round $worst $worst_pin [llength $over] $slew_target]
  if { ![llength $over] } {
    break
  }
  global_route -start_incremental
  foreach entry $over {
    lassign $entry net worst count
    set net_name [$net getName]
    set name [clock_route_split $net]
    utl::info FLW 982 [format "%s (%d clock pins, %.1f ps): split, new buffer %s" $net_name $count $worst $name]
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
lassign [clock_route_worst_slew] worst worst_pin
utl::info FLW 983 [format "Clock slew on the global route after the splits: worst clock pin %.1f ps at SS (%s)" \
  $worst $worst_pin]

# SRAM clock feeds
# A delay stage taken out above the port registers also moves every SRAM
# hung below it. On cts-13 the SRAMs came out 54 to 104 ps ahead of the mean
# register arrival instead of SRAM_CLOCK_LEAD, and global route read the
# cycle-5 paths into the context SRAMs' enables, addresses and write data at
# -64.8 ps, while their read paths kept over 200 ps. So the SRAMs are hung
# again in every round below, before the port registers are measured: a
# feed's long input wire slows the branch that it joins, and on drt-23 the
# feeds hung after the last round on delaynet_59 and delaynet_60 had made the
# result-data registers under them 31 ps later (+74.6 ps against +43.1 ps
# without the feeds, on grt-13's wires), past the sign-off's port window.
set feeds {}
foreach buffer [$block getInsts] {
  if { ![string match sram_clock_buffer_* [$buffer getName]] } {
    continue
  }
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if { [$iterm getInst] ne $buffer } {
      set box [$iterm getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      lappend feeds [list $buffer $x $y $iterm]
    }
  }
}
if { [llength $feeds] != 5 } {
  utl::error FLW 947 "expected five SRAM clock buffers, found [llength $feeds]"
}

proc clock_route_hang_srams { feeds } {
  lassign [::clock_arrival::measure core_clk] clock_name register_pins means
  set mean [dict get $means slow]
  foreach feed $feeds {
    lassign $feed buffer x y iterm
    set arrival [clock_arrival_at [clock_balance_sta_pin $iterm] slow]
    utl::info FLW 946 [format "%s/%s: %.1f ps ahead of the register mean before" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr { ($mean - $arrival) * 1e12 }]]
  }
  set root_net [[[[ord::get_db_block] findInst u_root_gate.u_icg] findITerm GCLK] getNet]
  clock_sram_hang $feeds [clock_sram_candidates $root_net] $mean \
    [expr { $::env(SRAM_CLOCK_LEAD) * 1e-12 }] slow 1

  # A feed's input wire also slows the other sinks of the net it joins. On
  # cts-15 two feeds hung on clknet_leaf_1_clk gave its BUFx8
  # 54.8 fF of wire, and the clock gate _71978_ beside them 111.8 ps of clock
  # slew at SS. Such a driver gets the next stronger master, twice at most.
  set stronger [dict create BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L \
    BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L]
  foreach attempt {1 2} {
    set swaps {}
    foreach feed $feeds {
      set net [[[lindex $feed 0] findITerm A] getNet]
      set inst [[clock_balance_driver $net] getInst]
      set master [[$inst getMaster] getName]
      set slew [clock_balance_sink_slew $net]
      if { $slew > $::env(CLOCK_ROUTE_SLEW_TARGET) && [dict exists $stronger $master]
           && [lsearch -exact [lmap swap $swaps { lindex $swap 0 }] $inst] < 0 } {
        lappend swaps [list $inst [dict get $stronger $master] $slew [$net getName]]
      }
    }
    if { ![llength $swaps] } {
      break
    }
    global_route -start_incremental
    foreach swap $swaps {
      lassign $swap inst master slew net_name
      utl::info FLW 979 [format "%s: %.1f ps at its sinks with an SRAM feed, driver %s made %s" \
        $net_name $slew [$inst getName] $master]
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
  }
}

# Port registers and their target about the mean register arrival
set port_target [expr { $::env(PORT_ROUTE_SKEW_TARGET) * 1e-12 }]
set port_registers [clock_balance_port_registers]

# Steps 2 and 3, taken in turn until both sides lie within the target
# Too early: on drt-19 the head of a scan chain, u_contexts.lru_left[126]
# behind the pseudo-LRU gate, was a port register through scan_in and sat
# 60.2 ps ahead of the mean here and 48.5 ps ahead at TT in the sign-off
# (limit 45.5 ps). Each port register that lies more than
# PORT_ROUTE_SKEW_TARGET ahead of the mean gets buffers of its own in front
# of its clock pin, one for each CLOCK_STAGE_DELAY by which it lies beyond
# half the target, and at least one.
# Too late: the delay stage nearest above the latest port register is taken
# out. A stage feeds a branch, so that can leave others too early, which the
# next round's buffers mend: on drt-22's first trial the early buffers came
# once before the stages, and the sixth stage taken out left -41.9 ps.
# The later side is mended first; at most PORT_ROUTE_STAGES rounds.
proc clock_route_early_buffers { early_pins round } {
  set early_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set stage [expr { $::env(CLOCK_STAGE_DELAY) * 1e-12 }]
  set half_target [expr { $::env(PORT_ROUTE_SKEW_TARGET) * 0.5e-12 }]
  global_route -start_incremental
  foreach entry $early_pins {
    lassign $entry pin_name offset
    set count [expr { max(1, int((-$offset * 1e-12 - $half_target) / $stage)) }]
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    for { set index 1 } { $index <= $count } { incr index } {
      set name [[$iterm getInst] getName]_clock_delay_${round}_$index
      regsub -all {[^A-Za-z0-9_]} $name _ name
      clock_buffer_in_front $iterm $early_master $name
    }
    utl::info FLW 989 [format "%s: %.1f ps from the mean, %d buffers in front of its clock pin" \
      $pin_name $offset $count]
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

for { set round 1 } { 1 } { incr round } {
  clock_route_hang_srams $feeds
  lassign [clock_port_spread $port_registers] mean arrivals early late late_pin text
  utl::info FLW 984 "Port registers on the global route at SS, round $round: $text"
  if { $round > $::env(PORT_ROUTE_STAGES) } {
    break
  }
  if { $late - $mean > $port_target && $late - $mean >= $mean - $early } {
    set stage [clock_balance_delay_stage $late_pin]
    if { $stage eq "" } {
      utl::warn FLW 985 "no delay stage above $late_pin to take out"
      break
    }
    global_route -start_incremental
    set stage_name [clock_balance_remove_stage $stage]
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    utl::info FLW 986 "Delay stage $stage_name taken out above $late_pin"
    continue
  }
  set early_pins {}
  foreach entry $arrivals {
    lassign $entry arrival pin_name
    if { $mean - $arrival > $port_target } {
      lappend early_pins [list $pin_name [expr { ($arrival - $mean) * 1e12 }]]
    }
  }
  if { ![llength $early_pins] } {
    break
  }
  clock_route_early_buffers $early_pins $round
}
lassign [clock_route_worst_slew] worst worst_pin
utl::info FLW 980 [format "Clock slew on the global route at the end: worst clock pin %.1f ps at SS (%s)" \
  $worst $worst_pin]

# Port budgets follow the mended tree
source $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
set_false_path -from [get_ports {scan_en test_mode}]

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
