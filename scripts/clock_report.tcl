set check_name clock_report
source [file join [file dirname [info script]] timing_session.tcl]

# limits of the requirements, in ps
set insertion_limit 350
set skew_limit 80
set band_limit 30

sta::worst_slack_cmd max

# core_clk sinks
# clock gates are no sinks, and all_registers names only one clock pin of a
# macro, so macro pins are taken from the clocks that reach them
set arrivals [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[$pin instance] ni $macros} {
    dict set arrivals [get_full_name [$pin instance]] [get_full_name $pin] [late_arrival $pin core_clk]
  }
}
foreach inst $macros {
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load] && "core_clk" in [lmap item [get_property $pin clocks] {get_name $item}]} {
      dict set arrivals [get_full_name $inst] [get_full_name $pin] [late_arrival $pin core_clk]
    }
  }
  $pins finish
}
set sinks {}
dict for {inst pins} $arrivals {
  lappend sinks {*}[dict values $pins]
}
if {[llength $sinks] == 0} {
  cannot_run "core_clk reaches no register"
}
set insertion [tcl::mathfunc::max {*}$sinks]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$sinks]}]
set tree_mean [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]

# registers on port paths
set groups [list \
  "local port" {lp_req_valid lp_req_data* lp_rsp_ready} {lp_req_ready lp_rsp_valid lp_rsp_data*} \
  "register port" {reg_req reg_write reg_addr* reg_wdata*} {reg_ack reg_rdata*} \
  "bus stages" {bus_in*} {bus_out*} \
  "transmit flops" {} {tx0_* tx1_*}]
set members [dict create]
set band [dict create]
foreach {group inputs outputs} $groups {
  set cells {}
  if {$inputs ne ""} {
    lappend cells {*}[sta::get_fanout -from [get_ports $inputs] -endpoints_only -flat -only_cells]
  }
  lappend cells {*}[sta::get_fanin -to [get_ports $outputs] -startpoints_only -flat -only_cells]
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $arrivals $name]} {
      dict set members $group $name 1
      dict set band $name [dict get $arrivals $name]
    }
  }
  if {![dict exists $members $group]} {
    cannot_run "no core_clk register found on the $group paths"
  }
}
set port_times {}
dict for {name pins} $band {
  dict for {pin time} $pins {
    lappend port_times [list $time $pin]
  }
}
set port_times [lsort -real -index 0 $port_times]
set port_mean [expr {[tcl::mathop::+ {*}[lmap item $port_times {lindex $item 0}]] / [llength $port_times]}]
set below [expr {[lindex $port_times 0 0] - $port_mean}]
set above [expr {[lindex $port_times end 0] - $port_mean}]
set farthest [lindex $port_times [expr {-$below > $above ? 0 : "end"}] 1]

# table
puts ""
puts "clock report at the $corner corner ($tag), $::env(TIMING_DB), parasitics: $spef"
puts [format "%-36s %16s   %s" figure value limit]
puts [format "%-36s %16d" "core_clk sinks" [llength $sinks]]
puts [format "%-36s %16.1f   at most %d" "core_clk insertion (ps)" $insertion $insertion_limit]
puts [format "%-36s %16.1f   at most %d" "core_clk skew (ps)" $skew $skew_limit]
puts [format "%-36s %16.1f" "core_clk mean arrival (ps)" $tree_mean]
puts [format "%-36s %16d" "port registers" [dict size $band]]
puts [format "%-36s %16.1f" "port register mean arrival (ps)" $port_mean]
puts [format "%-36s %16s   within %d" "port register band (ps)" [format "%.1f to %.1f" $below $above] $band_limit]
puts ""
puts [format "%-16s %10s %12s %12s %12s" group registers "mean (ps)" "from mean" "to mean"]
foreach {group inputs outputs} $groups {
  set times {}
  foreach name [dict keys [dict get $members $group]] {
    lappend times {*}[dict values [dict get $band $name]]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%-16s %10d %12.1f %12.1f %12.1f" $group [dict size [dict get $members $group]] $mean \
    [expr {[tcl::mathfunc::min {*}$times] - $port_mean}] [expr {[tcl::mathfunc::max {*}$times] - $port_mean}]]
}
puts ""

verdict [expr {$insertion <= $insertion_limit}] [format "core_clk insertion %.1f ps, at most %d" $insertion $insertion_limit]
verdict [expr {$skew <= $skew_limit}] [format "core_clk skew %.1f ps, at most %d" $skew $skew_limit]
verdict [expr {max(-$below, $above) <= $band_limit}] \
  [format "port registers %.1f to %.1f ps from their mean of %.1f ps, within %d (farthest %s)" $below $above $port_mean $band_limit $farthest]
exit [expr {$misses > 0}]
