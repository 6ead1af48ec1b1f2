foreach name {NETLIST_DB SCAN_NETLIST SCAN_CHAINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: scan_shift: $name is not set"
    exit 2
  }
}
if {![file readable $::env(NETLIST_DB)]} {
  puts "ERROR: scan_shift: cannot read $::env(NETLIST_DB)"
  exit 2
}
read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# next scan input or scan_out port behind a net, through buffers and
# inverters, with the number of inverters passed
proc next_in_chain {net index} {
  set found {}
  set frontier [list [list $net 0]]
  for {set level 0} {$level < 16 && $frontier ne ""} {incr level} {
    set next {}
    foreach entry $frontier {
      lassign $entry net inversions
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} {
          lappend found [list port $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list $inst $inversions]
        } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$inversions + ($kind eq "INV")}]]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# chains from the database
set chains [open $::env(SCAN_CHAINS) w]
set broken 0
for {set index 0} {$index < 10} {incr index} {
  set port [$block findBTerm scan_in\[$index\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "ERROR: scan_shift: scan_in\[$index\] is missing or unconnected"
    exit 2
  }
  set net [$port getNet]
  set length 0
  set inversions 0
  set seen [dict create]
  while 1 {
    set found [next_in_chain $net $index]
    if {[llength $found] != 1} {
      puts "FAIL: chain $index [expr {[llength $found] ? "forks" : "breaks"}] after $length flops"
      incr broken
      break
    }
    lassign [lindex $found 0] next passed
    incr inversions $passed
    if {$next eq "port"} {
      break
    }
    if {[dict exists $seen $next]} {
      puts "FAIL: chain $index loops back to [$next getName] after $length flops"
      incr broken
      break
    }
    dict set seen $next 1
    incr length
    # every scan flop of the kit drives QN only, so each one inverts
    incr inversions
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      puts "FAIL: chain $index ends at the open output of [$next getName]"
      incr broken
      break
    }
  }
  puts $chains "$index $length [expr {$inversions % 2}]"
  puts "chain $index: $length flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}]"

  # write_verilog names a net after the port bit whose name it carries, so a
  # net left over from before stitching would drive the port a second time
  set stale [$block findNet scan_out\[$index\]]
  if {$stale ne "NULL" && [llength [$stale getBTerms]] == 0} {
    puts "FAIL: chain $index: the net scan_out\[$index\] no longer reaches its port but keeps its name, so the written netlist drives the port twice"
    incr broken
  }
}
close $chains

write_verilog $::env(SCAN_NETLIST)
exit [expr {$broken > 0}]
