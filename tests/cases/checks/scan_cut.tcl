# Cuts scan chain 3 behind its first flop, leaving the second flop's scan input open
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

set net [[$block findBTerm "scan_in\[3\]"] getNet]
foreach iterm [$net getITerms] {
  if { [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
    set net [[[$iterm getInst] findITerm Y] getNet]
  }
}

# First flop, then the flop that shifts from its output
set first NULL
foreach iterm [$net getITerms] {
  if { [[$iterm getMTerm] getName] eq "SI" } {
    set first [$iterm getInst]
  }
}
set first_output [[$first findITerm QN] getNet]
foreach iterm [$first_output getITerms] {
  if { [[$iterm getMTerm] getName] eq "SI" } {
    $iterm disconnect
    break
  }
}
write_verilog $::env(SCAN_NETLIST)
