read_db $::env(BASE_DB)
set block [ord::get_db_block]

# first buffer by name with one load, on an input net with other loads
# the driver before it keeps those loads, so the cut adds exactly one
# unloaded cell
proc input_loads {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

set cut ""
foreach name [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match BUF* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
  }]] {
  set buffer [$block findInst $name]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [$output getBTerms] ne ""} {
    continue
  }
  if {[input_loads $output] == 1 && [input_loads $input] > 1} {
    set cut $buffer
    break
  }
}
if {$cut eq ""} {
  error "no buffer with one load in $::env(BASE_DB)"
}

foreach iterm [[[$cut findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    puts "cut: [$cut getName] [[$cut getMaster] getName] from [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    $iterm disconnect
  }
}
write_db $::env(FAULTY_DB)
