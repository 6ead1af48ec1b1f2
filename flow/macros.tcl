set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]

# clock port behind a pin
proc clock_source {iterm} {
  for {set level 0} {$level < 8} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set iterm $input
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# output ports within eight cells of a macro, by prefix
proc reached_ports {inst prefixes} {
  set counts [dict create]
  foreach prefix $prefixes {
    dict set counts $prefix 0
  }
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set seen [dict create]
  for {set level 0} {$level < 8} {incr level} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        foreach prefix $prefixes {
          if {[string match $prefix* [$bterm getName]]} {
            dict incr counts $prefix
          }
        }
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getInst] isBlock]} {
          continue
        }
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $counts
}

# snapped down to a site across and to 2.16 um up, where rows and M4 tracks
# meet, so that the macro stays inside the core with its pins on track
proc place_macro {inst x y orient} {
  global core_x0 core_y0
  set x [expr {$core_x0 + floor(($x - $core_x0) / 0.054 + 1e-6) * 0.054}]
  set y [expr {$core_y0 + floor(($y - $core_y0) / 2.16 + 1e-6) * 2.16}]
  place_inst -name [$inst getName] -location [list $x $y] -orientation $orient -status FIRM
}

proc box_um {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc channel_blockage {x0 y0 x1 y1 density} {
  global block dbu
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setMaxDensity $density
  $blockage setSoft
}

# find the macros
# elastic buffers by their lane write clock, reorder buffers by the reply
# port that their read data reaches
set banks {}
set elastic_buffers [dict create]
set reorder_buffers [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    lappend banks [list [$inst getName] $inst]
  } elseif {$master eq "fakeregfile_64x64"} {
    set write_clock [clock_source [$inst findITerm wclk]]
    if {[regexp {^rx_lclk([01])$} $write_clock -> lane]} {
      dict set elastic_buffers $lane $inst
    } else {
      set reach [reached_ports $inst {tx0_ tx1_ lp_rsp_}]
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $reach] 0]
      set source [dict get {tx0_ lane0 tx1_ lane1 lp_rsp_ local} $best]
      if {[dict exists $reorder_buffers $source] || [dict get $reach $best] == 0} {
        error "reorder buffer [$inst getName] reaches no free reply port: $reach"
      }
      dict set reorder_buffers $source $inst
    }
  }
}
set banks [lmap entry [lsort -dictionary -index 0 $banks] {lindex $entry 1}]
if {[llength $banks] != 4 || [dict size $elastic_buffers] != 2 || [dict size $reorder_buffers] != 3} {
  error "expected 4 banks, 2 elastic buffers and 3 reorder buffers"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set regfile_master [[dict get $elastic_buffers 0] getMaster]
set regfile_width [expr {[$regfile_master getWidth] / double($dbu)}]
set regfile_height [expr {[$regfile_master getHeight] / double($dbu)}]

# bank array
# the west column is mirrored so that both columns have their pins on the
# bus channel, next to the allocator and crossbar
set channel_width 23.76
set row_gap 8.64
set west_x [expr {$centre_x - $channel_width / 2 - $bank_width}]
set east_x [expr {$centre_x + $channel_width / 2}]
set north_y [expr {$centre_y + $row_gap / 2}]
set south_y [expr {$centre_y - $row_gap / 2 - $bank_height}]
foreach inst $banks x [list $west_x $east_x $west_x $east_x] y [list $north_y $north_y $south_y $south_y] \
    orient {MY R0 MY R0} {
  place_macro $inst $x $y $orient
}

# lane macros
# the elastic buffers face east, because their read data starts the decode
# cycle of the front end while the write side has a whole lane cycle
set lane_strip 16.2
set lane_x [expr {$core_x0 + $lane_strip}]
set centre_gap 8.64
place_macro [dict get $reorder_buffers lane0] $lane_x [expr {$core_y1 - $regfile_height}] R0
place_macro [dict get $elastic_buffers 0] $lane_x [expr {$centre_y + $centre_gap / 2}] MY
place_macro [dict get $elastic_buffers 1] $lane_x [expr {$centre_y - $centre_gap / 2 - $regfile_height}] MY
place_macro [dict get $reorder_buffers lane1] $lane_x $core_y0 R0

# local reorder buffer, facing the lp_rsp pins
set local_x [expr {$core_x1 - $lane_strip - $regfile_width}]
set local_y [expr {$centre_y + ($core_y1 - $core_y0) / 8 - $regfile_height / 2}]
place_macro [dict get $reorder_buffers local] $local_x $local_y MY

# channel blockages
# soft, because the detailed placer leaves cells in a partial blockage
# unplaced, while the global placer still honours the density
lassign [box_um [dict get $reorder_buffers lane0]] lane_x0 rob0_y0 lane_x1 -
lassign [box_um [dict get $reorder_buffers lane1]] - - - rob1_y1
lassign [box_um [dict get $reorder_buffers local]] - - local_x1 -
channel_blockage $core_x0 $core_y0 $lane_x0 $core_y1 70
channel_blockage $local_x1 $core_y0 $core_x1 $core_y1 70
channel_blockage $lane_x0 $rob1_y1 $lane_x1 $rob0_y0 50

lassign [box_um [lindex $banks 0]] bank_x0 north_y0 - -
lassign [box_um [lindex $banks 3]] - - bank_x1 south_y1
channel_blockage $bank_x0 $south_y1 $bank_x1 $north_y0 50

# macro legality
# the flow stops here on a macro outside the core, off the manufacturing
# grid, overlapping another or left unfixed, so that no later stage builds on it
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set placed_macros [lsort [concat $banks [dict values $elastic_buffers] [dict values $reorder_buffers]]]
foreach inst $placed_macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  lassign [$inst getOrigin] origin_x origin_y
  if {$origin_x % $grid != 0 || $origin_y % $grid != 0} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  if {![$inst isFixed]} {
    error "macro [$inst getName] is not fixed"
  }
}
foreach first $placed_macros {
  foreach second $placed_macros {
    if {$first eq $second} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "macro legality: [llength $placed_macros] macros inside the core, on grid, fixed and apart"
