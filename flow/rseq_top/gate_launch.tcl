# Launch flops under each slice's gate_en and core_rst_n pins
# gate_en goes straight to the slice's root clock gates, so the flop that
# launches it, and any inverter or buffer after it, are moved to the top row
# right under the slice's clock pin, beside which gate_en enters, once global
# placement is done. The slice's reset flop (slice_rst_n in the dispatch)
# feeds the slice's reset tree, whose setup time at the pin leaves the top
# about 290 ps at SS, and global placement left it up to 500 um away from
# the pin (place-25: 344 ps of wire, -187.9 ps), so it is moved under the
# core_rst_n pin the same way. Detailed placement then legalizes them there.
set block [ord::get_db_block]

# The hook is sourced inside a procedure, so each procedure here finds the
# block itself.
proc top_row_under { x } {
  set block [ord::get_db_block]
  set row_y 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] > $row_y} {
      set row_y [$box yMin]
    }
  }
  return $row_y
}

proc move_launch { slice pin x } {
  set cell [[[[$slice findITerm $pin] getNet] getFirstOutput] getInst]
  set moved [list $cell]
  while {[regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
    set cell [[[[$cell findITerm A] getNet] getFirstOutput] getInst]
    lappend moved $cell
  }
  set row_y [top_row_under $x]
  foreach cell $moved {
    $cell setLocation $x $row_y
  }
  return [llength $moved]
}

foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "rseq_slice"} {
    continue
  }
  lassign [[$slice findITerm core_clk] getAvgXY] found clock_x clock_y
  set count [move_launch $slice gate_en $clock_x]
  utl::info FLW 931 "[$slice getName] gate_en: $count cells moved under the clock pin"
  lassign [[$slice findITerm core_rst_n] getAvgXY] found reset_x reset_y
  set count [move_launch $slice core_rst_n $reset_x]
  utl::info FLW 932 "[$slice getName] core_rst_n: $count cells moved under the reset pin"
}
