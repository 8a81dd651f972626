# Clock-pin slew and port-register arrivals, mended on the built tree
# Sourced by cts_post.tcl after the constraints have been read against the
# tree, before the SRAM feeds and before timing repair.
#
# Clock-pin slew: on drt-9 and drt-10 a few leaves (a BUFx8 with 30 flops
# over 52 um, one with 7 flops spread over 67 um) gave up to 66 ps at TT
# against the sign-off's 60 ps; at SS the same pins read 77 ps. The
# placement estimate here read those pins at 55 ps at SS, so a leaf buffer
# whose sinks exceed CLOCK_SLEW_TARGET (ps, SS, placement estimate) is
# given the next stronger buffer.
#
# Port registers: the ungated registers sit behind the delay stages that
# the tree builder adds to balance them against the stage gates, and on
# drt-10 they came 48 ps after the mean register arrival at SS, against the
# sign-off's 45.5 ps; the placement estimate on that tree read 42.5 ps. While
# the latest register on a port path is more than PORT_SKEW_TARGET (ps, SS)
# after the mean, the delay stage nearest above it is taken out.

source [file join [file dirname [info script]] clock_procs.tcl]

# Step 1: leaf buffers whose sinks see too much slew
clock_balance_leaf_slew [dict create \
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L] $::env(CLOCK_SLEW_TARGET)

# Step 2: registers on port paths against the mean register arrival
# A register is on a port path when a timed path starts at an input port
# and ends at it, or starts at it and ends at an output port.
set port_target [expr { $::env(PORT_SKEW_TARGET) * 1e-12 }]
set port_registers [clock_balance_port_registers]
utl::info FLW 992 "[llength $port_registers] registers on port paths"
for { set removed 0 } { $removed < 4 } { incr removed } {
  lassign [clock_balance_port_arrivals $port_registers] mean arrivals
  lassign [lindex $arrivals 0] early early_pin
  lassign [lindex $arrivals end] late late_pin
  utl::info FLW 993 [format "Port registers at SS: %.1f to %+.1f ps about the mean register arrival (%.1f ps), latest %s" \
    [expr { ($early - $mean) * 1e12 }] [expr { ($late - $mean) * 1e12 }] [expr { $mean * 1e12 }] $late_pin]
  if { $late - $mean <= $port_target } {
    break
  }
  set stage [clock_balance_delay_stage $late_pin]
  if { $stage eq "" } {
    utl::warn FLW 994 "no delay stage above $late_pin to take out"
    break
  }
  set stage_name [clock_balance_remove_stage $stage]
  utl::info FLW 995 "Delay stage $stage_name taken out above $late_pin"
  estimate_parasitics -placement
}
