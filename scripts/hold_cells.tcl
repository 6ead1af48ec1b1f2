set check_name hold_cells
if {[catch {source [file join [file dirname [info script]] timing_session.tcl]} message]} {
  cannot_run "the timing session stopped: $message"
}
sta::worst_slack_cmd max
set block [ord::get_db_block]
if {![info exists ::env(HOLD_CELLS_TABLE)] || $::env(HOLD_CELLS_TABLE) eq ""} {
  cannot_run "HOLD_CELLS_TABLE is not set"
}

proc input_loads {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc is_delay_cell {inst} {
  string match HB* [[$inst getMaster] getName]
}

# whether a net reaches a scan input through buffers and delay cells
# the scan_en tree behind its port's delay cell runs through more than 24
# buffers, so the walk keeps each net once and stops only at 100 levels
proc feeds_scan_input {start} {
  set seen [dict create]
  set frontier [list $start]
  for {set level 0} {$frontier ne ""} {incr level} {
    if {$level == 100} {
      cannot_run "[$start getName] runs through more than 100 buffers and delay cells"
    }
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return 1
        }
        set load [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
          set output [[$load findITerm Y] getNet]
          if {$output eq "NULL"} {
            cannot_run "[$load getName] drives no net"
          }
          if {![dict exists $seen $output]} {
            dict set seen $output 1
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

proc endpoint_kind {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [[$inst getMaster] getName]
  set port [get_property $pin lib_pin_name]
  if {[[$inst getMaster] isBlock]} {
    regsub {\[\d+\]$} $port {} class
    return "macro $class"
  }
  if {[regexp {^(SDF|DFF|ASYNC_DFF)} $master]} {
    return "flop $port"
  }
  if {[string match ICG* $master]} {
    return "gate $port"
  }
  regsub {_ASAP7_75t_\w+$} $master {} master
  return "other $master/$port"
}

# clock pin that a path's launch counts from
# a register path starts at the output, so its launch is the clock input of
# that instance. An input port whose delay counts from the mean arrival takes
# the reference pin that at_mean_arrival chose in the constraints, and a lane
# input, whose delay counts from the ideal edge, gets none
proc launch_clock_pin {start clock} {
  if {![$start is_top_level_port]} {
    set found [lmap pin [get_pins -of_objects [$start instance]] {
      expr {[get_property $pin direction] eq "input" && [get_property $pin clocks] ne "" ? $pin : [continue]}
    }]
    if {[llength $found] != 1} {
      cannot_run "[get_full_name $start] has [llength $found] clock pins on its instance"
    }
    return [lindex $found 0]
  }
  if {![dict exists $::clock_arrival::referenced $start]} {
    return ""
  }
  set names [array names ::clock_arrival::chosen $clock,*]
  if {[llength $names] != 1} {
    cannot_run "[get_full_name $start] counts from [llength $names] reference pins of $clock"
  }
  return $::clock_arrival::chosen([lindex $names 0])
}

proc figure {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return "-"
  }
  format %.1f $value
}

# delay cells apart from scan input links
set functional {}
set scan_cells 0
foreach inst [$block getInsts] {
  if {![is_delay_cell $inst]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    cannot_run "[$inst getName] drives no net"
  }
  if {[input_loads $output] == 0 && [$output getBTerms] eq ""} {
    verdict 0 "[$inst getName] [[$inst getMaster] getName] drives no input pin and no port"
    continue
  }
  if {[feeds_scan_input $output]} {
    incr scan_cells
  } else {
    lappend functional [$inst getName]
  }
}
if {$functional eq ""} {
  cannot_run "no delay cell outside the scan input links"
}

# cells by endpoint
# a cell belongs to the endpoint of the worst hold path through it, which is
# the first register or macro pin behind a cell that only buffers and delay
# cells follow. A table of an earlier session fixes the groups instead, so
# that both corners give the same rows
set groups [dict create]
set untimed {}
if {[info exists ::env(HOLD_CELLS_GROUPS)] && $::env(HOLD_CELLS_GROUPS) ne ""} {
  set source $::env(HOLD_CELLS_GROUPS)
  if {[catch {open $source r} input]} {
    cannot_run "cannot read $source"
  }
  set header [split [gets $input] \t]
  set endpoint_field [lsearch -exact $header endpoint]
  set cells_field [lsearch -exact $header cells]
  if {$endpoint_field < 0 || $cells_field < 0} {
    close $input
    cannot_run "$source has no endpoint and cells columns"
  }
  set line_number 1
  while {[gets $input line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != [llength $header]} {
      close $input
      cannot_run "$source line $line_number has [llength $fields] fields, [llength $header] expected"
    }
    set endpoint [lindex $fields $endpoint_field]
    set cells [split [lindex $fields $cells_field] ,]
    if {$endpoint eq "-"} {
      lappend untimed {*}$cells
    } else {
      dict set groups $endpoint $cells
    }
  }
  close $input
  set listed [concat $untimed {*}[dict values $groups]]
  if {[lsort $listed] ne [lsort $functional]} {
    cannot_run "$source lists [llength $listed] delay cells, the database has [llength $functional] outside the scan input links"
  }
} else {
  set members [dict create]
  foreach name $functional {
    set output [get_pins $name/Y]
    set path [lindex [find_timing_paths -through $output -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
      lappend untimed $name
      continue
    }
    set stages 0
    set after 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {$after && [$pin is_driver]} {
        incr stages
      }
      if {$pin eq $output} {
        set after 1
      }
    }
    dict lappend members [get_full_name [get_property $path endpoint]] [list $stages $name]
  }
  dict for {endpoint entries} $members {
    dict set groups $endpoint [lmap entry [lsort -integer -decreasing -index 0 [lsort -index 1 $entries]] {lindex $entry 1}]
  }
}

# worst hold path through a pin to an endpoint, with the delay of the delay
# cells on it
# a path end lives only until the next query of the timer, so every figure
# of it is read at once
proc hold_path {through endpoint} {
  set path [lindex [find_timing_paths -through $through -to $endpoint -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    cannot_run "no hold path reaches [get_full_name $endpoint] through [get_full_name $through]"
  }
  set found [dict create slack [get_property $path slack] start [get_property $path startpoint] \
    launch_clock [get_name [get_property $path startpoint_clock]] capture_pin [get_property $path endpoint_clock_pin] \
    capture_clock [get_name [get_property $path endpoint_clock]]]
  set cell_delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [$pin is_driver] && ![$pin is_top_level_port]
        && [string match HB* [get_property [$pin instance] ref_name]]} {
      set cell_delay [expr {$cell_delay + $arrival - $previous}]
    }
    set previous $arrival
  }
  dict set found cell_delay $cell_delay
  dict set found need [expr {$cell_delay - [dict get $found slack]}]
  return $found
}

# one row an endpoint
# the hold need is the largest, over the delay cells of an endpoint, of the
# delay of the delay cells on the worst hold path through the cell less that
# path's slack. The endpoint's own worst hold path can avoid its cells on
# another branch
set table_file $::env(HOLD_CELLS_TABLE)
set table [open $table_file.part w]
puts $table [join {endpoint kind delay_cells cells at_capture cells_at_pin hold_slack_ps setup_slack_ps path_hold_slack_ps
  launch_clock clock_difference_ps cell_delay_ps hold_need_ps chain_input input_setup_slack_ps} \t]
set rows {}
foreach endpoint [lsort -dictionary [dict keys $groups]] {
  set cells [dict get $groups $endpoint]
  set pin [sta::find_pin $endpoint]
  if {$pin in {"" NULL}} {
    cannot_run "no pin $endpoint"
  }
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![is_delay_cell $inst]} {
      cannot_run "$name is no delay cell"
    }
  }

  # path that needs the cells most
  set path ""
  set cells_slack ""
  foreach name $cells {
    set candidate [hold_path [get_pins $name/Y] $pin]
    if {$cells_slack eq "" || [dict get $candidate slack] < $cells_slack} {
      set cells_slack [dict get $candidate slack]
    }
    if {$path eq "" || [dict get $candidate need] > [dict get $path need]} {
      set path $candidate
    }
  }
  set capture [late_arrival [dict get $path capture_pin] [dict get $path capture_clock]]
  set start [dict get $path start]
  set launch_pin [launch_clock_pin $start [dict get $path launch_clock]]
  if {$launch_pin eq ""} {
    set launch_name "[get_full_name $start] (ideal)"
    set launch 0.0
  } else {
    set launch_name [get_full_name $launch_pin]
    set launch [late_arrival $launch_pin [dict get $path launch_clock]]
  }
  set path_slack [dict get $path slack]
  set cell_delay [dict get $path cell_delay]
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  set chain_input [get_pins [lindex $cells 0]/A]
  set input_setup [get_property $chain_input slack_max]

  # delay cells in series right at the pin
  set db_pin [sta::sta_to_db_pin $pin]
  set stack 0
  set net [$db_pin getNet]
  while {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set driver [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] != 1 || [llength $driver] != 1 || [$net getBTerms] ne "" || ![is_delay_cell $driver]} {
      break
    }
    incr stack
    set net [[$driver findITerm A] getNet]
  }
  set last_net [[[$block findInst [lindex $cells end]] findITerm Y] getNet]
  set last_loads [lmap iterm [$last_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set at_capture [expr {[llength $last_loads] == 1 && [lindex $last_loads 0] eq $db_pin && [$last_net getBTerms] eq ""}]

  set row [dict create endpoint $endpoint kind [endpoint_kind $pin] count [llength $cells] cells [join $cells ,] \
    at_capture $at_capture stack $stack hold $hold setup $setup path_slack $path_slack cells_slack $cells_slack \
    difference [expr {$capture - $launch}] need [dict get $path need] input_setup $input_setup]
  puts $table [join [list $endpoint [dict get $row kind] [llength $cells] [join $cells ,] $at_capture $stack \
    [figure $hold] [figure $setup] [figure $path_slack] $launch_name [figure [dict get $row difference]] \
    [figure $cell_delay] [figure [dict get $row need]] [get_full_name $chain_input] [figure $input_setup]] \t]
  lappend rows $row
}
foreach name $untimed {
  set chain_input [get_pins $name/A]
  puts $table [join [list - untimed 1 $name 0 0 - - - - - - - [get_full_name $chain_input] [figure [get_property $chain_input slack_max]]] \t]
}
close $table
set cell_count [expr {[tcl::mathop::+ {*}[lmap row $rows {dict get $row count}]] + [llength $untimed]}]
if {$cell_count != [llength $functional]} {
  cannot_run "the table holds $cell_count delay cells, [llength $functional] expected"
}
file rename -force $table_file.part $table_file

# summary
puts ""
puts "hold cells at the $corner corner ($tag), $::env(TIMING_DB), $::env(SDC_FUNC), parasitics: $spef"
puts "$corner: [llength $rows] endpoints, [llength $functional] functional delay cells, $scan_cells on scan input links"
set types [dict create]
foreach name $functional {
  dict incr types [[[$block findInst $name] getMaster] getName]
}
dict for {type count} [lsort -stride 2 $types] {
  puts "$corner: $count $type functional"
}
foreach name $untimed {
  set input [[[$block findInst $name] findITerm A] getNet]
  puts "$corner: $name on [$input getName] has no hold path in this mode"
}

set histogram [dict create]
set kinds [dict create]
foreach row $rows {
  dict incr histogram [dict get $row count]
  dict incr kinds [list [dict get $row kind] [dict get $row count]]
}
puts "$corner: delay cells per endpoint, endpoints"
foreach count [lsort -integer [dict keys $histogram]] {
  puts "$corner: $count\t[dict get $histogram $count]"
}
puts "$corner: endpoint kind, delay cells per endpoint, endpoints"
foreach key [lsort -index 0 [lsort -integer -index 1 [dict keys $kinds]]] {
  puts "$corner: [join $key \t]\t[dict get $kinds $key]"
}

# need and room
set needs [dict create]
foreach row $rows {
  set need [dict get $row need]
  dict incr needs [expr {$need <= 0 ? "none" : int(ceil($need / 10.0)) * 10}]
}
puts "$corner: hold need up to (ps), endpoints"
foreach bin [lsort -dictionary [dict keys $needs]] {
  puts "$corner: $bin\t[dict get $needs $bin]"
}
set direct [lmap row $rows {expr {[dict get $row at_capture] ? $row : [continue]}}]
set series [lmap row $rows {expr {[dict get $row stack] > 1 ? $row : [continue]}}]
set avoided [lmap row $rows {expr {[dict get $row hold] < [dict get $row cells_slack] - 0.05 ? $row : [continue]}}]
set roomy [lmap row $rows {
  set slack [dict get $row input_setup]
  expr {[string is double -strict $slack] && $slack >= 100 ? $row : [continue]}
}]
puts "$corner: [llength $direct] endpoints whose last delay cell drives only them, [llength $series] with more than one in series at the pin"
puts "$corner: [llength $avoided] endpoints whose worst hold path avoids their delay cells"
puts "$corner: [llength $roomy] endpoints with at least 100 ps of setup slack at the chain input"
puts "$corner: endpoints with three or more cells: endpoint, cells, at the pin, hold slack ps, path hold slack ps, hold need ps, setup slack ps, at the chain input ps"
foreach row [lmap row $rows {expr {[dict get $row count] >= 3 ? $row : [continue]}}] {
  puts "$corner: [join [lmap key {endpoint count stack hold path_slack need setup input_setup} {
    expr {$key in {endpoint count stack} ? [dict get $row $key] : [figure [dict get $row $key]]}
  }] \t]"
}
exit [expr {$misses > 0}]
