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

# The cells that launch a slice pin: the cell that drives it, the buffers and
# inverters behind it and, where that cell is a gate (gate_en is the OR of two
# flops), the flops that drive the gate's inputs with their buffers and
# inverters. The cells are returned from the pin back.
proc launch_cone { slice pin } {
  set cone {}
  set queue [list [[[[$slice findITerm $pin] getNet] getFirstOutput] getInst]]
  set gates 0
  while {[llength $queue]} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend cone $cell
    set master [[$cell getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      continue
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      incr gates
      if {$gates > 1} {
        utl::error FLW 938 "[$slice getName] $pin: more than one gate before its launch flops"
      }
    }
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
          utl::error FLW 939 "[$slice getName] $pin: an input of [$cell getName] has no driver"
        }
        lappend queue [$driver getInst]
      }
    }
  }
  return $cone
}

# The launch cells of a slice pin moved to the top row under x with the given
# placement status
proc move_launch { slice pin x status } {
  set moved [launch_cone $slice $pin]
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

# Loads of a net besides scan inputs (a flop's QN also feeds the next
# flop's SI), ports counted
proc functional_loads { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] ne "SI"} {
      incr count
    }
  }
  return $count
}

# The launch flop behind an output port: the cell that drives the port, and
# the buffers and inverters before it, each serving the next alone. Returns
# the cells from the port back to the flop, or {} when no flop launches the
# port that way.
proc output_launch_chain { bterm } {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return {}
  }
  set chain {}
  set cell [[$net getFirstOutput] getInst]
  while {1} {
    lappend chain $cell
    set master [[$cell getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return $chain
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return {}
    }
    set input [[[$cell findITerm A] getNet] getFirstOutput]
    if {$input eq "NULL" || [functional_loads [$input getNet]] != 1} {
      return {}
    }
    set cell [$input getInst]
  }
}

# Output flops of the north-edge ports moved to the top row under their
# pins, with the buffers between them and the port. An output port has only
# the cycle's part left after the outside's delay (379 ps at SS for the AXI
# outputs), and on place-30 and place-31 axi_araddr[8] lost 261 ps in one
# wire from its flop at x = 667 um toward its pin at x = 428 um. The flop's
# input then takes that distance, inside the whole cycle.
proc place_output_launch {} {
  set block [ord::get_db_block]
  set die_top [[$block getDieArea] yMax]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set box [$bterm getBBox]
    if {[$box yMax] < $die_top} {
      continue
    }
    set chain [output_launch_chain $bterm]
    if {![llength $chain]} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set row_y [top_row_under $x]
    foreach cell $chain {
      $cell setLocation $x $row_y
      $cell setPlacementStatus PLACED
    }
    incr moved
  }
  utl::info FLW 934 "North-edge outputs: $moved launch flops moved under their pins"
}
