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

# Mean register arrival, without the SRAMs
lassign [::clock_arrival::measure core_clk] clock_name register_pins means
set mean [dict get $means $corner]

# SRAM clocks on the register tree
# Each SRAM gets its own buffer beside its clock pin, which sits at the
# SRAM's far corner, so the long wire carries only the buffer's input.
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
  lappend feeds [list $buffer $x $y $iterm]
}

set root_net [$block findNet [lindex $::sram_clock_pins 0 2]]
clock_sram_hang $feeds [clock_sram_candidates $root_net] $mean $lead $corner 0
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
