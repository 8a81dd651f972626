# Crosses scan chains 0 and 1: their first flops take each other's scan input
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

proc first_flop { block port } {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if { [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" } {
      return [$iterm getInst]
    }
  }
  utl::error FLW 931 "no scan flop behind $port"
}

set first [first_flop $block "scan_in\[0\]"]
set second [first_flop $block "scan_in\[1\]"]
set first_net [[$first findITerm SI] getNet]
set second_net [[$second findITerm SI] getNet]
[$first findITerm SI] connect $second_net
[$second findITerm SI] connect $first_net
write_verilog $::env(SCAN_NETLIST)
