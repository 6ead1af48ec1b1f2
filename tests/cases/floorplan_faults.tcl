read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# a bank turned with its pins away from the channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
    $inst setPlacementStatus FIRM
    break
  }
}

# a bus input moved to the east edge
set die [$block getDieArea]
set pin [lindex [[$block findBTerm {bus_in[7]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - 200}] 60000 [$die xMax] 60024

# chain 5 cut after its first flop
set first ""
foreach iterm [[[$block findBTerm {scan_in[5]}] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set first [$iterm getInst]
  }
}
foreach iterm [[[$first findITerm QN] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}

write_db $::env(FAULTY_DB)
