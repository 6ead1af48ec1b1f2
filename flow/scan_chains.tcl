set chain_clocks {rx_lclk0 rx_lclk1 core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk}

# clock port behind a pin
proc clock_root {iterm} {
  for {set level 0} {$level < 32} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# driver of a net, past buffers
proc data_driver {net} {
  for {set level 0} {$level < 8} {incr level} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# first synchronizer stage, sampling a reset port or another clock's register
proc first_sync_stage {inst} {
  set driver [data_driver [[$inst findITerm D] getNet]]
  if {$driver eq ""} {
    return 0
  }
  if {[string match *BTerm* $driver]} {
    return [expr {[$driver getName] in {core_rst_n rx_lrst0_n rx_lrst1_n}}]
  }
  set clock [$driver findITerm CLK]
  if {$clock eq "NULL" || ![[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
    return 0
  }
  return [expr {[clock_root $clock] ne [clock_root [$inst findITerm CLK]]}]
}
