# Clock-tree helpers shared by clock_balance.tcl (after the tree) and
# clock_route.tcl (before global route)

proc clock_balance_sta_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_balance_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Largest slew (ps) at the sinks of a net
proc clock_balance_sink_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set slew [get_property [clock_balance_sta_pin $iterm] slew_max]
    if { $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

proc clock_balance_port_registers { } {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if { [get_full_name $port] ni $clock_ports } {
      lappend inputs $port
    }
  }
  set registers {}
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if { ![catch { get_cells -of_objects $pin } cell] && $cell ne "" } {
      dict set registers [get_full_name $cell] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 \
      -endpoint_path_count 1000] {
    set pin [get_property $path startpoint]
    if { ![catch { get_cells -of_objects $pin } cell] && $cell ne "" } {
      dict set registers [get_full_name $cell] 1
    }
  }
  return [dict keys $registers]
}

proc clock_balance_port_arrivals { names } {
  lassign [::clock_arrival::measure core_clk] clock_name pins means
  set mean [dict get $means slow]
  set arrivals {}
  dict for {pin corners} $pins {
    set name [get_full_name [get_cells -of_objects $pin]]
    if { $name in $names } {
      lappend arrivals [list [dict get $corners slow] [get_full_name $pin]]
    }
  }
  return [list $mean [lsort -real -index 0 $arrivals]]
}

# Spread of the port registers' arrivals at SS: the mean register arrival,
# the sorted arrivals, the earliest and latest, the latest pin and a line
# for the log
proc clock_port_spread { port_registers } {
  lassign [clock_balance_port_arrivals $port_registers] mean arrivals
  lassign [lindex $arrivals 0] early early_pin
  lassign [lindex $arrivals end] late late_pin
  set text [format "%.1f to %+.1f ps about the mean register arrival (%.1f ps), latest %s" \
    [expr { ($early - $mean) * 1e12 }] [expr { ($late - $mean) * 1e12 }] [expr { $mean * 1e12 }] $late_pin]
  return [list $mean $arrivals $early $late $late_pin $text]
}

# The clock cells above a pin, nearest first: the driver of its net, then
# the driver of that cell's clock input (A, or CLK of a clock gate), up to
# depth levels or the tree's root
proc clock_cells_above { pin_name depth } {
  set cells {}
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  while { [llength $cells] < $depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      break
    }
    set driver [clock_balance_driver $net]
    if { $driver eq "" } {
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    set iterm [$inst findITerm A]
    if { $iterm eq "NULL" } {
      set iterm [$inst findITerm CLK]
    }
    if { $iterm eq "NULL" } {
      break
    }
  }
  return $cells
}

# The first delay stage above a pin: a buffer that the tree builder added
# for latency, driving one net with a single load
proc clock_balance_delay_stage { pin_name } {
  foreach inst [clock_cells_above $pin_name 20] {
    if { [string match "delaybuf_*" [$inst getName]] } {
      return $inst
    }
  }
  return ""
}

# A buffer of the given master in front of a clock pin, beside its cell, on
# a new clock net; returns the buffer
proc clock_buffer_in_front { iterm master name } {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set inst [$iterm getInst]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm disconnect
  $iterm connect $output
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Takes a delay stage out: its loads move to its input net. Returns the
# stage's name.
proc clock_balance_remove_stage { stage } {
  set input [[$stage findITerm A] getNet]
  set output [[$stage findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $stage } {
      lappend loads $iterm
    }
  }
  set stage_name [$stage getName]
  odb::dbInst_destroy $stage
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  return $stage_name
}

# Tree cells whose sinks see more slew (ps, SS, placement estimate) than
# the target get the next stronger master of the map, in up to two rounds
proc clock_balance_leaf_slew { stronger slew_target } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  foreach round {1 2} {
    set resized 0
    set worst 0.0
    foreach net [$block getNets] {
      if { [$net getSigType] ne "CLOCK" } {
        continue
      }
      set driver [clock_balance_driver $net]
      if { $driver eq "" } {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if { ![dict exists $stronger $master] } {
        continue
      }
      set slew [clock_balance_sink_slew $net]
      if { $slew > $worst } {
        set worst $slew
      }
      if { $slew > $slew_target } {
        utl::info FLW 996 [format "%s (%s, %d pins): %.1f ps" [$net getName] $master \
          [llength [$net getITerms]] $slew]
        $inst swapMaster [$db findMaster [dict get $stronger $master]]
        incr resized
      }
    }
    utl::info FLW 991 [format "Clock slew round %d: worst sink %.1f ps at SS before it, %d tree cells made stronger" \
      $round $worst $resized]
    estimate_parasitics -placement
    if { $resized == 0 } {
      break
    }
  }
}

# SRAM clock feeds
# Each SRAM clock pin has a buffer of its own beside it (cts_post.tcl). The
# buffer joins the tree net whose driver arrival, plus feed delay, is
# nearest to the wanted arrival, and a second pass corrects each choice by
# the error measured after the first.

# The midpoint of a clock pin's early and late arrival, as sign-off's port
# skew reads it
proc clock_arrival_at { pin corner } {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $times core_clk $corner] } {
    return ""
  }
  return [dict get $times core_clk $corner]
}

# Buffer outputs of the ungated part of the tree
# The SRAMs must see every edge that the root gate passes, so only nets
# between the root gate and the stage gates are candidates.
proc clock_sram_candidates { root_net } {
  set candidates {}
  set pending [list $root_net]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend candidates $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match sram_clock_buffer_* [$inst getName]] } {
        continue
      }
      if { [string match BUF* [[$inst getMaster] getName]] } {
        set output [$inst findITerm Y]
        if { [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $candidates
}

proc clock_sram_distance { driver x y } {
  set box [$driver getBBox]
  set dx [expr { abs(($x - ([$box xMin] + [$box xMax]) / 2) / 1000.0) }]
  set dy [expr { abs(($y - ([$box yMin] + [$box yMax]) / 2) / 1000.0) }]
  return [expr { $dx + $dy }]
}

# Wire and buffer delay (s) for a wire of the given length (um) on M5 into
# the buffer beside the pin
proc clock_sram_feed_delay { length } {
  set buffer 22e-12
  return [expr { $buffer + 1.7e-15 * $length * $length + 0.05e-12 * $length }]
}

proc clock_sram_choose { buffer x y target candidates corner } {
  set best ""
  foreach net $candidates {
    set driver [clock_balance_driver $net]
    if { $driver eq "" || [$driver getInst] eq $buffer } {
      continue
    }
    set driver_arrival [clock_arrival_at [clock_balance_sta_pin $driver] $corner]
    if { $driver_arrival eq "" } {
      continue
    }
    set guess [expr { $driver_arrival + [clock_sram_feed_delay [clock_sram_distance $driver $x $y]] }]
    set error [expr { abs($guess - $target) }]
    if { $best eq "" || $error < [lindex $best 0] } {
      set best [list $error $net]
    }
  }
  return [lindex $best 1]
}

# Feeds are {buffer x y iterm} lists, x and y the SRAM pin's centre, and
# each SRAM is wanted lead (s) ahead of the mean register arrival. With
# routed set, each reconnection is routed incrementally and timed on the
# global route's wires, else on the placement estimate. A feed whose second
# choice came out further from the target than its first goes back to the
# first, since the feed delay guess is coarse on routed wires.
proc clock_sram_hang { feeds candidates mean lead corner routed } {
  set target [expr { $mean - $lead }]
  set corrections [lrepeat [llength $feeds] 0.0]
  set best [lrepeat [llength $feeds] {}]
  foreach pass {1 2 3} {
    set choices {}
    foreach feed $feeds correction $corrections kept $best {
      lassign $feed buffer x y iterm
      if { $pass == 3 } {
        lappend choices [lindex $kept 1]
      } else {
        lappend choices [clock_sram_choose $buffer $x $y [expr { $target - $correction }] $candidates $corner]
      }
    }
    if { $pass == 3 && $choices eq $previous } {
      break
    }
    if { $routed } {
      global_route -start_incremental
    }
    foreach feed $feeds net $choices {
      lassign $feed buffer x y iterm
      set input [$buffer findITerm A]
      if { [$input getNet] ne "NULL" } {
        $input disconnect
      }
      $input connect $net
    }
    if { $routed } {
      global_route -end_incremental -allow_congestion
      estimate_parasitics -global_routing
    } else {
      estimate_parasitics -placement
    }
    set updated {}
    set kept_list {}
    foreach feed $feeds correction $corrections net $choices kept $best {
      lassign $feed buffer x y iterm
      set pin [clock_balance_sta_pin $iterm]
      set arrival [clock_arrival_at $pin $corner]
      set error [expr { $arrival - $target }]
      lappend updated [expr { $correction + $error }]
      if { $kept eq "" || abs($error) < [lindex $kept 0] } {
        set kept [list [expr { abs($error) }] $net]
      }
      lappend kept_list $kept
      utl::info FLW 943 [format "Pass %d: %s fed from %s, %.1f ps ahead of the register mean" \
        $pass [get_full_name $pin] [$net getName] [expr { ($mean - $arrival) * 1e12 }]]
    }
    set corrections $updated
    set best $kept_list
    set previous $choices
  }
}
