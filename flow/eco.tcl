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

# buffers that drive nothing
# a step of the tree stage after its own removal can still empty a leaf, as
# it left four BUFx8 leaf buffers without a load in the flow of 5c9457a, so
# each buffer or inverter whose output reaches no pin goes here too, with the
# ones before it that fed only it
if {$::env(ECO_STEP) eq "repair"} {
  set unloaded {}
  foreach inst [$block getInsts] {
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        lappend unloaded $inst
      }
    }
  }
  set removed 0
  set emptied_feeds {}
  foreach inst $unloaded {
    while {$inst ne ""} {
      set net [[$inst findITerm Y] getNet]
      set feed [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set inst ""
      if {$feed ne "NULL"} {
        lappend emptied_feeds [$feed getName]
      }
      if {$feed ne "NULL" && [llength [$feed getBTerms]] == 0 && [llength [$feed getITerms]] == 1} {
        set driver [[lindex [$feed getITerms] 0] getInst]
        if {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
          set inst $driver
        }
      }
    }
  }
  puts "eco: $removed buffers without a load removed"
}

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
# functional setup of these inputs keeps over 450 ps either way. Their nets
# are kept from the general hold repair, whose HB4 cells spread lane 0 over
# 124 ps at SS, and get delay cells of their own below
foreach lane {0 1} {
  set_input_delay {*}[at_mean_arrival rx_lclk$lane] -min 0 [get_ports rx${lane}_*]
}
proc receive_nets {lane} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match "rx${lane}_*" [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
      lappend nets $net
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
          set next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      set net $next
    }
  }
  return $nets
}
set receive_nets [concat [receive_nets 0] [receive_nets 1]]
set_dont_touch [lmap net $receive_nets {sta::find_net [$net getName]}]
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

# hand-built clock leaves on extracted parasitics
# the tree stage sets the transmit leaves and the bank clocks on placement
# estimates, and the routed block can put them 15 ps away: with the status
# gates the lane 1 transmit flops came 35.8 ps before the port register mean
# at SS, and bank 2 84 ps before the latest sink. A leaf outside 27 ps of the
# mean (the band is 30), or a bank clock over 75 ps before the latest sink
# (the skew is 80), takes the threshold flavor of its buffers that brings it
# nearest its aim, about 12 ps a step at SS
proc slow_arrival {pin} {
  set found ""
  foreach edge {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ core_clk \^} [$path tag]]} {
        set time [expr {[$path arrival] * 1e12}]
        if {$found eq "" || $time > $found} {
          set found $time
        }
      }
    }
    $paths finish
  }
  return $found
}

proc retime {} {
  sta::delays_invalid
  sta::worst_slack_cmd max
}

proc set_flavor {cells flavor} {
  foreach inst $cells {
    regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] _ASAP7_75t_$flavor master
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
}

proc flavor_of {inst} {
  regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor
  return $flavor
}

set core_sinks {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk wclk rclk} && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend core_sinks [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
set port_cells [port_registers]
proc clock_figures {} {
  retime
  set latest 0
  set port_times {}
  foreach pin $::core_sinks {
    set time [slow_arrival $pin]
    if {$time eq ""} {
      continue
    }
    set latest [expr {max($latest, $time)}]
    if {[dict exists $::port_cells [get_full_name [$pin instance]]]} {
      lappend port_times $time
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}] $latest]
}

proc leaf_drivers {pins} {
  set drivers [dict create]
  foreach pin $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  return [dict values $drivers]
}

foreach lane {0 1} {
  set pins {}
  foreach cell [get_cells [get_fanin -to [get_ports tx${lane}_*] -startpoints_only -only_cells]] {
    lappend pins [sta::find_pin "[get_full_name $cell]/CLK"]
  }
  set drivers [leaf_drivers $pins]
  set own [flavor_of [lindex $drivers 0]]
  set best ""
  foreach flavor [list $own {*}[lsearch -all -inline -not {L R SL} $own]] {
    set_flavor $drivers $flavor
    lassign [clock_figures] port_mean latest
    set times [lmap pin $pins {slow_arrival $pin}]
    set offset [expr {max($port_mean - [tcl::mathfunc::min {*}$times], [tcl::mathfunc::max {*}$times] - $port_mean)}]
    puts [format "eco: transmit lane %d leaves as %s, %.1f ps at most from the port register mean" $lane $flavor $offset]
    if {$best eq "" || ($best_offset > 27 && $offset < $best_offset)} {
      set best $flavor
      set best_offset $offset
    }
  }
  set_flavor $drivers $best
}

# register file clocks
# each register file clock pin hangs on a buffer of its own beside the
# nearest leaf, set on placement estimates. With the leaves sized to their
# loads, the read clock of lane 1's receive buffer came 320.5 ps at SS on
# the routed block, 15 ps after the latest register, and was the latest sink
# of a core skew of 87.3 ps in clock_report (limit 80). A register file clock
# on core_clk that comes after the latest register clock pin takes the
# threshold flavor of its buffer that brings it nearest the register mean
set register_sinks {}
foreach pin $core_sinks {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend register_sinks $pin
  }
}
proc register_figures {} {
  retime
  set times {}
  foreach pin $::register_sinks {
    set time [slow_arrival $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}
lassign [register_figures] register_mean register_latest
puts [format "eco: register clock pins at SS, mean %.1f ps, latest %.1f ps" $register_mean $register_latest]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  foreach name {wclk rclk} {
    set pin [sta::find_pin "[$inst getName]/$name"]
    set time [slow_arrival $pin]
    if {$time eq "" || $time <= $register_latest} {
      continue
    }
    set driver [leaf_drivers [list $pin]]
    if {[llength [[[sta::sta_to_db_pin $pin] getNet] getITerms]] != 2} {
      puts "eco: [$inst getName]/$name shares its clock buffer, left as it is"
      continue
    }
    set own [flavor_of $driver]
    set best ""
    foreach flavor [list $own {*}[lsearch -all -inline -not {L R SL} $own]] {
      set_flavor $driver $flavor
      retime
      set time [slow_arrival $pin]
      puts [format "eco: [$inst getName]/$name as %s, %.1f ps at SS" $flavor $time]
      if {$best eq "" || abs($time - $register_mean) < $best_distance} {
        set best $flavor
        set best_distance [expr {abs($time - $register_mean)}]
      }
    }
    set_flavor $driver $best
  }
}
retime

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set pin [sta::find_pin "[$inst getName]/clk"]
  set driver [leaf_drivers [list $pin]]
  set own [flavor_of $driver]
  set options {}
  foreach flavor [list $own {*}[lsearch -all -inline -not {L R SL} $own]] {
    set_flavor $driver $flavor
    lassign [clock_figures] port_mean latest
    set time [slow_arrival $pin]
    puts [format "eco: [$inst getName] clock as %s, %.1f ps at SS, %.1f ps before the latest sink" $flavor $time [expr {$latest - $time}]]
    lappend options [list $flavor [expr {$time >= $latest - 75}] [expr {abs($time - ($port_mean - 30))}] $time]
    if {$flavor eq $own && $time >= $latest - 75} {
      break
    }
  }
  set in_skew [lsearch -all -inline -index 1 $options 1]
  if {$in_skew ne ""} {
    set best [lindex [lsort -real -index 2 $in_skew] 0 0]
  } else {
    set best [lindex [lsort -real -index 3 -decreasing $options] 0 0]
  }
  set_flavor $driver $best
}
retime

# repair on extracted parasitics
# nets that repair adds are estimated from placement, because they have no
# extracted wires yet
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
global_route -start_incremental

# long scan links behind a buffer
# a chain link between two leaves can run 70 um, and its wire on the QN net
# of a transmit flop put tx1_valid 66 ps late at SS, so a scan input more
# than 20 um from the flop before it is driven through a buffer beside that
# flop where the link costs functional time: on a transmit flop, whose
# outputs repair leaves alone, or where the flop's output has less than 30 ps
# of setup slack at SS over the ECO margin with the link's extracted wire. In the
# flow of d19e0c9 every long link took one, 432 cells; elsewhere the later
# setup repair sees the link's wire. They go in after the incremental global
# route has started, so that their nets get guides
set link_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set link_buffers 0
set link_slack [expr {($::env(ECO_SETUP_MARGIN_PS) + 30) * 1e-12}]
set transmit_flops [dict create]
foreach cell [get_cells [get_fanin -to [get_ports {tx0_* tx1_*}] -startpoints_only -only_cells]] {
  # by the database's name, whose brackets are escaped
  dict set transmit_flops [[sta::sta_to_db_inst $cell] getName] 1
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {![dict exists $transmit_flops [$inst getName]]} {
    set slack [get_property [sta::find_pin "[$inst getName]/QN"] slack_max]
    if {$slack eq "" || $slack > $link_slack} {
      continue
    }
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
unset_dont_touch [lmap net $receive_nets {sta::find_net [$net getName]}]

# receive delay cells for the shift-mode hold
# a capture flop below the hold margin at FF takes a delay cell at its D pin,
# or its delay cell grows one size, as long as the bit does not arrive later
# at SS than the latest bit of its lane, which keeps the spread
set delay_sizes [lmap size {1 2 3 4} {[ord::get_db] findMaster HB${size}xp67_ASAP7_75t_R}]
set receive_cells 0
foreach lane {0 1} {
  for {set round 0} {$round < 4} {incr round} {
    set late [dict create]
    foreach path [find_timing_paths -from [get_ports rx${lane}_*] -path_delay min -corner slow -group_path_count 1000 -endpoint_path_count 1] {
      dict set late [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    set latest [tcl::mathfunc::max {*}[dict values $late]]
    set short {}
    foreach path [find_timing_paths -from [get_ports rx${lane}_*] -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1] {
      if {[get_property $path slack] < $::env(ECO_HOLD_MARGIN_PS)} {
        lappend short [get_property $path endpoint]
      }
    }
    if {$short eq ""} {
      break
    }
    set grown 0
    foreach pin $short {
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver ne "" && [lsearch $delay_sizes [$driver getMaster]] >= 0} {
        set size [lsearch $delay_sizes [$driver getMaster]]
        if {$size == 3} {
          continue
        }
        $driver swapMaster [lindex $delay_sizes [expr {$size + 1}]]
        set undo [list $driver swapMaster [lindex $delay_sizes $size]]
      } else {
        set delay [odb::dbInst_create $block [lindex $delay_sizes 0] rx${lane}_hold_$receive_cells]
        set delayed [odb::dbNet_create $block rx${lane}_held_$receive_cells]
        $iterm disconnect
        $iterm connect $delayed
        [$delay findITerm A] connect $net
        [$delay findITerm Y] connect $delayed
        $delay setLocation {*}[[$iterm getInst] getLocation]
        $delay setPlacementStatus PLACED
        set undo [list apply {{iterm net delay delayed} {
          $iterm disconnect
          odb::dbInst_destroy $delay
          odb::dbNet_destroy $delayed
          $iterm connect $net
        }} $iterm $net $delay $delayed]
        incr receive_cells
      }
      set path [find_timing_paths -to $pin -path_delay min -corner slow]
      if {[get_property $path slack] > $latest} {
        {*}$undo
      } else {
        incr grown
      }
    }
    if {$grown == 0} {
      break
    }
  }
}
puts "eco: $receive_cells receive delay cells added for the shift-mode hold"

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
foreach name $emptied_feeds {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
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
