set failures 0

proc result {ok text} {
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

# flow settings
set config_file [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]
set config [dict create]
set handle [open $config_file]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*)$} $line -> key value]} {
    error "$config_file: cannot read '$line'"
  }
  dict set config $key [string trim $value]
}
close $handle

proc setting {key} {
  if {![dict exists $::config $key]} {
    error "$::config_file sets no $key"
  }
  return [dict get $::config $key]
}

set layers {M1 M2 M3 M4 M5 M6 M7}
result [expr {[setting CORE_UTILIZATION] == 0.52}] "target utilization [setting CORE_UTILIZATION] is 0.52"
result [expr {[setting CORE_ASPECT_RATIO] == 1.2}] "aspect ratio [setting CORE_ASPECT_RATIO] is 1.2"
result [expr {[setting MAX_ROUTING_LAYER] eq "M7"}] "top routing layer [setting MAX_ROUTING_LAYER] is M7"
result [expr {[setting MIN_ROUTING_LAYER] in $layers}] "bottom routing layer [setting MIN_ROUTING_LAYER] lies in M1 to M7"

# database units are nanometres in this kit
proc um {value} {
  return [expr {$value / 1000.0}]
}

proc is_tap {inst} {
  set master [$inst getMaster]
  return [expr {[$master isEndCap] || [string match TAPCELL* [$master getName]]}]
}

# utilization at the floorplan
set floorplan_db [odb::dbDatabase_create]
if {[odb::read_db $floorplan_db $::env(FLOORPLAN_DB)] eq "NULL"} {
  error "cannot read $::env(FLOORPLAN_DB)"
}
set block [[$floorplan_db getChip] getBlock]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set used 0.0
foreach inst [$block getInsts] {
  if {![is_tap $inst]} {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100 * $used / ($core_width * $core_height)}]
result [expr {abs($utilization - 52) <= 1}] [format "utilization at the floorplan %.2f%% is within a point of 52%%" $utilization]
result [expr {abs($core_height / $core_width - 1.2) <= 0.03}] \
  [format "core %.2f by %.2f um has a height of 1.2 widths" $core_width $core_height]

# the placed design
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
if {[$block getDbUnitsPerMicron] != 1000} {
  error "database units are not nanometres"
}
set core [$block getCoreArea]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set centre_x [um [expr {([$core xMin] + [$core xMax]) / 2}]]

source flow/scan_chains.tcl

# macros, keep-outs and orientation
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
result [expr {[llength $macros] == 9}] "[llength $macros] macros placed, 9 expected"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"

  set crossing 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$box xMin] - 1000 && [$row_box xMin] < [$box xMax] + 1000 &&
        [$row_box yMax] > [$box yMin] - 1000 && [$row_box yMin] < [$box yMax] + 1000} {
      incr crossing
    }
  }
  result [expr {$crossing == 0}] "$name has a keep-out of at least 1 um free of rows"

  foreach {gap side} [list [expr {$x0 - [um [$core xMin]]}] west [expr {[um [$core xMax]] - $x1}] east \
      [expr {[um [$box yMin]] - [um [$core yMin]]}] south [expr {[um [$core yMax]] - [um [$box yMax]]}] north] {
    # a gap narrower than the keep-out holds no row, so it counts as flush
    result [expr {$gap < 1.08 || $gap >= 5.0}] [format "%s is flush with the %s core edge or 5 um from it (%.2f um)" $name $side $gap]
  }

  set orient [$inst getOrient]
  set pin_side [dict get {R0 west MY east} $orient]
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set wanted [expr {($x0 + $x1) / 2 < $centre_x ? "east" : "west"}]
    set role "bank"
  } elseif {[string match rx_lclk* [clock_root [$inst findITerm wclk]]]} {
    set wanted east
    set role "elastic buffer"
  } else {
    set wanted [expr {($x0 + $x1) / 2 < $centre_x ? "west" : "east"}]
    set role "reorder buffer"
  }
  result [expr {$pin_side eq $wanted}] "$role $name ($orient) has its pins on the $pin_side side, $wanted wanted"
}

# channels between macros and towards the core edge
proc covered {x0 y0 x1 y1} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {[um [$box xMin]] <= $x0 + 0.01 && [um [$box xMax]] >= $x1 - 0.01 &&
        [um [$box yMin]] <= $y0 + 0.01 && [um [$box yMax]] >= $y1 - 0.01 && [$blockage getMaxDensity] < 100} {
      return 1
    }
  }
  return 0
}
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$b yMin] < [$a yMax] || [$b xMax] <= [$a xMin] || [$b xMin] >= [$a xMax]} {
      continue
    }
    set gap [um [expr {[$b yMin] - [$a yMax]}]]
    if {$gap < 20} {
      set x0 [um [expr {max([$a xMin], [$b xMin])}]]
      set x1 [um [expr {min([$a xMax], [$b xMax])}]]
      result [covered $x0 [um [$a yMax]] $x1 [um [$b yMin]]] \
        [format "the %.1f um channel above %s is held open by a blockage" $gap [$first getName]]
    }
  }
}
set west_edge [lmap inst $macros {expr {[um [[$inst getBBox] xMin]] - [um [$core xMin]] < 20 ? [um [[$inst getBBox] xMin]] : [continue]}}]
set east_edge [lmap inst $macros {expr {[um [$core xMax]] - [um [[$inst getBBox] xMax]] < 20 ? [um [[$inst getBBox] xMax]] : [continue]}}]
result [covered [um [$core xMin]] [um [$core yMin]] [tcl::mathfunc::min {*}$west_edge] [um [$core yMax]]] \
  "the strip between the west macros and the core edge is held open by a blockage"
result [covered [tcl::mathfunc::max {*}$east_edge] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] \
  "the strip between the east macros and the core edge is held open by a blockage"

# pins on their sides
proc pin_place {bterm} {
  global die_width die_height
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return ""
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[um [$box xMin]] < 0.01} {
    return [list west $x $y]
  } elseif {[um [$box xMax]] > $die_width - 0.01} {
    return [list east $x $y]
  } elseif {[um [$box yMin]] < 0.01} {
    return [list south $x $y]
  } elseif {[um [$box yMax]] > $die_height - 0.01} {
    return [list north $x $y]
  }
  return [list inside $x $y]
}

set rules {
  {^(rx0_|tx0_|rx_lclk0$|rx_lrst0_n$|tx_fclk0$)} west upper
  {^(rx1_|tx1_|rx_lclk1$|rx_lrst1_n$|tx_fclk1$)} west lower
  {^(lp_|reg_|scan_|core_clk$|core_rst_n$)} east any
  {^bus_in\[} north middle
  {^bus_out\[} south middle
}
set misplaced {}
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set rule_found 0
  foreach {pattern edge span} $rules {
    if {![regexp $pattern $name]} {
      continue
    }
    set rule_found 1
    incr count
    lassign [pin_place $bterm] side x y
    set ok [expr {$side eq $edge}]
    switch $span {
      upper {set ok [expr {$ok && $y >= $die_height / 2}]}
      lower {set ok [expr {$ok && $y <= $die_height / 2}]}
      middle {set ok [expr {$ok && $x >= $die_width / 3 && $x <= 2 * $die_width / 3}]}
    }
    if {!$ok} {
      lappend misplaced $name
    }
  }
  if {!$rule_found} {
    lappend misplaced $name
  }
}
result [expr {[llength $misplaced] == 0}] "$count ports on their edges[expr {[llength $misplaced] ? ", misplaced: [join [lrange $misplaced 0 9] {, }]" : ""}]"

# supply pins and layers
set top_ok 1
set supply_pin_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $::layers} {
        set top_ok 0
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set supply_pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
result $top_ok "supply wires stay within M1 to M7"
result [expr {[dict keys $supply_pin_layers] eq "M7"}] "supply pins are on M7 ([dict keys $supply_pin_layers])"

# next scan flop or scan_out port on a net, past buffers, inverters and
# hold delay cells
proc next_in_chain {net} {
  set nets [list $net]
  for {set level 0} {$level < 16 && $nets ne ""} {incr level} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return $bterm
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[regexp {^(BUF|INV|HB[1-4]x)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

# first synchronizer stages from the rtl
# they are found by name, bit 0 of the wrappers' stage register, because the
# synchronous reset of sync_bit puts a gate before that flop's D pin, which
# hides the other clock's register from a walk over buffers
set wrappers {}
set shifting {}
foreach file [lsort [glob rtl/*.sv]] {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {[regexp {module\s+(sync_bit|reset_sync)\M} $text -> module] &&
      [regexp {stage\s*<=\s*\{\s*stage\[[^\]]+\]\s*,\s*\w+\s*\}} $text]} {
    lappend shifting $module
  }
  foreach {match name} [regexp -all -inline -line {^\s*(?:sync_bit|reset_sync)\s+(?:#\s*\(.*\)\s*)?(\w+)\s*\(} $text] {
    lappend wrappers $name
  }
}
set wrappers [lsort -unique $wrappers]
set first_stages [dict create]
set unmatched $wrappers
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {(?:^|\.)(\w+)\.stage\[0\](?:\$|$)} $name -> wrapper] && $wrapper in $wrappers} {
    dict set first_stages $inst 1
    set unmatched [lsearch -all -inline -not -exact $unmatched $wrapper]
  }
}
result [expr {[lsort $shifting] eq {reset_sync sync_bit} && [llength $wrappers] > 0 && $unmatched eq ""}] \
  "[dict size $first_stages] first synchronizer stages under the [llength $wrappers] synchronizer instance names of the RTL[expr {$unmatched ne "" ? ", none for [join $unmatched {, }]" : ""}]"

# scan chains
set on_chain [dict create]
set lengths {}
for {set index 0} {$index < 10} {incr index} {
  set port [$block findBTerm scan_in\[$index\]]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set wrong_clock 0
  set last ""
  set ended 0
  while {$net ne "NULL" && $length <= 20000} {
    set next [next_in_chain $net]
    if {$next eq ""} {
      break
    }
    if {[string match *BTerm* $next]} {
      set ended [expr {[$next getName] eq "scan_out\[$index\]"}]
      break
    }
    if {[dict exists $on_chain $next]} {
      break
    }
    dict set on_chain $next $index
    if {[clock_root [$next findITerm CLK]] ne [lindex $chain_clocks $index]} {
      incr wrong_clock
    }
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths $length
  result [expr {$ended && $length > 0}] "chain $index runs from scan_in\[$index\] through $length flops to scan_out\[$index\]"
  result [expr {$wrong_clock == 0}] "chain $index holds only [lindex $chain_clocks $index] flops ($wrong_clock others)"
  set tail [expr {!$ended ? "scan_out not reached" : $last eq "" ? "no flop" : [string map {\\ {}} [$last getName]]}]
  result [expr {$ended && $last ne "" && ![dict exists $first_stages $last]}] \
    "chain $index does not end on a first synchronizer stage ($tail)"
}
set core_lengths [lrange $lengths 2 end]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
result [expr {$spread <= 1}] "core chains are balanced ($core_lengths)"

set unchained 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $on_chain $inst]} {
    incr unchained
  }
  if {[regexp {^DFF} $master]} {
    incr plain
  }
}
result [expr {$unchained == 0}] "every scan flop is on a chain ($unchained are not)"
result [expr {$plain == 0}] "no flip-flop is left without scan ($plain are)"

puts "$failures failed"
if {$failures > 0} {
  exit 1
}
