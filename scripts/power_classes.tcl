proc cannot_run {message} {
  puts "ERROR: power_classes: $message"
  exit 2
}

foreach name {POWER_DB POWER_INSTANCES SIGNOFF_REPORT SIGNOFF_LIMITS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
  if {![file readable $::env($name)]} {
    cannot_run "cannot read $::env($name)"
  }
}

# run figures
set channel [open $::env(SIGNOFF_REPORT)]
set report [read $channel]
close $channel
set start [string first {"figures": } $report]
if {$start < 0} {
  cannot_run "$::env(SIGNOFF_REPORT) has no figures"
}
foreach figure {power_mw macro_power_mw} {
  if {![regexp -start $start "\"$figure\": (\[-+.0-9eE\]+)" $report -> value] || ![string is double -strict $value]} {
    cannot_run "$::env(SIGNOFF_REPORT) gives no number for $figure"
  }
  set run_figure($figure) $value
}

# macro estimates per master
set channel [open $::env(SIGNOFF_LIMITS)]
set section ""
foreach line [split [read $channel] \n] {
  regexp {^\s*\[([^\]]+)\]} $line -> section
  if {$section eq "power" && [regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> master value]} {
    set estimate($master) $value
  }
}
close $channel

# instance power
set channel [open $::env(POWER_INSTANCES)]
set header [gets $channel]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  cannot_run "$::env(POWER_INSTANCES) does not start with the instance power header"
}
set line_number 1
while {[gets $channel line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    cannot_run "$::env(POWER_INSTANCES) line $line_number has [llength $fields] fields, 6 expected"
  }
  foreach value [lrange $fields 2 5] {
    if {![string is double -strict $value]} {
      cannot_run "$::env(POWER_INSTANCES) line $line_number has '$value' for a power"
    }
  }
  set name [lindex $fields 0]
  if {[info exists power($name)]} {
    cannot_run "$::env(POWER_INSTANCES) line $line_number repeats $name"
  }
  set power($name) [lrange $fields 1 5]
}
close $channel
if {$line_number == 1} {
  cannot_run "$::env(POWER_INSTANCES) lists no instance"
}

if {[catch {read_db $::env(POWER_DB)} message]} {
  cannot_run "cannot read $::env(POWER_DB): $message"
}
set block [ord::get_db_block]

# cell kinds
proc kind {inst} {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  foreach {pattern kind} {
    HB* hold BUF* buffer INV* buffer CKINVDC* buffer
    SDF* register DFF* register ASYNC_DFF* register DHL* register DLL* register ICG* gate
    FILLER* physical DECAP* physical TAPCELL* physical
  } {
    if {[string match $pattern $cell]} {
      return $kind
    }
  }
  return logic
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc is_clock_pin {iterm} {
  set kind [kind [$iterm getInst]]
  set pin [[$iterm getMTerm] getName]
  expr {($kind in {register gate} && $pin eq "CLK") || ($kind eq "macro" && [[$iterm getMTerm] getSigType] eq "CLOCK")}
}

proc load_count {inst} {
  set net [output_net $inst]
  if {$net eq ""} {
    return 0
  }
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  return $loads
}

# a buffer or inverter belongs to the clock tree when every load it reaches
# is a clock pin or a forwarded clock port. The tree builder's dummy loads
# drive nothing, so they count for neither side here and join their driver's
# class instead
proc clock_only {inst} {
  set name [$inst getName]
  if {[info exists ::clock_only($name)]} {
    return $::clock_only($name)
  }
  set ::clock_only($name) 0
  if {[load_count $inst] == 0} {
    set net [input_net $inst]
    if {$net ne ""} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          set ::clock_only($name) [expr {[kind $driver] eq "gate" || ([kind $driver] eq "buffer" && [clock_only $driver])}]
        }
      }
    }
    return $::clock_only($name)
  }
  set net [output_net $inst]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[kind $load] eq "buffer"} {
      if {[load_count $load] > 0 && ![clock_only $load]} {
        return 0
      }
    } elseif {![is_clock_pin $iterm]} {
      return 0
    }
  }
  foreach bterm [$net getBTerms] {
    if {![string match tx_fclk* [$bterm getName]]} {
      return 0
    }
  }
  set ::clock_only($name) 1
}

# loads reached through buffers, inverters and other hold cells
proc reaches_scan_input {inst} {
  set pending [list $inst]
  set seen [dict create $inst 1]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set net [output_net $current]
    if {$net eq ""} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[kind $load] eq "register" && [[$iterm getMTerm] getName] eq "SI"} {
        return 1
      }
      if {[kind $load] in {buffer hold} && ![dict exists $seen $load]} {
        dict set seen $load 1
        lappend pending $load
      }
    }
  }
  return 0
}

# clock source of a register, traced back through buffers and inverters
proc clock_source {inst} {
  set net ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set net [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 64 && $net ne "" && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      return port
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven net [$net getName]"
    }
    switch [kind $driver] {
      gate { return gate }
      buffer { set net [input_net $driver] }
      default { return [[$driver getMaster] getName] }
    }
  }
  return "no source within 64 stages"
}

# classes
set classes {clock registers logic scan_hold functional_hold physical macros}
array set title {
  clock "clock tree" registers "registers and clock gates" logic "combinational"
  scan_hold "hold cells, scan input" functional_hold "hold cells, functional"
  physical "fill, tap and decap" macros "macros"
}
foreach class $classes {
  set sum($class) {0 0.0 0.0 0.0 0.0}
}
set unlisted {}
set registers {}
set gate_count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![info exists power($name)]} {
    lappend unlisted $name
    continue
  }
  lassign $power($name) cell internal switching leakage total
  unset power($name)
  if {$cell ne [[$inst getMaster] getName]} {
    cannot_run "$name is a $cell in $::env(POWER_INSTANCES) and a [[$inst getMaster] getName] in the database"
  }
  set kind [kind $inst]
  switch $kind {
    buffer { set class [expr {[clock_only $inst] ? "clock" : "logic"}] }
    register { set class registers; lappend registers [list $inst $name $total] }
    gate { set class registers; incr gate_count }
    hold { set class [expr {[reaches_scan_input $inst] ? "scan_hold" : "functional_hold"}] }
    physical { set class physical }
    macro {
      set class macros
      if {![info exists estimate($cell)]} {
        cannot_run "$::env(SIGNOFF_LIMITS) gives no power estimate for $cell"
      }
      set total [expr {$total + $estimate($cell) * 1e-3}]
      incr macro_count($cell)
    }
    default { set class logic }
  }
  set sum($class) [lmap old $sum($class) new [list 1 $internal $switching $leakage $total] {expr {$old + $new}}]
}
if {[llength $unlisted]} {
  cannot_run "$::env(POWER_INSTANCES) lacks [llength $unlisted] instances of the database, [lindex $unlisted 0] first"
}
if {[array size power]} {
  cannot_run "$::env(POWER_INSTANCES) lists [array size power] instances that the database lacks, [lindex [array names power] 0] first"
}

# class table
puts "power by class, workload activity at TT"
puts "instances $::env(POWER_INSTANCES)"
puts "figures   $::env(SIGNOFF_REPORT)"
puts "database  $::env(POWER_DB)"
puts ""
set row "%-27s %7s %10s %10s %10s %10s"
set figures "%-27s %7d %10.3f %10.3f %10.3f %10.3f"
puts [format $row class cells "internal" "switching" "leakage" "total mW"]
set cells_sum {0 0.0 0.0 0.0 0.0}
foreach class $classes {
  if {$class eq "macros"} {
    puts [format $figures "standard cells" {*}$cells_sum]
  }
  set scaled [lmap value $sum($class) scale {1 1e3 1e3 1e3 1e3} {expr {$value * $scale}}]
  puts [format $figures $title($class) {*}$scaled]
  if {$class ne "macros"} {
    set cells_sum [lmap old $cells_sum new $scaled {expr {$old + $new}}]
  }
}
set macro_total [expr {[lindex $sum(macros) 4] * 1e3}]
set all_total [expr {[lindex $cells_sum 4] + $macro_total}]
puts [format "%-27s %7d %10s %10s %10s %10.3f" all [expr {[lindex $cells_sum 0] + [lindex $sum(macros) 0]}] "" "" "" $all_total]

set estimated 0.0
set parts {}
foreach cell [lsort [array names macro_count]] {
  set estimated [expr {$estimated + $macro_count($cell) * $estimate($cell)}]
  lappend parts "$macro_count($cell) $cell at $estimate($cell) mW"
}
puts ""
puts [format "The macro row adds %.3f mW of estimates (%s) to %.3f mW from Liberty." \
  $estimated [join $parts ", "] [expr {$macro_total - $estimated}]]
puts [format "The run's figures: power_mw %.3f, macro_power_mw %.3f, standard cells %.3f mW." \
  $run_figure(power_mw) $run_figure(macro_power_mw) [expr {$run_figure(power_mw) - $run_figure(macro_power_mw)}]]

# registers by clock source
foreach key {port gate other} {
  set source_count($key) 0
  set source_power($key) 0.0
}
set others {}
foreach entry $registers {
  lassign $entry inst name total
  set source [clock_source $inst]
  set key [expr {$source in {port gate} ? $source : "other"}]
  incr source_count($key)
  set source_power($key) [expr {$source_power($key) + $total * 1e3}]
  if {$key eq "other"} {
    lappend others "$name ($source)"
  }
  if {$key eq "port"} {
    set group [regsub {(\[\d+\])?(\$_\w+)?$} $name ""]
    if {![info exists group_power($group)]} {
      set group_count($group) 0
      set group_power($group) 0.0
    }
    incr group_count($group)
    set group_power($group) [expr {$group_power($group) + $total * 1e3}]
  }
}
puts ""
puts "registers that no clock gate feeds, the 25 largest by register"
set row "%-60s %7s %10s"
puts [format $row register cells "total mW"]
set ranked [lsort -stride 2 -index 1 -real -decreasing [array get group_power]]
foreach {group value} [lrange $ranked 0 49] {
  puts [format $row $group $group_count($group) [format %.3f $value]]
}
puts ""
foreach {key label} [list port "all registers that no clock gate feeds" gate "all registers behind the $gate_count clock gates" other "registers clocked otherwise"] {
  puts [format $row $label $source_count($key) [format %.3f $source_power($key)]]
}
puts [format $row "distinct register names without a clock gate" [array size group_count] ""]
if {[llength $others]} {
  puts "The first register clocked otherwise is [lindex $others 0]."
}

# verdicts
set failed 0
foreach {label value figure} [list "the classes add up to" $all_total power_mw "the macro row holds" $macro_total macro_power_mw] {
  set verdict [expr {abs($value - $run_figure($figure)) <= 0.01 ? "PASS" : "FAIL"}]
  puts [format "%s: %s %.3f mW, %s %.3f mW in %s" $verdict $label $value $figure $run_figure($figure) $::env(SIGNOFF_REPORT)]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
}
exit $failed
