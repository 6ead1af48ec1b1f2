# clock arrival at the registers, per clock and corner, with the registers on
# port paths and the macro clock pins apart
proc port_registers {} {
  set cells {}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ne "scan_en"} {
      lappend inputs $port
    }
  }
  foreach inst [get_cells -quiet [get_fanout -from $inputs -endpoints_only -only_cells]] {
    dict set cells [get_full_name $inst] 1
  }
  foreach inst [get_cells -quiet [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set cells [get_full_name $inst] 1
  }
  return $cells
}

proc report_tree {file} {
  set ports [port_registers]
  set arrivals [::clock_arrival::latencies {}]
  set out [open $file w]
  puts $out [format "%-10s %-5s %6s %8s %8s %8s %8s %8s %8s %8s" \
    clock corner pins min_ps max_ps mean_ps skew_ps port_lo port_hi macro_hi]
  dict for {clock pins} $arrivals {
    foreach corner {slow fast} {
      set registers {}
      set at_ports {}
      set macros {}
      dict for {pin corners} $pins {
        if {![dict exists $corners $corner]} {
          continue
        }
        set time [expr {[dict get $corners $corner] * 1e12}]
        set inst [$pin instance]
        if {[string match fake* [get_name [$inst cell]]]} {
          lappend macros $time
          continue
        }
        lappend registers $time
        if {[dict exists $ports [get_full_name $inst]]} {
          lappend at_ports $time
        }
      }
      if {$registers eq ""} {
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
      set low [tcl::mathfunc::min {*}$registers]
      set high [tcl::mathfunc::max {*}$registers]
      set port_low [expr {$at_ports eq "" ? 0 : [tcl::mathfunc::min {*}$at_ports] - $mean}]
      set port_high [expr {$at_ports eq "" ? 0 : [tcl::mathfunc::max {*}$at_ports] - $mean}]
      set macro_high [expr {$macros eq "" ? 0 : max(abs([tcl::mathfunc::min {*}$macros] - $mean), abs([tcl::mathfunc::max {*}$macros] - $mean))}]
      set line [format "%-10s %-5s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" \
        $clock $corner [llength $registers] $low $high $mean [expr {$high - $low}] $port_low $port_high $macro_high]
      puts $out $line
      puts "tree $line"
    }
  }
  close $out
}

proc report_corner_slack {stage} {
  foreach name {slow fast} {
    set corner [sta::find_scene $name]
    puts [format "%s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $stage $name \
      [expr {[sta::worst_slack_scene $corner max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e12}]]
  }
}
