read_db $::env(BASE_DB)
set block [ord::get_db_block]

# scan flop whose SI is driven by a net, through port buffers
proc flop_on {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [flop_on [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  error "no scan flop on [$net getName]"
}

# the flop a number of places down a chain, counted from scan_in
proc flop_at {index position} {
  set flop [flop_on [[[ord::get_db_block] findBTerm scan_in\[$index\]] getNet]]
  for {set step 1} {$step < $position} {incr step} {
    set flop [flop_on [[$flop findITerm QN] getNet]]
  }
  return $flop
}

# the nets that stitching took off the scan_out ports go first, so that the
# written netlist shows the two faults below and nothing else
for {set index 0} {$index < 10} {incr index} {
  set net [$block findNet scan_out\[$index\]]
  if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

# chain 4 skips its first ten flops
set flop [flop_at 4 11]
set shift_in [flop_at 4 1]
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect [[$shift_in findITerm SI] getNet]

# chain 7 is open at its hundredth flop
[[flop_at 7 100] findITerm SI] disconnect

write_verilog $::env(FAULTY_NETLIST)
