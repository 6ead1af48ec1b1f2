set check_name scan_links
if {[catch {source [file join [file dirname [info script]] timing_session.tcl]} message]} {
  cannot_run "the timing session stopped: $message"
}
sta::worst_slack_cmd max
set block [ord::get_db_block]
if {![info exists ::env(SCAN_LINKS_TABLE)] || $::env(SCAN_LINKS_TABLE) eq ""} {
  cannot_run "SCAN_LINKS_TABLE is not set"
}

# next scan input or scan_out port behind a net, with the buffers and
# delay cells passed
proc next_link {net} {
  set frontier [list [list $net {}]]
  for {set level 0} {$level < 24 && $frontier ne ""} {incr level} {
    set next {}
    foreach entry $frontier {
      lassign $entry net cells
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list $bterm $cells]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list $inst $cells]
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend next [list [[$inst findITerm Y] getNet] [concat $cells [list $master]]]
        }
      }
    }
    set frontier $next
  }
  return ""
}

# one row a link between two flops
# a chain that comes back to one of its flops would never reach its port, so
# every flop is visited once
set table_file $::env(SCAN_LINKS_TABLE)
set table [open $table_file.part w]
puts $table "chain\tlaunch\tcapture\tsame_leaf\tlaunch_clock_ps\tcapture_clock_ps\tclock_difference_ps\thold_slack_ps\tdelay_cells\tcells"
set links 0
set delayed_links 0
set delay_cells 0
set cell_counts [dict create]
set histogram [dict create]
for {set index 0} {$index < 10} {incr index} {
  set clock [lindex {rx_lclk0 rx_lclk1 core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk} $index]
  set port [$block findBTerm scan_in\[$index\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    cannot_run "scan_in\[$index\] is missing or drives no net"
  }
  set net [$port getNet]
  set previous ""
  set visited [dict create]
  while 1 {
    set found [next_link $net]
    if {$found eq ""} {
      cannot_run "chain $index breaks after [dict size $visited] flops"
    }
    lassign $found next cells
    if {[string match *BTerm* $next]} {
      break
    }
    if {[dict exists $visited $next]} {
      cannot_run "chain $index comes back to [$next getName] after [dict size $visited] flops"
    }
    dict set visited $next 1
    if {$previous ne ""} {
      set launch_pin [get_pins [$previous getName]/CLK]
      set capture_pin [get_pins [$next getName]/CLK]
      set launch [late_arrival $launch_pin $clock]
      set capture [late_arrival $capture_pin $clock]
      set difference [expr {$capture - $launch}]
      set slack [get_property [get_pins [$next getName]/SI] slack_min]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        cannot_run "the link from [$previous getName] to [$next getName] has no hold check"
      }
      set same [expr {[[$previous findITerm CLK] getNet] eq [[$next findITerm CLK] getNet]}]
      set delays [llength [lsearch -all $cells HB*]]
      puts $table [format "%d\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%d\t%s" $index [$previous getName] [$next getName] \
        $same $launch $capture $difference $slack $delays [join $cells ,]]
      incr links
      if {$delays > 0} {
        incr delayed_links
        incr delay_cells $delays
      }
      foreach cell $cells {
        dict incr cell_counts $cell
      }
      set bin [expr {int(floor($difference / 10.0)) * 10}]
      dict incr histogram [list $same $bin $delays]
    }
    set previous $next
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      cannot_run "chain $index breaks at the open QN of [$next getName]"
    }
  }
}
close $table
file rename -force $table_file.part $table_file

puts "$corner: $links links between flops, $delayed_links with delay cells, $delay_cells delay cells"
dict for {cell count} $cell_counts {
  puts "$corner: $count $cell on links"
}
puts "$corner: same leaf, clock difference bin (ps, capture minus launch), delay cells, links"
foreach key [lsort -command {apply {{a b} {
    foreach i {0 1 2} {
      set d [expr {[lindex $a $i] - [lindex $b $i]}]
      if {$d != 0} {
        return $d
      }
    }
    return 0
  }}} [dict keys $histogram]] {
  puts "$corner: [join $key \t]\t[dict get $histogram $key]"
}
