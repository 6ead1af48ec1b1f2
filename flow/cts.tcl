source flow/common.tcl
source flow/scan_order.tcl

read_db $phys_dir/3_place.odb
read_sdc $::env(SDC_FUNC)
set_flow_rc
set_dont_use $dont_use_cells
set db [ord::get_db]
set block [ord::get_db_block]

# driver instance of a net, or "" for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# a buffer or inverter whose output reaches no pin or port is removed with
# its net, and so is the one before it once that has lost its last load
proc remove_unloaded_branch {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      break
    }
    set feed [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $feed
  }
  return $removed
}

# the leaf net whose registers lie nearest a point
proc nearest_leaf_net {clock x y} {
  set best ""
  set best_distance 1e30
  dict for {name root} $::leaf_roots {
    if {$root ne $clock} {
      continue
    }
    set net [[ord::get_db_block] findNet $name]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# leaf nets and the clock port above each
proc find_leaf_nets {} {
  set ::leaf_roots [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers == 0} {
      continue
    }
    set root ""
    set upstream $net
    for {set level 0} {$level < 32 && $root eq ""} {incr level} {
      foreach bterm [$upstream getBTerms] {
        set root [$bterm getName]
      }
      set upper [net_driver $upstream]
      if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]]} {
        break
      }
      set upstream [[$upper findITerm A] getNet]
    }
    if {$root ne ""} {
      $net setSigType CLOCK
      dict set ::leaf_roots [$net getName] $root
    }
  }
}

# scan port buffers
# buffer_ports ran before the chains were stitched, so the scan ports that
# reach a flop directly get their buffer here
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {!$direct} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master portbuf_$name]
  if {[$bterm getIoType] eq "INPUT"} {
    set inner_net [odb::dbNet_create $block port_$name]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner_net
  } else {
    set port_net [odb::dbNet_create $block [$bterm getName]]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan: buffer on [$bterm getName]"
}

# macro clock pins off the tree
# the tree builder gives macros a tree of their own, which clocked them well
# ahead of the registers that drive them, so they are hung on the nearest
# register leaf after the tree instead
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      set net [$iterm getNet]
      set root [lindex [$net getBTerms] 0]
      lappend macro_clocks [list $iterm [$root getName]]
      $iterm disconnect
    }
  }
}

# core and lane trees
# LVT buffers throughout, so that the tree counts nothing against the SLVT
# share, and no non-default rule, because repair after the tree stopped on
# ODB-0445 with one
set_routing_layers -clock M5-M6 -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -balance_levels \
  -repair_clock_nets \
  -apply_ndr none

# macro clock pins onto the register tree
# a macro clock pin loads as much as fifty register clock pins, so each gets
# a leaf buffer of its own beside the nearest leaf, fed from the same net
find_leaf_nets
foreach entry $macro_clocks {
  lassign $entry iterm clock
  lassign [$iterm getAvgXY] found x y
  set leaf [nearest_leaf_net $clock $x $y]
  set leaf_buffer [net_driver $leaf]
  set feed [[$leaf_buffer findITerm A] getNet]
  set name [[$iterm getInst] getName]_[[$iterm getMTerm] getName]
  regsub -all {[^A-Za-z0-9_]} $name _ name
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  puts "tree: $name beside [$leaf_buffer getName]"
}

# leaf buffer sizes
# the tree builder drives every leaf with its characterization buffers,
# BUFx8 to BUFx16f, though a leaf below a clock gate holds 6 to 24 registers
# within a few microns: in the tree of d19e0c9 the 623 core_clk leaves took
# 165 um2 of the 228 um2 of clock buffers. Each core_clk leaf buffer now
# starts at BUFx3 and grows one size a round until its slowest clock pin's
# slew at SS is within CTS_LEAF_SLEW_PS. On the tree of d19e0c9 this left the
# mean register arrival at SS 1.7 ps later and its spread unchanged, and took
# 82 um2 off the clock buffers. The lane trees keep their buffers, since
# their skew limit is 25 ps
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set leaf_sizes {}
foreach size {BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx12f BUFx16f} {
  lappend leaf_sizes [$db findMaster ${size}_ASAP7_75t_L]
}
set leaf_buffers [dict create]
foreach pin [dict keys [dict get [::clock_arrival::latencies {}] core_clk]] {
  set net [sta::sta_to_db_net [$pin net]]
  set driver [net_driver $net]
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    dict set leaf_buffers [$net getName] [list $driver 0]
  }
}
dict for {name entry} $leaf_buffers {
  [lindex $entry 0] swapMaster [lindex $leaf_sizes 0]
}
for {set round 0} {$round < [llength $leaf_sizes]} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set leaf_slews [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set net [sta::sta_to_db_net [$pin net]]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![dict exists $leaf_slews [$net getName]] || [dict get $leaf_slews [$net getName]] < $slew} {
      dict set leaf_slews [$net getName] $slew
    }
  }
  set grown 0
  dict for {name entry} $leaf_buffers {
    lassign $entry driver size
    if {[dict get $leaf_slews $name] > $::env(CTS_LEAF_SLEW_PS) && $size < [llength $leaf_sizes] - 1} {
      incr size
      $driver swapMaster [lindex $leaf_sizes $size]
      dict set leaf_buffers $name [list $driver $size]
      incr grown
    }
  }
  if {$grown == 0} {
    break
  }
}
set counts [dict create]
dict for {name entry} $leaf_buffers {
  dict incr counts [[[lindex $entry 0] getMaster] getName]
}
puts "tree: [dict size $leaf_buffers] core_clk leaf buffers sized in $round rounds: $counts"

# transmit leaves and forwarded clock branches
# the tree spread a lane's transmit flops over leaves up to 45 ps apart,
# which the 84 ps window at the pins can't take, so each lane's transmit
# flops and its clock_forward buffer share one strong leaf, and only the
# branch and the data paths differ past it. The leaf is fed two levels up,
# because its long wire put the flops 30 ps after the mean one level up
foreach lane {0 1} {
  set counts [dict create]
  set clock_pins {}
  foreach pin [get_pins -of_objects [get_cells [get_fanin -to [get_ports tx${lane}_*] -startpoints_only -only_cells]] -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      dict incr counts [[$iterm getNet] getName]
      lappend clock_pins [list {*}[[$iterm getInst] getLocation] $iterm]
    }
  }
  set old_leaf [$block findNet [lindex [lsort -integer -stride 2 -index 1 -decreasing $counts] 0]]
  set feed [[[net_driver $old_leaf] findITerm A] getNet]
  set feed [[[net_driver $feed] findITerm A] getNet]

  set sum_x 0
  set sum_y 0
  foreach entry $clock_pins {
    lassign $entry x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $clock_pins]}]
  set y [expr {$sum_y / [llength $clock_pins]}]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] clkbuf_tx$lane]
  set leaf [odb::dbNet_create $block clknet_tx$lane]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $leaf
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach entry $clock_pins {
    set iterm [lindex $entry 2]
    $iterm disconnect
    $iterm connect $leaf
  }

  # leaves left with no load, with the buffers that fed only them
  foreach name [dict keys $counts] {
    remove_unloaded_branch [$block findNet $name]
  }

  set forward [$block findInst "g_lane\\\[$lane\\\].u_tx.u_clock_forward.u_buffer"]
  [$forward findITerm A] disconnect
  [$forward findITerm A] connect $leaf
  $forward setLocation $x $y
  $forward setPlacementStatus PLACED
  puts "tree: lane $lane, [llength $clock_pins] transmit flops and tx_fclk$lane on one leaf from [$feed getName]"
}

# clock buffers that drive nothing
# the tree builder balances a leaf with a chain of delay buffers ahead of it,
# and a leaf emptied above keeps that chain: in the flow of 2bb2133 two chains
# of 14 BUFx16f each toggled in every cycle with no load (0.26 mW of the
# workload's power in signoff-2bb2133). Every buffer or inverter left driving
# no pin is removed here, up the chain, and counted
set unloaded 0
set names {}
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    lappend names [$net getName]
  }
}
foreach name $names {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    incr unloaded [remove_unloaded_branch $net]
  }
}
puts "tree: $unloaded buffers without a load removed"

# legal places for the new leaf and branch buffers
detailed_placement

# timing on the built tree
# the port budgets are set against the mean register arrival, so the
# constraints are read again once the tree exists
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement



# offset of the transmit data against the forwarded edge at the pins
# a generated clock's latency mixes the corners in one session, so the
# forwarded edge is read at the last branch buffer, where it is still
# core_clk, and the pessimism of the shared tree is taken off by hand
proc arrival_range {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ $corner \\S+ core_clk \\^" [$path tag]]} {
          lappend times [expr {[$path arrival] * 1e12}]
        }
      }
      $paths finish
    }
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc transmit_window {lane feed} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm tx_fclk$lane] getNet]
  set clock_pin [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == output"]
  set common_pin [get_pins -of_objects [get_nets $feed] -filter "direction == output"]
  set data_pins [lmap port [get_ports tx${lane}_*] {sta::get_port_pin_error port $port}]
  set result {}
  foreach corner {slow fast} {
    lassign [arrival_range $clock_pin $corner] clock_early clock_late
    lassign [arrival_range $common_pin $corner] common_early common_late
    set pessimism [expr {$common_late - $common_early}]
    set data_early 1e30
    set data_late -1e30
    foreach pin $data_pins {
      lassign [arrival_range $pin $corner] early late
      set data_early [expr {min($data_early, $early)}]
      set data_late [expr {max($data_late, $late)}]
    }
    lappend result $corner [list [expr {$data_early - $clock_late + $pessimism}] [expr {$data_late - $clock_early - $pessimism}]]
  }
  return $result
}

# forwarded branch delay
# buffers go between the clock_forward cell and the pin until the data sits
# in the middle of the window (-52 to +32 ps after uncertainty) at both
# corners, one buffer moving it by about 25 ps
sta::worst_slack_cmd max
foreach lane {0 1} {
  set forward [$block findInst "g_lane\\\[$lane\\\].u_tx.u_clock_forward.u_buffer"]
  set master [$forward getMaster]
  for {set added 0} {$added <= 12} {incr added} {
    set margin_early 1e30
    set margin_late 1e30
    dict for {corner range} [transmit_window $lane clknet_tx$lane] {
      lassign $range early late
      puts [format "transmit lane %d, %d branch buffers, %s: data %.1f to %.1f ps from the forwarded edge" $lane $added $corner $early $late]
      set margin_early [expr {min($margin_early, $early + 52)}]
      set margin_late [expr {min($margin_late, 32 - $late)}]
    }
    if {$margin_early - $margin_late < 25 || $added == 12} {
      break
    }
    set output [[$forward findITerm Y] getNet]
    set buffer [odb::dbInst_create $block $master clkbuf_fclk${lane}_$added]
    set net [odb::dbNet_create $block clknet_fclk${lane}_$added]
    $net setSigType CLOCK
    [$forward findITerm Y] disconnect
    [$forward findITerm Y] connect $net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [$forward getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set forward $buffer
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }

  # last branch buffer sized to center the data
  # a whole buffer moves the data by 25 ps, and the last one's size moves it
  # by a few, which evens out the late and early margins
  if {$added == 0} {
    continue
  }
  set best_margin -1e30
  foreach size {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
    $forward swapMaster [$db findMaster $size]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set margin 1e30
    dict for {corner range} [transmit_window $lane clknet_tx$lane] {
      lassign $range early late
      set margin [expr {min($margin, $early + 52, 32 - $late)}]
    }
    puts [format "transmit lane %d, last branch buffer %s: %.1f ps of margin" $lane $size $margin]
    if {$margin > $best_margin} {
      set best_margin $margin
      set best_size $size
    }
  }
  $forward swapMaster [$db findMaster $best_size]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

write_db $phys_dir/4_1_tree.odb

# receive capture delay cells
# repair delayed single capture bits for hold and spread the data-to-clock
# arrival across a lane by 70 ps, so the bits are evened out first. Every bit
# that arrives over 12 ps before the lane's latest gets a delay cell beside
# its flop, grown one size at a time, which also meets their hold
set delay_cells {}
foreach size {1 2 3 4} {
  lappend delay_cells [$db findMaster HB${size}xp67_ASAP7_75t_R]
}
foreach lane {0 1} {
  set delays [dict create]
  for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    set slacks {}
    foreach path [find_timing_paths -from [get_ports rx${lane}_*] -path_delay min -corner slow -group_path_count 1000 -endpoint_path_count 1] {
      lappend slacks [list [get_property $path slack] [sta::sta_to_db_pin [get_property $path endpoint]]]
    }
    set latest [tcl::mathfunc::max {*}[lmap entry $slacks {lindex $entry 0}]]
    set early [lmap entry $slacks {expr {[lindex $entry 0] < $latest - 12 ? [lindex $entry 1] : [continue]}}]
    if {$early eq ""} {
      break
    }
    foreach iterm $early {
      if {![dict exists $delays $iterm]} {
        set index [dict size $delays]
        set delay [odb::dbInst_create $block [lindex $delay_cells 0] rx${lane}_delay_$index]
        set net [odb::dbNet_create $block rx${lane}_delayed_$index]
        set data [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        [$delay findITerm A] connect $data
        [$delay findITerm Y] connect $net
        $delay setLocation {*}[[$iterm getInst] getLocation]
        $delay setPlacementStatus PLACED
        dict set delays $iterm [list $delay 0]
      } else {
        lassign [dict get $delays $iterm] delay size
        if {$size < 3} {
          incr size
          $delay swapMaster [lindex $delay_cells $size]
          dict set delays $iterm [list $delay $size]
        }
      }
    }
  }
  puts "tree: lane $lane, [dict size $delays] capture flops behind delay cells"
}
detailed_placement
estimate_parasitics -placement

# early registers
# a few registers hang on upper tree levels, well ahead of the rest, and get
# a buffer of their own to keep the skew within 80 ps
set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set slow_times [lmap {pin corners} $arrivals {dict get $corners slow}]
set mean [expr {[tcl::mathop::+ {*}$slow_times] / [llength $slow_times]}]
set early [dict create]
dict for {pin corners} $arrivals {
  if {[dict get $corners slow] < $mean - 35e-12} {
    dict lappend early [sta::sta_to_db_net [$pin net]] $pin
  }
}
set index 0
dict for {early_net pins} $early {
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] clkbuf_early_$index]
  set net [odb::dbNet_create $block clknet_early_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $early_net
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
  puts "tree: [llength $pins] early registers on [$early_net getName] delayed"
  incr index
}

# late registers
# a few registers sit far from the buffer that the tree gave them and come
# over 35 ps after the mean, so each moves to the nearest net below the same
# clock gate whose registers arrive near the mean
proc gate_net {net} {
  for {set level 0} {$level < 32} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set net_times [dict create]
dict for {pin corners} $arrivals {
  dict lappend net_times [sta::sta_to_db_net [$pin net]] [dict get $corners slow]
}
set on_time [dict create]
dict for {net times} $net_times {
  set net_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  if {abs($net_mean - $mean) < 15e-12} {
    dict lappend on_time [gate_net $net] $net
  }
}
dict for {pin corners} $arrivals {
  if {[dict get $corners slow] < $mean + 35e-12} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set gate [gate_net [$iterm getNet]]
  if {![dict exists $on_time $gate]} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance 1e30
  foreach net [dict get $on_time $gate] {
    lassign [[net_driver $net] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  puts "tree: [[$iterm getInst] getName] moved from [[$iterm getNet] getName] to [$best getName]"
  $iterm disconnect
  $iterm connect $best
}

# long leaves
# clock gate leaves of eight spread registers reached 71 ps of clock slew at
# TT on the routed block, against a limit of 60, so each leaf whose slowest
# clock pin passes 45 ps here is split, the far half of its registers taking
# a second buffer of the same size beside them, in two rounds
set index 0
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set slow_leaves [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] > 45} {
      dict set slow_leaves [sta::sta_to_db_net [$pin net]] 1
    }
  }
  foreach net [dict keys $slow_leaves] {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set sinks [lsort -integer -index 0 -decreasing [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm
    }]]
    set far [lrange $sinks 0 [expr {[llength $sinks] / 2 - 1}]]
    if {$far eq ""} {
      continue
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$index]
    set split_net [odb::dbNet_create $block clknet_split_$index]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $split_net
    set sum_x 0
    set sum_y 0
    foreach entry $far {
      lassign $entry distance x y iterm
      $iterm disconnect
      $iterm connect $split_net
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    incr index
  }
}
puts "tree: $index long leaves split"

detailed_placement
estimate_parasitics -placement

# bank clocks ahead of the mean
# the queue entries behind clock gates arrive about 30 ps before the mean, and
# a bank clock 19 ps after it left the macro's 50 ps hold to delay cells that
# also sat on the read-select setup path. Each bank clock buffer is fed from
# one or two levels above the nearest leaf and sized so that the bank clock
# arrives near BANK_CLOCK_OFFSET_PS from the register mean at SS, but no
# earlier than the earliest register, to keep the skew
set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set slow_times [lmap {pin corners} $arrivals {dict get $corners slow}]
set mean [expr {[tcl::mathop::+ {*}$slow_times] / [llength $slow_times]}]
set earliest [tcl::mathfunc::min {*}$slow_times]
set target [expr {max($mean + $::env(BANK_CLOCK_OFFSET_PS) * 1e-12, $earliest + 3e-12)}]
puts [format "tree: register mean %.1f ps, earliest %.1f ps, bank clock target %.1f ps" \
  [expr {$mean * 1e12}] [expr {$earliest * 1e12}] [expr {$target * 1e12}]]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set clock_net [[$inst findITerm clk] getNet]
  set buffer [net_driver $clock_net]
  set feed [[$buffer findITerm A] getNet]
  set upper_feed [[[net_driver $feed] findITerm A] getNet]
  lappend banks [list $inst $buffer $feed $upper_feed]
}
set candidates {}
foreach level {0 1} {
  foreach size {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
    lappend candidates [list $level [$db findMaster $size]]
  }
}
set best [dict create]
foreach candidate $candidates {
  lassign $candidate level master
  foreach bank $banks {
    lassign $bank inst buffer feed upper_feed
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [expr {$level == 0 ? $feed : $upper_feed}]
    $buffer swapMaster $master
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach bank $banks {
    lassign $bank inst buffer
    set arrival [lindex [arrival_range [get_pins [$inst getName]/clk] slow] 1]
    set error [expr {abs($arrival * 1e-12 - $target)}]
    if {![dict exists $best $inst] || $error < [lindex [dict get $best $inst] 0]} {
      dict set best $inst [list $error $candidate $arrival]
    }
  }
}
foreach bank $banks {
  lassign $bank inst buffer feed upper_feed
  lassign [dict get $best $inst] error candidate arrival
  lassign $candidate level master
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [expr {$level == 0 ? $feed : $upper_feed}]
  $buffer swapMaster $master
  puts [format "tree: [$inst getName] clock from %s through %s, %.1f ps at SS" \
    [expr {$level == 0 ? [$feed getName] : [$upper_feed getName]}] [$master getName] $arrival]
}
estimate_parasitics -placement

# scan chains in tree order
# the chains move in a session of their own, because repair in the same
# session met pins of the removed buffers (ORD-2018)
reorder_scan_chains
write_db $phys_dir/4_2_chains.odb
