source flow/scan_chains.tcl

proc replace_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive flavor]} {
      if {[[$inst getMaster] isSequential] && ![regexp {^(SDFH|ICG)} $name] && ![[$inst getMaster] isBlock]} {
        error "[$inst getName] is a $name, which has no scan twin"
      }
      continue
    }
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set inst_name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr count
  }
  puts "scan: replaced $count flip-flops"
}

# chains by domain and location
# each chain runs west from its scan_in pin through the upper half of its
# band and back east through the lower half to scan_out
# a net that nothing reads goes, with the cells that only drive it and the
# nets that then feed nothing (the tie-low and the port buffer that synthesis
# put on scan_out), so no dead cell or second driver is left on the port
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input [lsort -unique $inputs] {
      remove_dead_net $input
    }
  }
  odb::dbNet_destroy $net
}

proc stitch_scan_chains {} {
  global chain_clocks
  set block [ord::get_db_block]
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      dict lappend domains [clock_root [$inst findITerm CLK]] [list $x $y $inst]
    }
  }
  foreach clock [dict keys $domains] {
    if {$clock ni $chain_clocks} {
      error "scan flops on clock '$clock' belong to no chain"
    }
  }

  set chains [list [dict get $domains rx_lclk0] [dict get $domains rx_lclk1]]
  set core [lsort -integer -decreasing -index 1 [dict get $domains core_clk]]
  set core_count [llength $core]
  set core_chains [expr {[llength $chain_clocks] - 2}]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $core_count / $core_chains}]
    set last [expr {($chain + 1) * $core_count / $core_chains - 1}]
    lappend chains [lrange $core $first $last]
  }

  set index 0
  foreach flops $chains {
    set by_y [lsort -integer -decreasing -index 1 $flops]
    set half [expr {[llength $by_y] / 2}]
    set upper [lsort -integer -decreasing -index 0 [lrange $by_y 0 [expr {$half - 1}]]]
    set lower [lsort -integer -increasing -index 0 [lrange $by_y $half end]]
    set order [lmap entry [concat $upper $lower] {lindex $entry 2}]

    # no chain may end on a first synchronizer stage, which scan_out would
    # then expose
    set position [expr {[llength $order] - 1}]
    while {$position > 0 && [first_sync_stage [lindex $order $position]]} {
      incr position -1
    }
    set tail [lindex $order $position]
    set order [concat [lreplace $order $position $position] [list $tail]]

    set previous [[$block findBTerm scan_in\[$index\]] getNet]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_chain${index}_[$flop getId]]
        [$flop findITerm QN] connect $previous
      }
    }

    # scan_out was tied low before stitching
    set port [$block findBTerm scan_out\[$index\]]
    set old_net [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old_net ne "NULL"} {
      remove_dead_net $old_net
    }
    puts "scan: chain $index on [lindex $chain_clocks $index], [llength $order] flops"
    incr index
  }
}
