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

# The first delay stage above a pin: a buffer that the tree builder added
# for latency, driving one net with a single load
proc clock_balance_delay_stage { pin_name } {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  for { set depth 0 } { $depth < 20 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    set driver [clock_balance_driver $net]
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match "delaybuf_*" [$inst getName]] } {
      return $inst
    }
    set iterm [$inst findITerm A]
    if { $iterm eq "NULL" } {
      set iterm [$inst findITerm CLK]
    }
    if { $iterm eq "NULL" } {
      return ""
    }
  }
  return ""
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
