source flow/common.tcl
source flow/scan.tcl

# clock latency estimates before the tree
# core_clk stays ideal, since its port budgets count from the mean register
# arrival, while the receive inputs are timed against the lane clock at the
# pin and the transmit outputs against the forwarded clock at the pin
proc set_latency_estimates {} {
  set_clock_latency 150 [get_clocks {rx_lclk0 rx_lclk1}]
  set_clock_latency 100 [get_clocks {tx_fclk0 tx_fclk1}]
}

# registers of a bus stage and the x of their ports
proc stage_registers {prefix direction} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    if {![string match $prefix* [$bterm getName]]} {
      continue
    }
    set port_x [lindex [$bterm getFirstPinLocation] 1]
    set nets [list [$bterm getNet]]
    for {set level 0} {$level < 3 && $nets ne ""} {incr level} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set forward [expr {$direction eq "forward"}]
          if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
            continue
          }
          if {[[$inst getMaster] isSequential]} {
            dict set registers $inst $port_x
            continue
          }
          foreach other [$inst getITerms] {
            if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return $registers
}

# fixed array of one bus stage around height y
# bits take the slots in the order of their ports, west to east
proc place_stage_array {registers x0 x1 y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slot_width 0
  dict for {inst port_x} $registers {
    set slot_width [expr {max($slot_width, [[$inst getMaster] getWidth])}]
  }
  set gap [expr {round(0.27 * $dbu)}]
  set site [expr {round(0.054 * $dbu)}]
  set core_x0 [[$block getCoreArea] xMin]
  set x0 [expr {$core_x0 + int(ceil((round($x0 * $dbu) - $core_x0) / double($site))) * $site}]
  set x1 [expr {round($x1 * $dbu)}]
  set y [expr {round($y * $dbu)}]

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
      lappend rows [list [expr {abs([$box yMin] - $y)}] $row]
    }
  }
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isEndCap] || [string match TAPCELL* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      if {[$box xMax] > $x0 && [$box xMin] < $x1} {
        lappend taps [list [$box yMin] [$box xMin] [$box xMax]]
      }
    }
  }

  set slots {}
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set row_y [[$row getBBox] yMin]
    set cursor $x0
    while {$cursor + $slot_width <= $x1 && [llength $slots] < [dict size $registers]} {
      foreach tap $taps {
        lassign $tap tap_y tap_x0 tap_x1
        if {$tap_y == $row_y && $tap_x1 > $cursor && $tap_x0 < $cursor + $slot_width} {
          set cursor $tap_x1
        }
      }
      if {$cursor + $slot_width <= $x1} {
        lappend slots [list $cursor $row_y [$row getOrient]]
      }
      set cursor [expr {$cursor + $slot_width + $gap}]
    }
    if {[llength $slots] == [dict size $registers]} {
      break
    }
  }
  if {[llength $slots] < [dict size $registers]} {
    error "no room for [dict size $registers] bus registers at y $y"
  }

  set bits [lsort -real -index 1 [lmap {inst port_x} $registers {list $inst $port_x}]]
  foreach bit $bits slot [lsort -integer -index 0 $slots] {
    lassign $slot slot_x slot_y orient
    set inst [lindex $bit 0]
    $inst setOrient $orient
    $inst setLocation $slot_x $slot_y
    $inst setPlacementStatus FIRM
  }
}

if {$::env(PLACE_STEP) eq "global"} {
  read_db $phys_dir/2_pdn.odb
  read_sdc $::env(SDC_FUNC)
  set_latency_estimates
  set_flow_rc
  set_dont_use $dont_use_cells

  # tie cells beside their loads
  foreach {cell port} {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 2 $library/$cell/$port
  }

  replace_scan_flops

  # bus stage arrays, a third of the height from either edge
  # placement regions made the global placer diverge beside the blockages
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set centre_x [expr {[$core xCenter] / double($dbu)}]
  set channel_x0 [expr {[$core xMin] / double($dbu)}]
  set channel_x1 [expr {[$core xMax] / double($dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      set box [$inst getBBox]
      if {[$box xMax] / double($dbu) < $centre_x} {
        set channel_x0 [expr {max($channel_x0, [$box xMax] / double($dbu))}]
      } else {
        set channel_x1 [expr {min($channel_x1, [$box xMin] / double($dbu))}]
      }
    }
  }
  set height [expr {[$core dy] / double($dbu)}]
  set stage_y [list [expr {[$core yMax] / double($dbu) - $height / 3}] [expr {[$core yMin] / double($dbu) + $height / 3}]]
  foreach stage {1 2} prefix {bus_in bus_out} direction {forward backward} y $stage_y {
    set registers [stage_registers $prefix $direction]
    if {[dict size $registers] != 256} {
      error "bus stage $stage has [dict size $registers] registers, not 256"
    }
    place_stage_array $registers [expr {$channel_x0 + 3.24}] [expr {$channel_x1 - 3.24}] $y
    puts [format "bus stage %d: 256 registers at y %.1f um" $stage $y]
  }

  buffer_ports

  global_placement -timing_driven -density $::env(PLACE_DENSITY)
  stitch_scan_chains

  estimate_parasitics -placement
  report_wns
  report_tns
  write_db $phys_dir/3_place_global.odb
  exit
}

read_db $phys_dir/3_place_global.odb
read_sdc $::env(SDC_FUNC)
set_latency_estimates
set_flow_rc
set_dont_use $dont_use_cells
estimate_parasitics -placement

# electrical repair
repair_design
detailed_placement
estimate_parasitics -placement

# setup repair
# hold waits for the clock tree, where the skew is known
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# placed timing, setup at the slow corner and hold at the fast one
set report $report_dir/place.rpt
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 40 -endpoint_path_count 1 \
  -format end > $report
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -format full_clock_expanded >> $report
report_checks -corner fast -path_delay min -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
  -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set summary [open $report a]
foreach {name value} [list \
    instances [sta::network_leaf_instance_count] \
    setup_wns_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] \
    setup_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] \
    ideal_hold_wns_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]] {
  puts "placed $name $value"
  puts $summary "placed $name $value"
}
close $summary
report_design_area

write_db $phys_dir/3_place.odb
