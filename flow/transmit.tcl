set phys_dir $::env(PHYS_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(NUM_THREADS)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
suppress_message STA 1111

# forwarded clock branch
# the buffers from the lane's transmit leaf to the tx_fclk port, port side
# first. Only their threshold flavor changes, which keeps footprint and wires
proc branch_cells {lane} {
  set block [ord::get_db_block]
  set cells {}
  set net [[$block findBTerm tx_fclk$lane] getNet]
  while {[$net getName] ne "clknet_tx$lane"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $cells] > 16} {
      error "transmit: the tx_fclk$lane branch does not lead back to clknet_tx$lane"
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}

# output path of a transmit bit
# the buffers and inverters that drive only this port, port side first
proc bit_cells {port} {
  set block [ord::get_db_block]
  set cells {}
  set net [[$block findBTerm $port] getNet]
  while {[llength $cells] < 4} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
    if {$driver eq "" || $loads != 1 || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      break
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}

proc lane_ports {lane} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match "tx${lane}_*" [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort $names]
}

# flavors other than a cell's own
proc other_masters {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} size
  return [lmap flavor {R L SL} {expr {"${size}_ASAP7_75t_$flavor" eq $master ? [continue] : "${size}_ASAP7_75t_$flavor"}}]
}

proc set_masters {cells masters} {
  foreach inst $cells master $masters {
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
}

# margins of each change, one corner per session
# with several corners loaded the forwarded clock's latency mixes them, so
# every corner is timed in a session of its own, as sign-off times it
if {$::env(TRANSMIT_STEP) eq "measure"} {
  set tag $::env(TRANSMIT_CORNER)
  foreach flavor {RVT LVT SLVT} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${flavor}_${tag}_nldm_2*.lib*]] {
      if {![string match *_250407.* $file]} {
        read_liberty $file
      }
    }
  }
  foreach macro {fakeram_256x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
  }
  read_db $phys_dir/6_final.odb
  read_spef $phys_dir/6_final.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  read_spef $phys_dir/6_final.spef

  # a generated clock keeps the latency of its first timing, so each
  # change recomputes the delays and the generated clocks before it is timed
  proc margins {ports} {
    sta::delays_invalid
    sta::update_generated_clks
    set margins {}
    foreach side {max min} {
      set paths [find_timing_paths -to $ports -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
      if {[llength $paths] != [llength $ports]} {
        error "transmit: [llength $ports] outputs but [llength $paths] $side paths"
      }
      lappend margins [format %.2f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
    }
    return $margins
  }

  proc port_margins {port} {
    set margins {}
    foreach side {max min} {
      set path [find_timing_paths -to [get_ports $port] -path_delay $side]
      if {[llength $path] != 1} {
        error "transmit: no $side path to $port"
      }
      lappend margins [format %.2f [get_property $path slack]]
    }
    return $margins
  }

  # each branch cell in each other flavor, one at a time, and then each
  # cell of each bit's output path, which moves that bit alone
  set table [open $phys_dir/transmit_$tag.tsv w]
  foreach lane {0 1} {
    set cells [branch_cells $lane]
    set ports [get_ports "tx${lane}_*"]
    set base [margins $ports]
    puts $table [join [list lane $lane - - base {*}$base] "\t"]
    puts [format "transmit: %s lane %d as built, setup %.1f ps, hold %.1f ps" $tag $lane {*}$base]
    foreach inst $cells {
      set own [$inst getMaster]
      foreach master [other_masters [$own getName]] {
        $inst swapMaster [[ord::get_db] findMaster $master]
        set result [margins $ports]
        puts $table [join [list lane $lane - [$inst getName] $master {*}$result] "\t"]
        puts [format "transmit: %s lane %d %s as %s, setup %.1f ps, hold %.1f ps" $tag $lane [$inst getName] $master {*}$result]
      }
      $inst swapMaster $own
    }
    margins $ports
    foreach port [lane_ports $lane] {
      puts $table [join [list bit $lane $port - base {*}[port_margins $port]] "\t"]
      foreach inst [bit_cells $port] {
        set own [$inst getMaster]
        foreach master [other_masters [$own getName]] {
          $inst swapMaster [[ord::get_db] findMaster $master]
          puts $table [join [list bit $lane $port [$inst getName] $master {*}[port_margins $port]] "\t"]
        }
        $inst swapMaster $own
      }
    }
  }
  close $table
  exit
}

# margins once chosen, one corner per session
if {$::env(TRANSMIT_STEP) eq "check"} {
  set tag $::env(TRANSMIT_CORNER)
  foreach flavor {RVT LVT SLVT} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${flavor}_${tag}_nldm_2*.lib*]] {
      if {![string match *_250407.* $file]} {
        read_liberty $file
      }
    }
  }
  foreach macro {fakeram_256x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
  }
  read_db $phys_dir/6_final.odb
  read_spef $phys_dir/6_final.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  read_spef $phys_dir/6_final.spef
  foreach lane {0 1} {
    set worst {}
    foreach side {max min} {
      set paths [find_timing_paths -to [get_ports "tx${lane}_*"] -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
      lappend worst {*}[lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] [get_full_name [get_property $path endpoint]]}]] 0]
    }
    puts [format "transmit: %s lane %d balanced, setup %.1f ps (%s), hold %.1f ps (%s)" $tag $lane {*}$worst]
  }
  exit
}

# flavors with the widest margin
# a cell's change moves the margins by the same amount whatever the others
# do, to a fraction of a ps, so every combination is judged by the sum of
# its cells' changes. A branch cell moves every bit of its lane and a bit's
# own path cell moves that bit alone. For each branch combination every bit
# takes its best own combination, and each lane then takes the branch whose
# worst bit has the largest margin over the setup and hold floors at the
# worst corner. In run signoff-98f6ac6 lane 0 had only about 9.5 ps between
# its setup and hold at SS, and none once power recovery had given single
# path cells of its bits other flavors
set setup_floor $::env(TRANSMIT_SETUP_FLOOR_PS)
set hold_floor $::env(TRANSMIT_HOLD_FLOOR_PS)
read_db $phys_dir/6_final.odb
set corners {SS TT FF}
set rows [dict create]
foreach tag $corners {
  set table [open $phys_dir/transmit_$tag.tsv]
  foreach line [split [string trim [read $table]] "\n"] {
    lassign [split $line "\t"] kind lane port cell master setup hold
    dict set rows $tag $kind $lane $port $cell $master [list $setup $hold]
  }
  close $table
}

# changes of a choice of masters against the base, per corner
proc shifts {tag kind lane port cells choice} {
  lassign [dict get $::rows $tag $kind $lane $port - base] base_setup base_hold
  set setup 0.0
  set hold 0.0
  foreach inst $cells master $choice {
    if {$master ne [[$inst getMaster] getName]} {
      lassign [dict get $::rows $tag $kind $lane $port [$inst getName] $master] cell_setup cell_hold
      set setup [expr {$setup + $cell_setup - $base_setup}]
      set hold [expr {$hold + $cell_hold - $base_hold}]
    }
  }
  return [list $setup $hold]
}

proc choices {cells} {
  set choices {{}}
  foreach inst $cells {
    set options [list [[$inst getMaster] getName] {*}[other_masters [[$inst getMaster] getName]]]
    set choices [concat {*}[lmap choice $choices {lmap option $options {list {*}$choice $option}}]]
  }
  return $choices
}

proc changes {cells choice} {
  llength [lmap inst $cells master $choice {expr {$master eq [[$inst getMaster] getName] ? [continue] : 1}}]
}

# margin of a bit's combination with the branch shifted
proc bit_margin {corner_margins branch_shifts} {
  set margin 1e30
  foreach {setup hold} $corner_margins {setup_shift hold_shift} $branch_shifts {
    set margin [expr {min($margin, $setup + $setup_shift - $::setup_floor, $hold + $hold_shift - $::hold_floor)}]
  }
  return $margin
}

foreach lane {0 1} {
  set cells [branch_cells $lane]
  if {[llength $cells] > 6} {
    error "transmit: lane $lane has [llength $cells] branch cells, more than the six that are searched"
  }

  # each bit's combinations, as setup and hold per corner
  set bits [dict create]
  foreach port [lane_ports $lane] {
    set path [bit_cells $port]
    set options {}
    foreach choice [choices $path] {
      set corner_margins {}
      foreach tag $corners {
        lassign [dict get $rows $tag bit $lane $port - base] setup hold
        lassign [shifts $tag bit $lane $port $path $choice] setup_shift hold_shift
        lappend corner_margins [expr {$setup + $setup_shift}] [expr {$hold + $hold_shift}]
      }
      lappend options [list $choice [changes $path $choice] $corner_margins]
    }
    dict set bits $port [list $path $options]
  }

  set best ""
  foreach choice [choices $cells] {
    set branch_shifts [concat {*}[lmap tag $corners {shifts $tag lane $lane - $cells $choice}]]
    set margin 1e30
    dict for {port entry} $bits {
      set bit_best -1e30
      foreach option [lindex $entry 1] {
        set bit_best [expr {max($bit_best, [bit_margin [lindex $option 2] $branch_shifts])}]
      }
      set margin [expr {min($margin, $bit_best)}]
    }
    set count [changes $cells $choice]
    if {$best eq "" || $margin > $best_margin + 0.05 || (abs($margin - $best_margin) <= 0.05 && $count < $best_changes)} {
      set best $choice
      set best_margin $margin
      set best_changes $count
      set best_shifts $branch_shifts
    }
  }
  set_masters $cells $best

  # each bit takes the fewest changes that keep it 1 ps above the lane's
  # worst bit, or its own best where that is lower
  set bit_changes 0
  dict for {port entry} $bits {
    lassign $entry path options
    set bit_best -1e30
    foreach option $options {
      set bit_best [expr {max($bit_best, [bit_margin [lindex $option 2] $best_shifts])}]
    }
    set goal [expr {min($bit_best, $best_margin + 1.0)}]
    set pick ""
    foreach option $options {
      lassign $option choice count corner_margins
      set margin [bit_margin $corner_margins $best_shifts]
      if {$margin < $goal - 0.05} {
        continue
      }
      if {$pick eq "" || $count < $pick_count || ($count == $pick_count && $margin > $pick_margin)} {
        set pick $choice
        set pick_count $count
        set pick_margin $margin
      }
    }
    set_masters $path $pick
    incr bit_changes $pick_count
  }
  puts [format "transmit: lane %d, %.1f ps above the floors at the worst corner expected, branch %s, %d bit path cells changed" \
    $lane $best_margin [join $best " "] $bit_changes]
}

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
