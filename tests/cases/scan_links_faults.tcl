read_db $::env(BASE_DB)
set block [ord::get_db_block]

# scan flop whose SI a net reaches through buffers and delay cells
proc flop_on {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$cell getMaster] getName]]
        && [[$cell findITerm Y] getNet] ne "NULL"} {
      set flop [flop_on [[$cell findITerm Y] getNet]]
      if {$flop ne ""} {
        return $flop
      }
    }
  }
  return ""
}

# chain 3 open at its hundredth flop
set flop [flop_on [[$block findBTerm {scan_in[3]}] getNet]]
for {set position 1} {$position < 100 && $flop ne ""} {incr position} {
  set flop [flop_on [[$flop findITerm QN] getNet]]
}
if {$flop eq ""} {
  error "chain 3 of $::env(BASE_DB) is shorter than 100 flops"
}
puts "open: [$flop getName]/SI"
[$flop findITerm SI] disconnect
write_db $::env(FAULTY_DB)
