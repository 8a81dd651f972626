# Constraints again, now against the built tree
set ::clock_tree_built 1
source $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

# scan_en and test_mode hold one value in each sign-off mode, so their paths
# into the root gate and the stage gates are never timed there. Repair
# would otherwise chase them against the full tree insertion.
set_false_path -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# Clock-pin slew and the port registers' arrivals
source [file join [file dirname [info script]] clock_balance.tcl]

set block [ord::get_db_block]
set corner slow
set lead [expr { $::env(SRAM_CLOCK_LEAD) * 1e-12 }]

proc arrival_at { pin corner } {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $times core_clk $corner] } {
    return ""
  }
  return [dict get $times core_clk $corner]
}

# Mean register arrival, without the SRAMs
lassign [::clock_arrival::measure core_clk] clock_name register_pins means
set mean [dict get $means $corner]

# Buffer outputs of the ungated part of the tree
# The SRAMs must see every edge that the root gate passes, so only nets
# between the root gate and the stage gates are candidates.
set root_net [$block findNet [lindex $::sram_clock_pins 0 2]]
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
    if { [string match BUF* [[$inst getMaster] getName]] } {
      set output [$inst findITerm Y]
      if { [$output getNet] ne "NULL" } {
        lappend pending [$output getNet]
      }
    }
  }
}

# clock_balance.tcl gives the helpers clock_balance_sta_pin (the timer's
# pin of a database pin) and clock_balance_driver (a net's driver).

proc distance_to { driver x y } {
  set box [$driver getBBox]
  set dx [expr { abs(($x - ([$box xMin] + [$box xMax]) / 2) / 1000.0) }]
  set dy [expr { abs(($y - ([$box yMin] + [$box yMax]) / 2) / 1000.0) }]
  return [expr { $dx + $dy }]
}

# Wire and buffer delay from a tree net to an SRAM clock pin (s), for a wire
# of the given length (um) on M5 into the buffer beside the pin
proc feed_delay { length } {
  set buffer 22e-12
  return [expr { $buffer + 1.7e-15 * $length * $length + 0.05e-12 * $length }]
}

# SRAM clocks on the register tree
# Each SRAM gets its own buffer beside its clock pin, which sits at the
# SRAM's far corner, so the long wire carries only the buffer's input.
# The buffer joins the tree net whose driver arrival, plus feed_delay, is
# nearest to the wanted lead. A second pass corrects each choice by the
# error measured after the first.
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set feeds {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  set ram [$block findInst $inst_name]
  set iterm [$ram findITerm $pin_name]
  set box [$iterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]

  set index [llength $feeds]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set clock_net [odb::dbNet_create $block sram_clock_$index]
  $clock_net setSigType CLOCK
  [$buffer findITerm Y] connect $clock_net
  $iterm connect $clock_net

  # Beside the pin, on the logic side of the SRAM
  set ram_box [$ram getBBox]
  if { $x - [$ram_box xMin] < [$ram_box xMax] - $x } {
    set buffer_x [expr { [$ram_box xMin] - 1500 - [$buffer_master getWidth] }]
  } else {
    set buffer_x [expr { [$ram_box xMax] + 1500 }]
  }
  set buffer_y [expr { ($y / $row_height) * $row_height - 2 * $row_height }]
  $buffer setLocation [expr { ($buffer_x / $site_width) * $site_width }] $buffer_y
  $buffer setPlacementStatus PLACED
  lappend feeds [list $buffer $x $y $iterm 0.0]
}

proc choose_feed { buffer x y target candidates corner } {
  set best ""
  foreach net $candidates {
    set driver [clock_balance_driver $net]
    if { $driver eq "" || [$driver getInst] eq $buffer } {
      continue
    }
    set driver_arrival [arrival_at [clock_balance_sta_pin $driver] $corner]
    if { $driver_arrival eq "" } {
      continue
    }
    set guess [expr { $driver_arrival + [feed_delay [distance_to $driver $x $y]] }]
    set error [expr { abs($guess - $target) }]
    if { $best eq "" || $error < [lindex $best 0] } {
      set best [list $error $net]
    }
  }
  return [lindex $best 1]
}

set target [expr { $mean - $lead }]
foreach pass {1 2} {
  set updated {}
  foreach feed $feeds {
    lassign $feed buffer x y iterm correction
    set input [$buffer findITerm A]
    if { [$input getNet] ne "NULL" } {
      $input disconnect
    }
    $input connect [choose_feed $buffer $x $y [expr { $target - $correction }] $candidates $corner]
  }
  estimate_parasitics -placement
  foreach feed $feeds {
    lassign $feed buffer x y iterm correction
    set pin [clock_balance_sta_pin $iterm]
    set arrival [arrival_at $pin $corner]
    set correction [expr { $correction + $arrival - $target }]
    lappend updated [list $buffer $x $y $iterm $correction]
    utl::info FLW 943 [format "Pass %d: %s fed from %s, %.1f ps ahead of the register mean" \
      $pass [get_full_name $pin] [[[$buffer findITerm A] getNet] getName] [expr { ($mean - $arrival) * 1e12 }]]
  }
  set feeds $updated
}
detailed_placement

# Setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "Setup after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
puts "Hold after repair"
report_worst_slack -min -digits 1
