source flow/common.tcl
source flow/tree_report.tcl

if {$::env(ROUTE_STEP) eq "global"} {
  read_db $phys_dir/4_cts.odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  set_flow_rc
  set_dont_use $dont_use_cells

  # the flow's own exceptions, as after the tree
  unset_case_analysis [get_ports scan_en]
  set_false_path -to [get_ports {tx0_* tx1_*}]
  set_false_path -setup -from [get_ports scan_en]

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

  pin_access
  global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_corner_slack global_route_before_repair

  # repair on global route parasitics
  # slew keeps a wide margin, because a 91-load net read 250 ps here and
  # 329 ps once extracted, against a limit of 320 ps at FF
  repair_design -slew_margin 30 -cap_margin 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN_PS) -repair_tns 100

  # power recovery
  # cells on paths with room are sized down or moved to a slower flavor,
  # before detailed routing, because the 2,533 flavor swaps and 300 resized
  # cells of a recovery in the ECO stage left the router's incremental run at
  # 8,976 violations. Recovery takes no setup margin and leaves paths at about
  # 11 ps, so setup is repaired again to POWER_SETUP_MARGIN_PS after it
  # the transmit paths are false paths here, which recovery reads as
  # unlimited room, so their cells are held as they are
  set transmit_cells {}
  foreach port [get_ports {tx0_* tx1_*}] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    for {set level 0} {$level < 8} {incr level} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      lappend transmit_cells [$driver getName]
      if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  set transmit_cells [get_cells [lsort -unique $transmit_cells]]
  set_dont_touch $transmit_cells
  repair_timing -recover_power 100
  unset_dont_touch $transmit_cells
  repair_timing -setup -setup_margin $::env(POWER_SETUP_MARGIN_PS) -repair_tns 100
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
  repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN_PS) -setup_margin 0
  set_dont_use $dont_use_cells
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt

  # antennas
  # the kit's technology file has no antenna rules and its library no
  # diode, so this only confirms that nothing needs repair
  check_antennas -report_file $report_dir/antennas.rpt

  estimate_parasitics -global_routing
  report_corner_slack global_route
  report_tree $report_dir/global_route_tree.rpt
  report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $report_dir/global_route.rpt
  report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report_dir/global_route.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/global_route.rpt
  report_design_area

  write_db $phys_dir/5_1_grt.odb
  exit
}

read_db $phys_dir/5_1_grt.odb
if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global routes"
}

detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -output_maze $phys_dir/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -verbose 1
check_antennas -report_file $report_dir/route_antennas.rpt

write_db $phys_dir/5_2_route.odb
