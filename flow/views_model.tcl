set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set corner $::env(VIEWS_CORNER)

set_thread_count $::env(VIEWS_THREADS)
source $platform_dir/liberty_suppressions.tcl

# one corner in the session
# with several corners loaded, every corner's model would take the slow
# corner's clock to output
foreach flavor {RVT LVT SLVT} {
  foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${flavor}_${corner}_nldm_2*.lib*]] {
    # the flow times FF with the 211120 cells, not their later respin
    if {[string match *_250407.* $file]} {
      continue
    }
    read_liberty $file
  }
}
foreach macro {fakeram_256x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(VIEWS_DB)
read_sdc $::env(VIEWS_MODEL_SDC)
read_spef $::env(VIEWS_SPEF)

# forwarded clocks
# a generated clock on an output port makes the port a clock pin of the
# model, with arcs only to itself, so the clocks are deleted and each port
# gets its arc from core_clk. The top creates them again on the model's pins
delete_generated_clock [get_clocks {tx_fclk0 tx_fclk1}]

write_timing_model -library_name dmu_${corner}_max -cell_name dmu $::env(VIEWS_LIB_MAX)

# output tables
# write_timing_model counts the block's own wire beyond the last cell as part
# of the load, leaves out its resistance, and keeps only the latest clock to
# output. Each table is therefore timed again at every load of its axis, the
# latest for the max library and the earliest for the min library, which the
# top reads for hold. The parasitics are read again at each load, because
# set_load drops those of the nets that it loads
set file [open $::env(VIEWS_LIB_MAX)]
set lines [split [read $file] "\n"]
close $file

set loads {}
foreach line $lines {
  if {[regexp {^\s*index_1\("([^"]*)"\)} $line -> numbers]} {
    lappend loads {*}[split [string map {" " ""} $numbers] ","]
  }
}
set loads [lsort -real -unique $loads]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    dict set clock_ports [get_full_name $source] $clock
  }
}

set timed {}
foreach load $loads {
  set_load $load [all_outputs]
  read_spef $::env(VIEWS_SPEF)
  sta::worst_slack_cmd max
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach side {max min} {
      foreach transition {rise fall} {
        dict set timed $side $name $load ${transition}_transition [get_property $port slew_${side}_$transition]
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]
              || [get_clocks -quiet $clock] eq ""} {
            continue
          }
          set edge [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}]
          set edge_time [lindex [[get_clocks $clock] waveform] [expr {$mark eq "^" ? 0 : 1}]]
          set delay [expr {([$path arrival] - $edge_time) * 1e12}]
          set key [list $side $name $load $clock $edge cell_$transition]
          if {![dict exists $timed {*}$key]
              || ($side eq "max" ? $delay > [dict get $timed {*}$key] : $delay < [dict get $timed {*}$key])} {
            dict set timed {*}$key $delay
          }
        }
        $paths finish
      }
    }
  }
}

# supply pins
# write_timing_model declares them as plain inputs, so they are written again
# as power and ground pins of the nominal voltage
set supplies {}
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    dict set supplies [$term getName] [$term getSigType]
  }
}

# a table is rewritten from these figures, and one that no path makes
# is dropped, such as a rise after the forwarded clock's falling edge
foreach side {max min} {
  set kept {}
  set pin ""
  set type ""
  set related ""
  set table ""
  set index {}
  set skip 0
  foreach line $lines {
    if {$skip} {
      incr skip [regexp -all {\{} $line]
      incr skip -[regexp -all {\}} $line]
      continue
    }
    if {[regexp {^library \(} $line]} {
      set line "library (dmu_${corner}_$side) \{"
    }
    if {[regexp {^\s*\}\s*$} $line]} {
      lappend kept $line
      set table ""
      continue
    }
    if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+)} $line -> voltage]} {
      lappend kept $line
      dict for {name kind} $supplies {
        lappend kept "  voltage_map ($name, [expr {$kind eq "POWER" ? $voltage : 0}]);"
      }
      continue
    }
    if {[regexp {^(\s*)pin\("([^"]+)"\)} $line -> indent name] && [dict exists $supplies $name]} {
      lappend kept "${indent}pg_pin ($name) \{"
      lappend kept "${indent}  pg_type : [expr {[dict get $supplies $name] eq "POWER" ? "primary_power" : "primary_ground"}];"
      lappend kept "${indent}  voltage_name : \"$name\";"
      lappend kept "${indent}\}"
      set skip 1
      continue
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
    if {[regexp {^\s*(\w+)\(\S*\)\s*\{} $line -> table]} {
      set index {}
    }
    if {![dict exists $timed $side $pin] || $table ni {cell_rise cell_fall rise_transition fall_transition}} {
      lappend kept $line
      continue
    }
    if {$type ni {rising_edge falling_edge}} {
      error "$pin has a $type arc, which is not timed again"
    }
    set clock [get_name [dict get $clock_ports $related]]
    set delay_table cell_[lindex [split [string map {cell_ ""} $table] _] 0]
    if {![dict exists $timed $side $pin [lindex $loads 0] $clock $type $delay_table]} {
      set skip [regexp -all {\{} $line]
      continue
    }
    if {[regexp {^\s*index_1\("([^"]*)"\)} $line -> numbers]} {
      set index [split [string map {" " ""} $numbers] ","]
    }
    if {[regexp {^(\s*values\(")[^"]*("\);.*)$} $line -> head tail]} {
      if {[llength $index] < 2} {
        error "$pin has a $table table without a load index"
      }
      set values {}
      foreach load $index {
        if {$table eq $delay_table} {
          lappend values [format %.5f [dict get $timed $side $pin $load $clock $type $table]]
        } else {
          lappend values [format %.5f [dict get $timed $side $pin $load $table]]
        }
      }
      set line $head[join $values ","]$tail
    }
    lappend kept $line
  }
  set file [open $::env(VIEWS_LIB_[string toupper $side]) w]
  puts -nonewline $file [join $kept "\n"]
  close $file
}
