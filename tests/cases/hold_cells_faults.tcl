read_db $::env(BASE_DB)
set block [ord::get_db_block]

# first delay cell by name whose only load is a macro pin
set names [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match HB* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
set cut ""
foreach name $names {
  set cell [$block findInst $name]
  set net [[$cell findITerm Y] getNet]
  if {$net eq "NULL" || [$net getBTerms] ne ""} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    set cut [lindex $loads 0]
    break
  }
}
if {$cut eq ""} {
  error "no delay cell drives a macro pin alone in $::env(BASE_DB)"
}

puts "cut: [$cell getName] [[$cell getMaster] getName] from [[$cut getInst] getName]/[[$cut getMTerm] getName]"
$cut disconnect
write_db $::env(FAULTY_DB)
