source flow/common.tcl
source flow/tree_report.tcl
source flow/extraction.tcl

set start_dir $::env(ECO_START_DIR)
set fill_pattern {^(DECAP|FILLER)}
set fill_cells {}
foreach flavor $vt_flavors {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}

proc write_list {path items} {
  set file [open $path w]
  foreach item $items {
    puts $file $item
  }
  close $file
}

proc read_list {path} {
  set file [open $path]
  set items [split [string trim [read $file]] \n]
  close $file
  return $items
}

proc report_patched {names} {
  foreach corner {slow fast} {
    foreach delay {max min} {
      set worst ""
      foreach name $names {
        set path [find_timing_paths -to [sta::find_pin $name] -path_delay $delay -corner $corner]
        if {$path ne "" && ($worst eq "" || [get_property $path slack] < $worst)} {
          set worst [get_property $path slack]
          set worst_pin $name
        }
      }
      puts [format "func_eco: patched endpoints at %s, %s delay, worst slack %.1f ps at %s" $corner $delay $worst $worst_pin]
    }
  }
}

# routing of the changed nets
# as in the flow's eco stage, a pin without an access point (DRT-1231) takes
# the wires off that instance's nets, and the route runs again in a new session
if {$::env(ECO_STEP) eq "route"} {
  read_db $phys_dir/5_1_patched.odb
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
        puts "func_eco: wires of [$net getName] removed for the pin access of $name/$pin"
      }
    }
    write_db $phys_dir/5_1_patched.odb
    exit 3
  }
  # the kit has no antenna rules and no diode, so this only confirms that
  # nothing needs repair
  check_antennas -report_file $report_dir/eco_antennas.rpt
  write_db $phys_dir/5_2_routed.odb
  exit
}

# the constraints set variables of their own, so they are read at the
# global level
proc time_func {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  uplevel #0 {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
    set_false_path -to [get_ports {tx0_* tx1_*}]
  }
}

proc worst_path {delay corner} {
  return [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
}

# fill
if {$::env(ECO_STEP) eq "finish"} {
  read_db $phys_dir/5_2_routed.odb
  filler_placement -prefix ECO_FILL_ $fill_cells
  global_connect
  check_placement -verbose
  write_db $phys_dir/5_3_filled.odb
  exit
}

# extraction
# the kit has one set of extraction rules, which serves both corners. A
# change of threshold flavor in the second round keeps every wire, so the
# parasitics of the filled block serve the final one
if {$::env(ECO_STEP) eq "extract"} {
  read_db $phys_dir/5_3_filled.odb
  set_via_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $phys_dir/6_final.spef
  exit
}

# worst slacks of the start, timed as the patched block
if {$::env(ECO_STEP) eq "start_timing"} {
  read_db $start_dir/6_final.odb
  time_func $start_dir/6_final.spef
  write_list $phys_dir/start_slack.txt [list \
    [get_property [worst_path max slow] slack] [get_property [worst_path min fast] slack]]
  exit
}

# second round
# the router moves wires beside the changed nets, and their coupling can
# thin the block's worst setup path below the start's without a patched cell
# on it. The cell with the longest delay on that path then takes the next
# faster flavor of the same footprint, which changes no wire, as long as the
# worst hold at the fast corner stays where it was
if {$::env(ECO_STEP) eq "restore"} {
  read_db $phys_dir/5_3_filled.odb
  time_func $phys_dir/6_final.spef
  lassign [read_list $phys_dir/start_slack.txt] start_setup start_hold
  set block [ord::get_db_block]
  set faster {R L L SL}
  set restored {}
  set refused {}
  for {set round 0} {$round < 20} {incr round} {
    # a new search frees the paths of the last one
    set hold [get_property [worst_path min fast] slack]
    set path [worst_path max slow]
    set setup [get_property $path slack]
    puts [format "func_eco: setup %.3f ps at slow against the start's %.3f, hold %.3f ps at fast against %.3f" \
      $setup $start_setup $hold $start_hold]
    if {$setup >= $start_setup} {
      break
    }

    # cell stages of the path, longest first
    set stages {}
    set input_arrival ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "input"} {
        set input_arrival [get_property $point arrival]
      } elseif {$input_arrival ne ""} {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        lappend stages [list $inst [expr {[get_property $point arrival] - $input_arrival}]]
      }
    }
    set swapped ""
    foreach stage [lsort -real -decreasing -index 1 $stages] {
      set inst [lindex $stage 0]
      set master [[$inst getMaster] getName]
      if {[lsearch -exact $refused [$inst getName]] >= 0 || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavor]} {
        continue
      }
      set new_master [[ord::get_db] findMaster $base[dict get $faster $flavor]]
      if {$new_master eq "NULL"} {
        continue
      }
      $inst swapMaster $new_master
      if {[get_property [worst_path min fast] slack] < min($hold, $start_hold)} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        lappend refused [$inst getName]
        puts "func_eco: [$inst getName] stays $master, hold at fast would fall"
        continue
      }
      puts "func_eco: [$inst getName] from $master to [$new_master getName]"
      lappend restored [$inst getName]
      set swapped $inst
      break
    }
    if {$swapped eq ""} {
      puts "func_eco: no cell of the worst path can take a faster flavor"
      break
    }
  }
  write_list $phys_dir/restored_cells.txt [lsort -unique $restored]
  puts "func_eco: [llength [lsort -unique $restored]] cells of the start take a faster flavor"

  write_db $phys_dir/6_final.odb
  write_def $phys_dir/6_final.def
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $phys_dir/6_final.v
  exit
}

# final timing
if {$::env(ECO_STEP) eq "report"} {
  read_db $phys_dir/6_final.odb
  time_func $phys_dir/6_final.spef
  report_corner_slack eco_final
  set report $report_dir/eco_final.rpt
  report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $report
  report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
  report_patched [read_list $phys_dir/patched_endpoints.txt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area
  exit
}

# the patch
read_db $start_dir/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
global_route -start_incremental

set net_sizes [dict create]
foreach net [$block getNets] {
  dict set net_sizes [$net getName] [llength [$net getITerms]]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# netlist names carry their brackets escaped in the database
proc db_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "func_eco: no instance $name in the start"
  }
  return $inst
}

proc reference {fields} {
  switch [lindex $fields 0] {
    pin {
      set net [[[db_inst [lindex $fields 1]] findITerm [lindex $fields 2]] getNet]
    }
    port {
      set net [[[ord::get_db_block] findBTerm [lindex $fields 1]] getNet]
    }
    new {
      set net [[ord::get_db_block] findNet [lindex $fields 1]]
    }
    default {
      error "func_eco: no support for a [lindex $fields 0] reference"
    }
  }
  if {$net eq "NULL"} {
    error "func_eco: no net for $fields"
  }
  return $net
}

set new_cells {}
set start_inputs {}
set old_nets {}
set patched {}
set rewired 0
foreach line [read_list $::env(ECO_PATCH)] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line \t]
  switch [lindex $fields 0] {
    cell {
      lassign $fields - name master output net_name
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      set net [odb::dbNet_create $block $net_name]
      [$inst findITerm $output] connect $net
      lappend new_cells $inst
    }
    input {
      lassign $fields - name pin
      set iterm [[$block findInst $name] findITerm $pin]
      set net [reference [lrange $fields 3 end]]
      $iterm connect $net
      if {[lindex $fields 3] ne "new"} {
        lappend start_inputs [list $iterm $net]
      }
    }
    endpoint {
      lassign $fields - name pin
      set iterm [[db_inst $name] findITerm $pin]
      set net [reference [lrange $fields 3 end]]
      set old [$iterm getNet]
      lappend patched "[[db_inst $name] getName]/$pin"
      if {$old ne $net} {
        $iterm disconnect
        $iterm connect $net
        lappend old_nets $old
        incr rewired
      }
    }
    default {
      error "func_eco: unread patch line: $line"
    }
  }
}
puts "func_eco: [llength $new_cells] new cells, $rewired of [llength $patched] patched endpoints rewired"
write_list $phys_dir/patched_endpoints.txt $patched

# gates that drive nothing
set removed {}
set gone_nets {}
set queue $old_nets
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "" || [[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]} {
    continue
  }
  set outputs 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      incr outputs
    }
  }
  if {$outputs > 0} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend queue [$iterm getNet]
    }
  }
  lappend removed [$driver getName]
  lappend gone_nets [$net getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "func_eco: [llength $removed] cells removed that drove nothing"

# places beside the loads
# each new cell starts at the mean of its loads, the last cells of a cone
# first, and fill is taken out around it so that legalization finds room
set fills {}
foreach inst [$block getInsts] {
  if {[regexp $fill_pattern [[$inst getMaster] getName]]} {
    lappend fills $inst
  }
}
proc load_place {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set other [$load getInst]
      if {$other ne $inst && [$load isInputSignal] && [$other getPlacementStatus] ne "NONE"} {
        lassign [$other getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {$xs eq ""} {
    error "func_eco: [$inst getName] has no placed load"
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
foreach inst [lreverse $new_cells] {
  $inst setLocation {*}[load_place $inst]
  $inst setPlacementStatus PLACED
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc clear_fill {insts margin} {
  set boxes {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    lappend boxes [list [expr {$x - $width - $margin}] [expr {$y - $::row_height}] [expr {$x + 2 * $width + $margin}] [expr {$y + 2 * $::row_height}]]
  }
  set kept {}
  foreach fill $::fills {
    set box [$fill getBBox]
    set hit 0
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        set hit 1
        break
      }
    }
    if {$hit} {
      lappend ::taken_fill [list [$fill getName] [[$fill getMaster] getName] {*}[$fill getLocation] [$fill getOrient]]
      odb::dbInst_destroy $fill
    } else {
      lappend kept $fill
    }
  }
  set ::fills $kept
}
set taken_fill {}
clear_fill $new_cells [expr {1 * $dbu}]

proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
set movable [dict create]
foreach inst $new_cells {
  dict set movable [$inst getName] 1
}
global_connect
legalize

# inputs from the start's nets
# a start net that repair has split into a buffer tree is the same signal on
# every net of the tree, so each new input takes the net whose driver is
# nearest, which keeps the new wires short and the tree's root unloaded
proc tree_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && [lsearch -exact $nets $out] < 0} {
          lappend nets $out
        }
      }
    }
  }
  return $nets
}
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return ""
}
set tree_taps 0
foreach entry $start_inputs {
  lassign $entry iterm net
  lassign [[$iterm getInst] getLocation] x y
  set best $net
  set best_distance ""
  foreach candidate [tree_nets $net] {
    set place [driver_place $candidate]
    if {$place eq ""} {
      continue
    }
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best ne $net} {
    incr tree_taps
    $iterm disconnect
    $iterm connect $best
  }
}
puts "func_eco: [llength $start_inputs] inputs from start nets, $tree_taps of them on a buffer of the net's tree"

# repair on the start's extracted parasitics
# nets whose pins changed are left out of the start's SPEF and estimated from
# placement, as are the nets that repair adds. Only the new cells and their
# nets may change
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $net_sizes $name] || [dict get $net_sizes $name] != [llength [$net getITerms]]} {
    lappend changed_nets $name
  }
}
write_list $phys_dir/changed_nets.txt [concat $changed_nets $gone_nets]
exec awk -f flow/spef_without.awk $phys_dir/changed_nets.txt $start_dir/6_final.spef > $phys_dir/start_kept.spef

# coupling to a left-out net is dropped with a warning a capacitor
suppress_message STA 1650
set_flow_rc
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $phys_dir/start_kept.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
set_false_path -to [get_ports {tx0_* tx1_*}]
set_false_path -setup -from [get_ports scan_en]
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set_dont_touch [get_cells *]
unset_dont_touch [get_cells [dict keys $new_names]]
set patch_nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend patch_nets [sta::find_net [[$iterm getNet] getName]]
    }
  }
}
set_dont_touch [get_nets *]
unset_dont_touch $patch_nets
report_corner_slack func_eco_before
report_patched $patched

set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -cap_margin $::env(ECO_SLEW_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_pin_swap
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin 0
set_dont_use $dont_use_cells
report_corner_slack func_eco_after
report_patched $patched
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before_repair [$inst getName]]} {
    lappend repair_cells $inst
  }
}
puts "func_eco: [llength $repair_cells] cells added by repair"
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
if {$repair_cells ne ""} {
  clear_fill $repair_cells [expr {1 * $dbu}]
  foreach inst $repair_cells {
    dict set movable [$inst getName] 1
  }
  global_connect
  legalize
}

# fill back
# taken fill that overlaps no new cell goes back under its own name
set placed_boxes {}
foreach name [dict keys $movable] {
  set box [[$block findInst $name] getBBox]
  lappend placed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set removed_fill {}
foreach entry $taken_fill {
  lassign $entry name master x y orient
  set width [[$db findMaster $master] getWidth]
  set height [[$db findMaster $master] getHeight]
  set hit 0
  foreach area $placed_boxes {
    lassign $area x0 y0 x1 y1
    if {$x + $width > $x0 && $x < $x1 && $y + $height > $y0 && $y < $y1} {
      set hit 1
      break
    }
  }
  if {$hit} {
    lappend removed_fill $name
    continue
  }
  set fill [odb::dbInst_create $block [$db findMaster $master] $name]
  $fill setOrient $orient
  $fill setLocation $x $y
  $fill setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# changes against the start
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $name
  }
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
}
write_list $phys_dir/removed_cells.txt $removed
write_list $phys_dir/removed_fill.txt $removed_fill
write_list $phys_dir/resized_cells.txt $resized
puts "func_eco: [llength $removed] logic cells and [llength $removed_fill] fill cells removed, [llength $resized] resized, [llength $moved] moved"
if {$moved ne ""} {
  error "func_eco: start cells moved: [lrange $moved 0 9]"
}

# wires of every net whose pins changed
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $net_sizes $name] || [dict get $net_sizes $name] != [llength [$net getITerms]]} {
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
foreach inst $repair_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $rerouted [$net getName]] < 0} {
      lappend rerouted [$net getName]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
write_list $phys_dir/rerouted_nets.txt $rerouted
puts "func_eco: [llength $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_func_eco.rpt
write_db $phys_dir/5_1_patched.odb
