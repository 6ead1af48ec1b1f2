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

  # each branch cell in each other flavor, one at a time
  set table [open $phys_dir/transmit_$tag.tsv w]
  foreach lane {0 1} {
    set cells [branch_cells $lane]
    set ports [get_ports "tx${lane}_*"]
    set base [margins $ports]
    puts $table [join [list $lane - base {*}$base] "\t"]
    puts [format "transmit: %s lane %d as built, setup %.1f ps, hold %.1f ps" $tag $lane {*}$base]
    foreach inst $cells {
      set own [$inst getMaster]
      foreach master [other_masters [$own getName]] {
        $inst swapMaster [[ord::get_db] findMaster $master]
        set result [margins $ports]
        puts $table [join [list $lane [$inst getName] $master {*}$result] "\t"]
        puts [format "transmit: %s lane %d %s as %s, setup %.1f ps, hold %.1f ps" $tag $lane [$inst getName] $master {*}$result]
      }
      $inst swapMaster $own
    }
  }
  close $table
  exit
}

# flavors with the widest margin
# a cell's change moves the margins by the same amount whatever the others
# do, to a fraction of a ps, so every combination is judged by the sum of
# its cells' changes. Each lane takes the one whose smaller margin over the
# setup and hold floors at the worst corner is largest, and the fewest
# changes on a tie. Lane 0 has only about 9.5 ps between setup and hold at
# SS, so an even split of the bare slacks left hold under its floor
set setup_floor $::env(TRANSMIT_SETUP_FLOOR_PS)
set hold_floor $::env(TRANSMIT_HOLD_FLOOR_PS)
read_db $phys_dir/6_final.odb
set corners {SS TT FF}
set rows [dict create]
foreach tag $corners {
  set table [open $phys_dir/transmit_$tag.tsv]
  foreach line [split [string trim [read $table]] "\n"] {
    lassign [split $line "\t"] lane cell master setup hold
    dict set rows $tag $lane $cell $master [list $setup $hold]
  }
  close $table
}
foreach lane {0 1} {
  set cells [branch_cells $lane]
  if {[llength $cells] > 6} {
    error "transmit: lane $lane has [llength $cells] branch cells, more than the six that are searched"
  }
  set choices {{}}
  foreach inst $cells {
    set options [list [[$inst getMaster] getName] {*}[other_masters [[$inst getMaster] getName]]]
    set choices [concat {*}[lmap choice $choices {lmap option $options {list {*}$choice $option}}]]
  }
  set best ""
  foreach choice $choices {
    set margin 1e30
    foreach tag $corners {
      lassign [dict get $rows $tag $lane - base] setup hold
      foreach inst $cells master $choice {
        if {$master ne [[$inst getMaster] getName]} {
          lassign [dict get $rows $tag $lane [$inst getName] $master] cell_setup cell_hold
          lassign [dict get $rows $tag $lane - base] base_setup base_hold
          set setup [expr {$setup + $cell_setup - $base_setup}]
          set hold [expr {$hold + $cell_hold - $base_hold}]
        }
      }
      set margin [expr {min($margin, $setup - $setup_floor, $hold - $hold_floor)}]
    }
    set changes [llength [lmap inst $cells master $choice {expr {$master eq [[$inst getMaster] getName] ? [continue] : 1}}]]
    if {$best eq "" || $margin > $best_margin + 0.05 || (abs($margin - $best_margin) <= 0.05 && $changes < $best_changes)} {
      set best $choice
      set best_margin $margin
      set best_changes $changes
    }
  }
  set_masters $cells $best
  puts [format "transmit: lane %d, %.1f ps above the floors at the worst corner expected, branch %s" $lane $best_margin [join $best " "]]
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
