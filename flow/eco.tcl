source flow/common.tcl
source flow/tree_report.tcl
source flow/extraction.tcl

# routing of the changed nets
# the router can stop on a pin without an access point (DRT-1231) on a net
# that was not touched, next to a new cell. That instance's nets then lose
# their wires, and the route runs again in a new session, since a second
# attempt in the same session stayed at 1,166 violations
if {$::env(ECO_STEP) eq "route"} {
  read_db $phys_dir/5_3_eco_placed.odb
  set block [ord::get_db_block]
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $report_dir/eco_drc.rpt \
      -output_maze $phys_dir/eco_maze.log \
      -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
      -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {$failed} {
    if {![regexp {Pin (\S+)/(\S+) does not have access point} $output -> name pin]} {
      error $message
    }
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco: wires of [$net getName] removed for the pin access of $name/$pin"
      }
    }
    write_db $phys_dir/5_3_eco_placed.odb
    exit 3
  }
  report_design_area
  write_db $phys_dir/5_3_eco.odb
  exit
}

read_db $phys_dir/5_2_route.odb
set block [ord::get_db_block]

# extraction
# extract_parasitics drops the router's patches from the database in memory,
# so it runs in a session of its own that writes only the SPEF. The kit has
# one set of extraction rules, so SS and FF read the same SPEF
if {$::env(ECO_STEP) eq "extract"} {
  set_via_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $phys_dir/5_2_route.spef
  exit
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# the flow's own exceptions, as after the tree
unset_case_analysis [get_ports scan_en]
set_false_path -to [get_ports {tx0_* tx1_*}]
set_false_path -setup -from [get_ports scan_en]

# extracted parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $phys_dir/5_2_route.spef
}

# receive inputs at their shift-mode minimum
# the shift mode times the receive inputs from the mean lane clock arrival
# with no minimum delay, which is tighter than the functional window and was
# repaired nowhere, so run signoff-98f6ac6 ended at +4.6 ps there at FF. The
# functional setup of these inputs keeps over 450 ps either way
foreach lane {0 1} {
  set_input_delay {*}[at_mean_arrival rx_lclk$lane] -min 0 [get_ports rx${lane}_*]
}
report_corner_slack eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_before.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report_dir/eco_before.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report_dir/eco_before.rpt

# cells and net sizes before repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set net_sizes [dict create]
foreach net [$block getNets] {
  dict set net_sizes [$net getName] [llength [$net getITerms]]
}

# repair on extracted parasitics
# nets that repair adds are estimated from placement, because they have no
# extracted wires yet
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
global_route -start_incremental

# long scan links behind a buffer
# a chain link between two leaves can run 70 um, and its wire on the QN net
# of a transmit flop put tx1_valid 66 ps late at SS, so every scan input more
# than 20 um from the flop before it is driven through a buffer beside that
# flop. They go in after the incremental global route has started, so that
# their nets get guides
set link_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set link_buffers 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "SI"} {
      continue
    }
    lassign [[$iterm getInst] getLocation] load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) <= 20 * [$block getDbUnitsPerMicron]} {
      continue
    }
    set buffer [odb::dbInst_create $block $link_buffer scan_link_buffer_$link_buffers]
    set link [odb::dbNet_create $block scan_link_$link_buffers]
    $iterm disconnect
    $iterm connect $link
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $link
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr link_buffers
  }
}
puts "eco: $link_buffers long scan links behind a buffer"

repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -cap_margin $::env(ECO_SLEW_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 -skip_pin_swap
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin 0
set_dont_use $dont_use_cells

# legal places for new and resized cells only
# a cell moved to another flavor keeps its footprint, pins and wires
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} size
  return $size
}
set changed {}
set flavors 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne $master
      && [footprint [lindex [dict get $before $name] 0]] eq [footprint $master]} {
    incr flavors
  }
  if {[dict exists $before $name] && [footprint [lindex [dict get $before $name] 0]] eq [footprint $master]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } elseif {![[$inst getMaster] isBlock]} {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# wires of the nets on changed cells, and of nets that gained or lost a pin,
# are routed again
set rerouted [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $net_sizes $name] || [dict get $net_sizes $name] != [llength [$net getITerms]]} {
    dict set rerouted $name $net
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $flavors cells moved to another flavor, [llength $changed] new or resized cells, [dict size $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

write_db $phys_dir/5_3_eco_placed.odb
