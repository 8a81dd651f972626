# Cells that belong right under a pin of the top's edge or of a slice
# Procedures shared by the placement hooks. Each finds the block itself,
# since the flow sources its hooks inside a procedure.

# y of the highest row that covers x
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

# The cell that drives a slice pin and the buffers and inverters behind it,
# moved to the top row under x with the given placement status
proc move_launch { slice pin x status } {
  set cell [[[[$slice findITerm $pin] getNet] getFirstOutput] getInst]
  set moved [list $cell]
  while {[regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
    set cell [[[[$cell findITerm A] getNet] getFirstOutput] getInst]
    lappend moved $cell
  }
  set row_y [top_row_under $x]
  foreach cell $moved {
    $cell setLocation $x $row_y
    $cell setPlacementStatus $status
  }
  return [llength $moved]
}

# Launch flops of every slice's gate_en and core_rst_n under their pins
proc place_launch_cells { status } {
  set block [ord::get_db_block]
  foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "rseq_slice"} {
      continue
    }
    lassign [[$slice findITerm core_clk] getAvgXY] found clock_x clock_y
    set count [move_launch $slice gate_en $clock_x $status]
    utl::info FLW 931 "[$slice getName] gate_en: $count cells moved under the clock pin ($status)"
    lassign [[$slice findITerm core_rst_n] getAvgXY] found reset_x reset_y
    set count [move_launch $slice core_rst_n $reset_x $status]
    utl::info FLW 932 "[$slice getName] core_rst_n: $count cells moved under the reset pin ($status)"
  }
}

# Port buffers of the pins on the die's north edge, moved to the top row
# under their pins. Those pins stand over the slices, where no cell can go,
# so a port's wire crosses a slice unbuffered; with its buffer at the foot of
# the crossing, the wire is no longer than the crossing itself.
proc port_buffer { bterm } {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set cell [$driver getInst]
  } else {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return NULL
    }
    set cell [[lindex $loads 0] getInst]
  }
  if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
    return NULL
  }
  # The buffer serves the port alone
  set count 0
  foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
    incr count
  }
  if {[$bterm getIoType] eq "OUTPUT" && $count != 1} {
    return NULL
  }
  return $cell
}

proc place_port_feet {} {
  set block [ord::get_db_block]
  set die_top [[$block getDieArea] yMax]
  set moved 0
  set left 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$bterm getBBox]
    if {[$box yMax] < $die_top} {
      continue
    }
    set cell [port_buffer $bterm]
    if {$cell eq "NULL"} {
      incr left
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    $cell setLocation $x [top_row_under $x]
    $cell setPlacementStatus PLACED
    incr moved
  }
  utl::info FLW 933 "North-edge ports: $moved port buffers moved under their pins, $left ports without a buffer of their own"
}
