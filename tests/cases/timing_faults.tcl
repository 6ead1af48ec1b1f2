read_db $::env(BASE_DB)
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

# chain of delay cells in front of a pin, placed on its instance
proc delay_pin {inst_name pin_name count} {
  global block delay_cell
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  $iterm disconnect
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $delay_cell fault_${pin_name}_[$inst getId]_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block fault_net_${pin_name}_[$inst getId]_$index]
    [$buffer findITerm Y] connect $net
  }
  $iterm connect $net
}

# late data at one receive capture flop of lane 0
delay_pin {g_lane\[0\].u_rx.u_write.data_captured\[7\]$_DFF_P_} D 3

# late data on one transmit output of lane 0
foreach iterm [[[$block findBTerm {tx0_data[9]}] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    delay_pin [[$iterm getInst] getName] A 10
  }
}

# late clock at the register port's acknowledge flop
delay_pin {u_registers.reg_ack$_SDFF_PN0_} CLK 6

write_db $::env(FAULTY_DB)
