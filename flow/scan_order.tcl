source flow/scan_chains.tcl

# chains again in clock tree order
# stitched by location before the tree, neighbours in a chain hung on
# different leaves, and the skew and the derated uncommon tree between them
# became hold to repair in shift. Each domain's flops are now taken in a walk
# of its tree, every branch and every leaf in order of rising arrival, so that
# neighbours share a leaf and each link between leaves runs from the latest
# flop of one to the earliest of the next. The core walk is cut into eight
# chains of equal length
proc tree_walk {net arrivals visited} {
  upvar $visited seen
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops [list [dict get $arrivals $inst] $inst]
      }
      continue
    }
    if {![regexp {^(BUF|INV|CKINV|ICG)} [$master getName]] || [dict exists $seen $inst]} {
      continue
    }
    dict set seen $inst 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set branch [tree_walk [$output getNet] $arrivals seen]
        if {$branch ne ""} {
          lappend branches $branch
        }
      }
    }
  }
  if {$flops ne ""} {
    lappend branches [list [leaf_order $flops] [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 0}]] / [llength $flops]}]]
  }
  if {$branches eq ""} {
    return ""
  }
  set order {}
  set sum 0.0
  foreach branch [lsort -real -index 1 $branches] {
    lassign $branch insts mean
    lappend order {*}$insts
    set sum [expr {$sum + $mean * [llength $insts]}]
  }
  return [list $order [expr {$sum / [llength $order]}]]
}

# flops of one leaf net from the earliest to the latest, in nearest-neighbour
# order between those two ends, to keep the leaf's wires short
proc leaf_order {flops} {
  set flops [lsort -real -index 0 $flops]
  set last [lindex $flops end 1]
  set current [lindex $flops 0 1]
  set left [lmap flop [lrange $flops 1 end-1] {lindex $flop 1}]
  set order [list $current]
  while {$left ne ""} {
    lassign [$current getLocation] x y
    set best 0
    set best_distance 1e30
    set index 0
    foreach inst $left {
      lassign [$inst getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set current [lindex $left $best]
    lappend order $current
    set left [lreplace $left $best $best]
  }
  if {$last ne [lindex $order 0]} {
    lappend order $last
  }
  return $order
}

# net that feeds the first scan input of a chain, past the port buffer
proc chain_head {index} {
  set net [[[ord::get_db_block] findBTerm scan_in\[$index\]] getNet]
  for {set level 0} {$level < 4} {incr level} {
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      break
    }
    set net [[$buffer findITerm Y] getNet]
  }
  error "scan_in\[$index\] reaches no scan input"
}

# scan_out on a net and buffer of its own
# repair can leave functional loads on the net of the scan_out port, which
# still carries the old last flop, so the port moves to a new net driven
# from the new last flop, and the old net keeps its loads under a new name
proc move_scan_out {index last_net} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_out\[$index\]]
  set old_net [$port getNet]
  $port disconnect
  $old_net rename scan_chain${index}_old_out
  set net [odb::dbNet_create $block scan_out\[$index\]]
  $port connect $net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$index]
  [$buffer findITerm A] connect $last_net
  [$buffer findITerm Y] connect $net
  lassign [$port getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [$old_net getName]
}

# buffers and nets left without a load after the chains moved, and the
# number of buffers removed. Each buffer goes before its net, so that the
# timer never holds a pin of a net that is gone
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  set inputs {}
  set removed 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend inputs [[[$inst findITerm A] getNet] getName]
      odb::dbInst_destroy $inst
      incr removed
    } else {
      $iterm disconnect
    }
  }
  odb::dbNet_destroy $net
  foreach name $inputs {
    set input [[ord::get_db_block] findNet $name]
    if {$input ne "NULL"} {
      incr removed [remove_unloaded $input]
    }
  }
  return $removed
}

# first synchronizer stage, also behind the gate of a synchronous reset
# first_sync_stage looks at the flop that drives D only, and so misses the
# stages whose reset gates their input
proc ends_on_sync {inst} {
  if {[first_sync_stage $inst]} {
    return 1
  }
  set gate [data_driver [[$inst findITerm D] getNet]]
  if {$gate eq "" || [string match *BTerm* $gate] || [[$gate getMaster] isSequential]} {
    return 0
  }
  set clock [clock_root [$inst findITerm CLK]]
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [data_driver [$iterm getNet]]
    if {$driver eq "" || [string match *BTerm* $driver]} {
      continue
    }
    set driver_clock [$driver findITerm CLK]
    if {$driver_clock ne "NULL" && [[$driver getMaster] isSequential] && ![[$driver getMaster] isBlock]
        && [clock_root $driver_clock] ne $clock} {
      return 1
    }
  }
  return 0
}

proc reorder_scan_chains {} {
  global chain_clocks
  set block [ord::get_db_block]
  set arrivals [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set arrivals [[sta::sta_to_db_pin $pin] getInst] [dict get $corners fast]
    }
  }

  set walks [dict create]
  foreach clock [lsort -unique $chain_clocks] {
    set seen [dict create]
    dict set walks $clock [lindex [tree_walk [[$block findBTerm $clock] getNet] $arrivals seen] 0]
  }
  set flop_count 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flop_count
    }
  }
  set walked [tcl::mathop::+ {*}[lmap {clock order} $walks {llength $order}]]
  if {$walked != $flop_count} {
    error "the clock trees reach $walked of $flop_count scan flops"
  }

  set core [dict get $walks core_clk]
  set core_count [llength $core]
  set core_chains [expr {[llength $chain_clocks] - 2}]
  set chains [list [dict get $walks rx_lclk0] [dict get $walks rx_lclk1]]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $core_count / $core_chains}]
    set last [expr {($chain + 1) * $core_count / $core_chains - 1}]
    lappend chains [lrange $core $first $last]
  }

  # core pieces go to the ports nearest their flops, by height
  set pieces {}
  foreach order [lrange $chains 2 end] {
    set sum 0
    foreach inst $order {
      incr sum [lindex [$inst getLocation] 1]
    }
    lappend pieces [list [expr {$sum / [llength $order]}] $order]
  }
  set ports {}
  for {set index 2} {$index < [llength $chain_clocks]} {incr index} {
    lassign [[$block findBTerm scan_in\[$index\]] getFirstPinLocation] found x y
    lappend ports [list $y $index]
  }
  foreach piece [lsort -integer -index 0 $pieces] port [lsort -integer -index 0 $ports] {
    lset chains [lindex $port 1] [lindex $piece 1]
  }

  set heads {}
  for {set index 0} {$index < [llength $chains]} {incr index} {
    lappend heads [chain_head $index]
  }

  set touched {}
  set index 0
  foreach order $chains head $heads {
    # no chain may end on a first synchronizer stage, which scan_out would
    # then expose
    set position [expr {[llength $order] - 1}]
    while {$position > 0 && [ends_on_sync [lindex $order $position]]} {
      incr position -1
    }
    set tail [lindex $order $position]
    set order [concat [lreplace $order $position $position] [list $tail]]

    set previous $head
    foreach flop $order {
      set scan_input [$flop findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        lappend touched [[$scan_input getNet] getName]
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_chain${index}_[$flop getId]]
        [$flop findITerm QN] connect $previous
      }
    }
    lappend touched [move_scan_out $index $previous]
    puts "scan: chain $index on [lindex $chain_clocks $index] in tree order, [llength $order] flops"
    incr index
  }

  set removed 0
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    incr removed [remove_unloaded $net]
  }
  puts "scan: $removed cells left without a load removed"
}

# scan input hold in the smallest delay cell
# repair_timing puts the one cell of best delay per area, HB4, on every
# endpoint, while most scan links miss by a few ps. Each scan input that
# misses gets an HB1 beside its flop, grown a size at a time while it still
# misses, and a second cell only past HB4. A scan input has a shift period of
# setup room, so only hold is judged
proc repair_scan_hold {margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sizes [lmap size {1 2 3 4} {$db findMaster HB${size}xp67_ASAP7_75t_R}]
  set flops [lmap inst [$block getInsts] {
    expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}
  }]
  set last_cell [dict create]
  set added 0
  for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd min
    set missing {}
    foreach flop $flops {
      set slack [get_property [get_pins [$flop getName]/SI] slack_min]
      if {$slack < $margin} {
        lappend missing $flop
      }
    }
    puts "scan: hold round $round, [llength $missing] scan inputs under $margin ps"
    if {$missing eq ""} {
      break
    }
    foreach flop $missing {
      if {[dict exists $last_cell $flop]} {
        lassign [dict get $last_cell $flop] cell size
        if {$size < 3} {
          incr size
          $cell swapMaster [lindex $sizes $size]
          dict set last_cell $flop [list $cell $size]
          continue
        }
      }
      set scan_input [$flop findITerm SI]
      set net [$scan_input getNet]
      set cell [odb::dbInst_create $block [lindex $sizes 0] scan_hold_$added]
      set delayed [odb::dbNet_create $block scan_hold_net_$added]
      $scan_input disconnect
      $scan_input connect $delayed
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $delayed
      $cell setLocation {*}[$flop getLocation]
      $cell setPlacementStatus PLACED
      dict set last_cell $flop [list $cell 0]
      incr added
    }
  }
  puts "scan: $added delay cells on scan inputs"
}
