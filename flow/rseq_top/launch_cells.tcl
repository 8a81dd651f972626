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

# The reset term of gate_en taken out of the enable's logic
# gate_en is high in every cycle in which the slice's reset flop is low
# (slice_dispatch: gate_en <= drive_next | drive_now | ~slice_rst_n), so the
# flop's input is the OR of the reset flop's QN and of its logic with that
# QN set to 0. Synthesis put the QN into the first level of the OR tree,
# which stands among the dispatch's logic in the middle of the spine, so on
# place-30 and place-31 the path went from the reset flop under the slice's
# reset pin to the middle and back (-74.7 and -113.9 ps for slice 0). Here
# the QN's pins in the flop's input logic are tied to the value that the QN
# takes out of reset, and an OR2 beside the flop takes the QN itself. Only
# logic that serves the gate_en flop alone is changed; otherwise nothing is
# done and the slice is reported.
proc launch_flop { slice pin } {
  set cell [[[[$slice findITerm $pin] getNet] getFirstOutput] getInst]
  while {[regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
    set cell [[[[$cell findITerm A] getNet] getFirstOutput] getInst]
  }
  return $cell
}

# Whether every net from the cell's output to the flop has that path as its
# only load
proc serves_alone { cell flop } {
  while {$cell ne $flop} {
    set out NULL
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} {
        set out [$iterm getNet]
      }
    }
    if {$out eq "NULL" || [llength [$out getBTerms]] != 0 || [llength [$out getITerms]] != 2} {
      return 0
    }
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        set cell [$iterm getInst]
      }
    }
  }
  return 1
}

proc split_reset_term { slice or_master tie_lo tie_hi } {
  set block [ord::get_db_block]
  set enable_flop [launch_flop $slice gate_en]
  set reset_flop [launch_flop $slice core_rst_n]
  set reset_net [[$reset_flop findITerm QN] getNet]
  set name [$slice getName]

  # Nets that carry the QN (polarity 0) or its inverse (1), through buffers
  # and inverters
  set carriers [dict create [$reset_net getName] 0]
  set queue [list $reset_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set polarity [dict get $carriers [$net getName]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        set out [[[$iterm getInst] findITerm Y] getNet]
        if {$out ne "NULL" && ![dict exists $carriers [$out getName]]} {
          dict set carriers [$out getName] [expr {[string match INV* $master] ? !$polarity : $polarity}]
          lappend queue $out
        }
      }
    }
  }

  # The flop's input logic, back to flops and ports, and the pins in it that
  # a carrier reaches. A pin is tied only where every cell from it to the
  # flop serves the flop alone. Tying only some of them is still exact: with
  # the QN at 1 the flop's input is 1 either way, and with it at 0 a tie
  # changes nothing.
  set d_net [[$enable_flop findITerm D] getNet]
  set hits {}
  set queue [list $d_net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set cell [$driver getInst]
    set master [$cell getMaster]
    if {[regexp {^(SDF|DFF|ICG)} [$master getName]] || [$master isBlock]} {
      continue
    }
    foreach iterm [$cell getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set in_net [$iterm getNet]
      if {[dict exists $carriers [$in_net getName]]} {
        if {[serves_alone $cell $enable_flop]} {
          lappend hits [list $iterm [dict get $carriers [$in_net getName]]]
        }
      } else {
        lappend queue $in_net
      }
    }
  }
  if {![llength $hits]} {
    utl::warn FLW 937 "$name: no pin of the reset flop's QN serves the gate_en flop alone; nothing changed"
    return 0
  }

  # Tie the QN's pins to its value out of reset (QN low), then OR the QN in
  # beside the flop
  lassign [$enable_flop getLocation] x y
  foreach hit $hits {
    lassign $hit iterm polarity
    set tie_master [expr {$polarity ? $tie_hi : $tie_lo}]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tie_master 0]] \
      "${name}_gate_en_tie_[llength [$block getInsts]]"]
    set tie_net [odb::dbNet_create $block "[$tie getName]_net"]
    [$tie findITerm [lindex $tie_master 1]] connect $tie_net
    lassign [[$iterm getInst] getLocation] tie_x tie_y
    $tie setLocation $tie_x $tie_y
    $tie setPlacementStatus PLACED
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $tie_net
    # Buffers and inverters left without a load go
    while {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      set driver [$old_net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set cell [$driver getInst]
      set next_net [[$cell findITerm A] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $old_net
      set old_net $next_net
    }
  }
  set or_cell [odb::dbInst_create $block [[ord::get_db] findMaster $or_master] "${name}_gate_en_reset_or"]
  set d_iterm [$enable_flop findITerm D]
  $d_iterm disconnect
  [$or_cell findITerm A] connect $d_net
  [$or_cell findITerm B] connect $reset_net
  set or_net [odb::dbNet_create $block "${name}_gate_en_d"]
  [$or_cell findITerm Y] connect $or_net
  $d_iterm connect $or_net
  $or_cell setLocation $x $y
  $or_cell setPlacementStatus PLACED
  utl::info FLW 935 "$name: reset term of gate_en moved beside its flop ([llength $hits] pins tied)"
  return 1
}
