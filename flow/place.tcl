source flow/common.tcl
source flow/scan.tcl

# clock latency estimates before the tree
# Core ports are budgeted from the mean register arrival, so core_clk stays
# ideal. The receive inputs are timed against the lane clock at the pin, so
# the lane clocks get the planned lane tree insertion. The forwarded clocks
# get the planned delay of their branch past the transmit flops' clock,
# which is set to match the flops' clock-to-pin delay.
proc set_latency_estimates {} {
  set_clock_latency 150 [get_clocks {rx_lclk0 rx_lclk1}]
  set_clock_latency 100 [get_clocks {tx_fclk0 tx_fclk1}]
}

# The registers of a bus stage, found from the bus ports through at most
# two buffers or inverters, each with the x of its port.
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

# Place one bus stage as a fixed array of flops in the channel between the
# bank columns, centred at height y. Slots are filled row by row outward
# from y around the taps, and the bits go to the slots in the order of their
# ports, so bit and slot order both run west to east.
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

# Stage 1 sits a third of the height below the north edge and stage 2 a
# third above the south edge, so the input path, the stage-to-stage path and
# the output path each cross a third of the block.
proc place_bus_stages {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set core_y1 [expr {[$core yMax] / double($dbu)}]
  set channel_x0 [expr {[$core xMin] / double($dbu)}]
  set channel_x1 [expr {[$core xMax] / double($dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] / double($dbu) < $centre_x} {
      set channel_x0 [expr {max($channel_x0, [$box xMax] / double($dbu))}]
    } else {
      set channel_x1 [expr {min($channel_x1, [$box xMin] / double($dbu))}]
    }
  }

  # keep 2.16 um clear of the bank halos and pins on either side
  set array_x0 [expr {$channel_x0 + 3.24}]
  set array_x1 [expr {$channel_x1 - 3.24}]
  set height [expr {$core_y1 - $core_y0}]
  foreach stage {1 2} prefix {bus_in bus_out} direction {forward backward} \
      y [list [expr {$core_y1 - $height / 3}] [expr {$core_y0 + $height / 3}]] {
    set registers [stage_registers $prefix $direction]
    if {[dict size $registers] != 256} {
      error "bus stage $stage has [dict size $registers] registers, not 256"
    }
    place_stage_array $registers $array_x0 $array_x1 $y
    puts [format "bus stage %d: 256 registers at y %.1f um" $stage $y]
  }
}

if {$::env(PLACE_STEP) eq "global"} {
  read_db $phys_dir/2_pdn.odb
  read_sdc $::env(SDC_FUNC)
  set_latency_estimates
  set_flow_rc
  set_dont_use $dont_use_cells

  # tie cells, one beside each load
  foreach {cell port} {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 2 $library/$cell/$port
  }

  replace_scan_flops
  place_bus_stages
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
# Hold is left to the clock tree stage, where the real skew is known.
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
