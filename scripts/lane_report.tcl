package require json

set check_name lane_report
source [file join [file dirname [info script]] timing_session.tcl]

# limits of the requirements, in ps
set spread_limit 50
set window_start 380
set window_end 80
set offset_limit 60
set insertion_limit 150
set skew_limit 25

# the receive window comes from the requirements, whatever the SDC holds
foreach lane {0 1} {
  set_input_delay -clock rx_lclk$lane -max $window_start [get_ports rx${lane}_*]
  set_input_delay -clock rx_lclk$lane -min $window_end [get_ports rx${lane}_*]
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min

proc checks {args} {
  sta::redirect_string_begin
  report_checks {*}$args -group_path_count 100000 -endpoint_path_count 1 -format json
  set text [sta::redirect_string_end]
  if {[catch {json::json2dict $text} report] || ![dict exists $report checks]} {
    cannot_run "report_checks $args gave no readable checks"
  }
  return [dict get $report checks]
}

# rising-edge arrival of a clock at a pin, in seconds
proc edge_arrival {pin clock side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      set time [$path arrival]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
        set found $time
      }
    }
  }
  $paths finish
  return $found
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

set results [dict create]
foreach lane {0 1} {
  set clock rx_lclk$lane
  set forwarded tx_fclk$lane

  # receive capture flops
  set inputs [get_ports rx${lane}_*]
  set capture [sta::get_fanout -from $inputs -endpoints_only -flat]
  if {[llength $capture] == 0} {
    cannot_run "no capture flop behind the rx${lane}_* ports"
  }
  set setup_checks [checks -from $inputs -path_delay max]
  set hold_checks [checks -from $inputs -path_delay min]
  if {[llength $setup_checks] != [llength $capture] || [llength $hold_checks] != [llength $capture]} {
    cannot_run "lane $lane has [llength $capture] capture flops, but [llength $setup_checks] setup and [llength $hold_checks] hold checks"
  }
  dict set results $lane capture [llength $capture]
  dict set results $lane spread -1
  foreach side {setup hold} checks [list $setup_checks $hold_checks] {
    set offsets {}
    set slacks {}
    foreach check $checks {
      set clock_arrival [dict get [lindex [dict get $check target_clock_path] end] arrival]
      lappend offsets [list [ps [expr {[dict get $check data_arrival_time] - $clock_arrival}]] [dict get $check endpoint]]
      lappend slacks [ps [dict get $check slack]]
    }
    set offsets [lsort -real -index 0 $offsets]
    set width [expr {[lindex $offsets end 0] - [lindex $offsets 0 0]}]
    if {$width > [dict get $results $lane spread]} {
      dict set results $lane spread $width
      dict set results $lane spread_ends [list [lindex $offsets 0 1] [lindex $offsets end 1]]
    }
    dict set results $lane $side [tcl::mathfunc::min {*}$slacks]
  }

  # transmit offset at the pins
  # the offset runs from the forwarded edge to the data change, with the late
  # data against the early clock and the reverse. The timer's signed credit
  # for the shared part of the tree moves the clock edge in both
  set outputs [get_ports tx${lane}_*]
  set clock_pin [sta::find_pin $forwarded]
  set clock_early [edge_arrival $clock_pin $forwarded min]
  set clock_late [edge_arrival $clock_pin $forwarded max]
  if {$clock_early eq "" || $clock_late eq ""} {
    cannot_run "$forwarded has no propagated arrival at its pin"
  }
  set latest {}
  set earliest {}
  set checked [llength $outputs]
  foreach check [checks -to $outputs -path_delay max] {
    lappend latest [list [ps [expr {[dict get $check data_arrival_time] - $clock_early - [dict get $check crpr]}]] [dict get $check endpoint]]
  }
  foreach check [checks -to $outputs -path_delay min] {
    lappend earliest [list [ps [expr {[dict get $check data_arrival_time] - $clock_late - [dict get $check crpr]}]] [dict get $check endpoint]]
  }
  if {[llength $latest] != $checked || [llength $earliest] != $checked} {
    cannot_run "lane $lane has $checked transmit outputs, but [llength $latest] late and [llength $earliest] early checks"
  }
  dict set results $lane outputs $checked
  lassign [lindex [lsort -real -index 0 $earliest] 0] offset port
  dict set results $lane earliest $offset
  dict set results $lane earliest_port $port
  lassign [lindex [lsort -real -index 0 $latest] end] offset port
  dict set results $lane latest $offset
  dict set results $lane latest_port $port

  # lane clock sinks, flops and the elastic buffer's write clock
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[$pin instance] ni $macros} {
      lappend sinks $pin
    }
  }
  foreach inst $macros {
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_load] && $clock in [lmap item [get_property $pin clocks] {get_name $item}]} {
        lappend sinks $pin
      }
    }
    $pins finish
  }
  set arrivals {}
  foreach pin $sinks {
    set time [edge_arrival $pin $clock max]
    if {$time eq ""} {
      cannot_run "$clock has no propagated arrival at [get_full_name $pin]"
    }
    lappend arrivals [list [ps $time] [get_full_name $pin]]
  }
  if {[llength $arrivals] == 0} {
    cannot_run "$clock reaches no register"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  dict set results $lane sinks [llength $arrivals]
  dict set results $lane insertion [lindex $arrivals end 0]
  dict set results $lane skew [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]
  dict set results $lane skew_ends [list [lindex $arrivals 0 1] [lindex $arrivals end 1]]
}

# table
puts ""
puts "lane report at the $corner corner ($tag), $::env(TIMING_DB), parasitics: $spef"
puts [format "%-34s %10s %10s   %s" figure "lane 0" "lane 1" limit]
foreach {key label limit} [list \
    capture "receive capture flops" "" \
    spread "receive spread (ps)" "at most $spread_limit" \
    setup "receive setup slack (ps)" "at least 0" \
    hold "receive hold slack (ps)" "at least 0" \
    outputs "transmit outputs" "" \
    earliest "transmit offset, earliest (ps)" "at least -$offset_limit" \
    latest "transmit offset, latest (ps)" "at most $offset_limit" \
    sinks "lane clock sinks" "" \
    insertion "lane clock insertion (ps)" "at most $insertion_limit" \
    skew "lane clock skew (ps)" "at most $skew_limit"] {
  set values [lmap lane {0 1} {dict get $results $lane $key}]
  if {$limit eq ""} {
    puts [format "%-34s %10d %10d" $label {*}$values]
  } else {
    puts [format "%-34s %10.1f %10.1f   %s" $label {*}$values $limit]
  }
}
puts ""

foreach lane {0 1} {
  dict with results $lane {
    verdict [expr {$spread <= $spread_limit}] [format "lane %d receive spread %.1f ps, at most %d (earliest data at %s, latest at %s)" \
      $lane $spread $spread_limit {*}$spread_ends]
    verdict [expr {$setup >= 0 && $hold >= 0}] [format "lane %d receive window %d to %d ps, setup slack %.1f ps, hold slack %.1f ps" \
      $lane $window_start $window_end $setup $hold]
    verdict [expr {$earliest >= -$offset_limit && $latest <= $offset_limit}] [format "lane %d transmit offset %.1f ps (%s) to %.1f ps (%s), within %d" \
      $lane $earliest $earliest_port $latest $latest_port $offset_limit]
    verdict [expr {$insertion <= $insertion_limit}] [format "lane %d clock insertion %.1f ps, at most %d" \
      $lane $insertion $insertion_limit]
    verdict [expr {$skew <= $skew_limit}] [format "lane %d clock skew %.1f ps, at most %d (earliest at %s, latest at %s)" \
      $lane $skew $skew_limit {*}$skew_ends]
  }
}
exit [expr {$misses > 0}]
