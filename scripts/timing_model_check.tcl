set corner $::env(MODEL_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# the model is timed like the netlist, so the two can differ only where the
# model interpolates its load tables (under 1 ps at 10 fF). A driving cell
# left in the model's constraints moves every arc beyond the tolerance, and
# a neighbouring corner's view moves every clock to output beyond it
set tolerance_ps 5.0

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}
proc stop {message} {
  puts "ERROR: timing_model_check: $message"
  exit 2
}

foreach name {MODEL_DB MODEL_SPEF MODEL_SDC MODEL_LIB_MAX MODEL_LIB_MIN MODEL_LEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    stop "$name is not set or names no readable file"
  }
}
if {![info exists ::env(MODEL_WORK)]} {
  stop "MODEL_WORK names no folder for the reference constraints"
}

set_thread_count 4
source $platform_dir/liberty_suppressions.tcl

# libraries of the corner
foreach flavor {RVT LVT SLVT} {
  foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${flavor}_${corner}_nldm_2*.lib*]] {
    if {[string match *_250407.* $file]} {
      continue
    }
    read_liberty $file
  }
}
foreach macro {fakeram_256x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(MODEL_DB)

# constraints as the model sees them
# port delays, drivers, derates and uncertainty are left out, because the
# model holds none of them and the top applies its own
set file [open $::env(MODEL_SDC)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set kept {}
set loads {}
set held {}
foreach line [split $text "\n"] {
  if {[regexp {^set_(input_delay|output_delay|driving_cell|timing_derate|clock_uncertainty|input_transition)\M} $line]} {
    continue
  }
  if {[regexp {^set_load -pin_load (\S+) \[get_ports \{([^\}]*)\}\]} $line -> load names]} {
    foreach name $names {
      dict set loads $name $load
    }
  }
  if {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]*)\}\]} $line -> names]} {
    lappend held {*}$names
  }
  lappend kept $line
}
if {![dict size $loads]} {
  stop "$::env(MODEL_SDC) sets no output load"
}
file mkdir $::env(MODEL_WORK)
set reference_sdc $::env(MODEL_WORK)/reference_$corner.sdc
set file [open $reference_sdc w]
puts $file [join $kept "\n"]
close $file
read_sdc $reference_sdc

# a forwarded clock is measured as core_clk reaching its port, which is the
# arc that the top needs to create the clock again on the model's pin
foreach clock [all_clocks] {
  if {[$clock is_generated]} {
    foreach source [$clock sources] {
      if {[get_property $source direction] eq "output"} {
        delete_generated_clock [get_name $clock]
        break
      }
    }
  }
}
set_propagated_clock [all_clocks]

set clock_ports {}
set period 0
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    dict set clock_ports [get_name $clock] [get_full_name $source]
  }
  if {[lindex [$clock waveform] 0] != 0} {
    stop "[get_name $clock] does not rise at 0, which this check assumes"
  }
  set period [expr {max($period, [$clock period] * 1e12)}]
}
create_clock -name model_launch -period $period
create_clock -name model_capture -period $period

set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni [dict values $clock_ports]} {
    lappend inputs $port
  }
}
set_input_delay 0 -clock model_launch $inputs
set_output_delay 0 -clock model_capture [all_outputs]

# the parasitics come last, because set_load drops those of the nets that
# it loads
read_spef $::env(MODEL_SPEF)

proc ps {seconds} {
  expr {$seconds * 1e12}
}

proc keep {variable side key value} {
  upvar #0 $variable figures
  if {![dict exists $figures $key]
      || ($side eq "max" ? $value > [dict get $figures $key] : $value < [dict get $figures $key])} {
    dict set figures $key $value
  }
}

# reference figures of the netlist
# setup is the latest data less the earliest clock plus the setup time,
# hold the latest clock less the earliest data plus the hold time, both
# against the clock edge at the port and the larger over all registers
set latest {}
set earliest {}
foreach port $inputs {
  set name [get_full_name $port]
  foreach transition {rise fall} {
    foreach end [find_timing_paths -${transition}_from $port -path_delay min_max \
                   -group_path_count 100000 -endpoint_path_count 1] {
      set clock [get_name [$end target_clk]]
      if {$clock eq "model_capture"} {
        keep latest max [list $name through [get_full_name [[$end path] pin]]] 0
        continue
      }
      set arrival [ps [$end data_arrival_time]]
      set latency [ps [$end target_clk_delay]]
      set margin [ps [$end margin]]
      set edge [expr {[[$end target_clk_edge] transition] in {^ rise} ? "rise" : "fall"}]
      set related [dict get $clock_ports $clock]
      if {[$end min_max] eq "max"} {
        set figure [expr {$arrival - $latency + $margin}]
        keep latest max [list $name setup $related $edge $transition] $figure
        keep earliest max [list $name setup $related $edge $transition] $figure
      } else {
        set figure [expr {$latency - $arrival + $margin}]
        keep latest max [list $name hold $related $edge $transition] $figure
        keep earliest max [list $name hold $related $edge $transition] $figure
      }
    }
  }
}

# clock to output at the port's load, the latest and the earliest
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach transition {rise fall} {
    foreach end [find_timing_paths -${transition}_to $port -path_delay min_max \
                   -group_path_count 50 -endpoint_path_count 50] {
      set tag [[$end path] tag]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } $tag -> clock mark]} {
        stop "cannot read the launching clock of $name from '$tag'"
      }
      if {$clock eq "model_launch"} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set edge_time [expr {$edge eq "rise" ? 0 : [ps [lindex [[get_clocks $clock] waveform] 1]]}]
      set delay [expr {[ps [$end data_arrival_time]] - $edge_time}]
      set key [list $name output [dict get $clock_ports $clock] $edge $transition]
      if {[$end min_max] eq "max"} {
        keep latest max $key $delay
      } else {
        keep earliest min $key $delay
      }
    }
  }
}
if {![dict size $latest]} {
  stop "the netlist gave no port timing"
}

# model figures
# scalar constraints are read as they are, and delay tables are interpolated
# at the port's load
proc table_value {index values load} {
  set count [llength $index]
  set at 1
  while {$at < $count - 1 && [lindex $index $at] < $load} {
    incr at
  }
  set x0 [lindex $index [expr {$at - 1}]]
  set x1 [lindex $index $at]
  set y0 [lindex $values [expr {$at - 1}]]
  set y1 [lindex $values $at]
  expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

proc read_model {path} {
  global loads
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set model {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set index {}
  foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
    if {[regexp {^\s*(\w+)\(\S*\)\s*\{} $line -> table]} {
      set index {}
    }
    if {[regexp {^\s*index_1\("([^"]*)"\)} $line -> numbers]} {
      set index [split [string map {" " ""} $numbers] ","]
    }
    if {![regexp {^\s*values\("([^"]*)"\)} $line -> numbers]} {
      continue
    }
    set values [split [string map {" " ""} $numbers] ","]
    switch -regexp -matchvar parts -- "$type $table" {
      {^(setup|hold)_(rising|falling) (rise|fall)_constraint$} {
        set edge [expr {[lindex $parts 2] eq "rising" ? "rise" : "fall"}]
        dict set model [list $pin [lindex $parts 1] $related $edge [lindex $parts 3]] [lindex $values 0]
      }
      {^(rising|falling)_edge cell_(rise|fall)$} {
        if {![dict exists $loads $pin]} {
          stop "the constraints set no load on $pin"
        }
        if {[llength $index] < 2 || [llength $index] != [llength $values]} {
          stop "$path has a $table table of $pin without a load index"
        }
        set edge [expr {[lindex $parts 1] eq "rising" ? "rise" : "fall"}]
        set value [table_value $index $values [dict get $loads $pin]]
        dict set model [list $pin output $related $edge [lindex $parts 2]] $value
      }
      {^combinational cell_(rise|fall)$} {
        dict set model [list $related through $pin] 0
      }
    }
  }
  if {![dict size $model]} {
    stop "no arc could be read from $path"
  }
  return $model
}

# comparison
# the max library holds the latest figures and the min library, which the
# top reads for hold, the earliest
set worst {}
foreach {side reference} [list max $latest min $earliest] {
  set path $::env(MODEL_LIB_[string toupper $side])
  set model [read_model $path]
  dict for {key value} $reference {
    lassign $key name kind
    if {![dict exists $model $key]} {
      fail "$corner $side $name has no [lrange $key 1 end] arc in the model, the netlist gives [format %.1f $value] ps"
      continue
    }
    set difference [expr {[dict get $model $key] - $value}]
    set label "$side $kind"
    if {![dict exists $worst $label] || abs($difference) > abs([lindex [dict get $worst $label] 0])} {
      dict set worst $label [list $difference $key]
    }
    if {abs($difference) > $tolerance_ps} {
      fail "$corner $side $name [lrange $key 1 end] is [format %.1f [dict get $model $key]] ps in the model and [format %.1f $value] ps in the netlist, more than $tolerance_ps ps apart"
    }
  }
  dict for {key value} $model {
    if {![dict exists $reference $key]} {
      fail "$corner $side [lindex $key 0] has a [lrange $key 1 end] arc of [format %.1f $value] ps that no path of the netlist makes"
    }
  }
  dict set models $side $model
}

# ports without timing
# only clocks, ports held by case analysis and inputs that drive nothing
# may have no arc
set timed {}
foreach key [concat [dict keys $latest] [dict keys [dict get $models max]]] {
  dict set timed [lindex $key 0] 1
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[dict exists $timed $name] || $name in [dict values $clock_ports] || $name in $held} {
    continue
  }
  if {[get_property $port direction] eq "input"
      && ![llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} {
    continue
  }
  stop "$name has no arc in the model and no path in the netlist, so it cannot be judged"
}

# pins of the views
# every view must have exactly the netlist's ports, with their directions,
# and the Liberty its buses at the netlist's widths
proc direction {name} {
  expr {$name in {power ground POWER GROUND} ? "supply" : [string tolower $name]}
}
proc bus_widths {names} {
  set widths {}
  foreach name $names {
    if {[regexp {^(.*)\[[0-9]+\]$} $name -> base]} {
      dict incr widths $base
    }
  }
  return $widths
}

set netlist {}
foreach port [get_ports *] {
  dict set netlist [get_full_name $port] [direction [get_property $port direction]]
}

proc compare_pins {view pins} {
  global netlist
  dict for {name direction} $netlist {
    if {![dict exists $pins $name]} {
      fail "$view has no pin $name"
    } elseif {[dict get $pins $name] ne $direction} {
      fail "$view has $name as [dict get $pins $name], the netlist as $direction"
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $netlist $name]} {
      fail "$view has a pin $name that the netlist lacks"
    }
  }
}

foreach side {max min} {
  set path $::env(MODEL_LIB_[string toupper $side])
  if {[catch {read_liberty $path} message]} {
    stop "$path cannot be read: $message"
  }
  set file [open $path]
  set first [gets $file]
  close $file
  if {![regexp {^library \((\S+)\)} $first -> library]} {
    stop "$path does not begin with a library"
  }
  set cell [get_lib_cells -quiet $library/dmu]
  if {$cell eq ""} {
    stop "$path has no cell dmu in a library $library"
  }
  set pins {}
  set buses {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set pins [get_name $member] [direction [get_property $member direction]]
        dict incr buses [get_name $port]
      }
      $members finish
    } else {
      dict set pins [get_name $port] [direction [get_property $port direction]]
    }
  }
  $ports finish
  compare_pins "$corner $side Liberty" $pins
  dict for {base width} [bus_widths [dict keys $netlist]] {
    if {![dict exists $buses $base] || [dict get $buses $base] != $width} {
      fail "$corner $side Liberty has no bus $base of $width bits"
    }
  }
}

if {[catch {read_lef -library $::env(MODEL_LEF)} message]} {
  stop "$::env(MODEL_LEF) cannot be read: $message"
}
set master [[ord::get_db] findMaster dmu]
if {$master eq "NULL"} {
  stop "$::env(MODEL_LEF) has no macro dmu"
}
set pins {}
foreach term [$master getMTerms] {
  set kind [$term getSigType]
  dict set pins [$term getName] [direction [expr {$kind in {POWER GROUND} ? $kind : [$term getIoType]}]]
}
compare_pins "LEF" $pins

# supply pins and obstructions of the abstract
# the top joins the block on its M7 straps and routes over it above M7
set block [ord::get_db_block]
foreach supply {VDD VSS} {
  set straps 0
  foreach pin [[$block findBTerm $supply] getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M7"} {
        incr straps
      }
    }
  }
  set shapes 0
  set term [$master findMTerm $supply]
  if {$term ne "NULL"} {
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M7"} {
          incr shapes
        }
      }
    }
  }
  if {$straps == 0 || $shapes != $straps} {
    fail "LEF has $shapes M7 shapes on $supply where the block has $straps"
  }
}
set obstructed {}
foreach box [$master getObstructions] {
  dict set obstructed [[$box getTechLayer] getName] 1
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $obstructed $layer]} {
    fail "LEF has no obstruction on $layer"
  }
}
foreach layer {M8 M9} {
  if {[dict exists $obstructed $layer]} {
    fail "LEF obstructs $layer, which the top routes over the block"
  }
}

dict for {label entry} $worst {
  lassign $entry difference key
  puts [format "%s %-10s worst difference %6.1f ps at %s" $corner $label $difference $key]
}
puts [format "%s %d arcs of the max and %d of the min library compared within %.1f ps, %d failed" \
  $corner [dict size $latest] [dict size $earliest] $tolerance_ps $failures]
exit [expr {$failures ? 1 : 0}]
