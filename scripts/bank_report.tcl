set check_name bank_report
source [file join [file dirname [info script]] timing_session.tcl]
sta::worst_slack_cmd max

# worst slack over some pins and the number of hold delay cells on that path
proc worst_path {pins delay} {
  set worst ""
  foreach path [find_timing_paths -to $pins -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    cannot_run "no $delay path reaches [get_full_name [lindex $pins 0]]"
  }
  set delay_cells 0
  foreach point [get_property $worst points] {
    set pin [get_property $point pin]
    if {[string match HB* [get_name [[$pin instance] cell]]] && [$pin is_driver]} {
      incr delay_cells
    }
  }
  list [get_property $worst slack] $delay_cells [get_full_name [get_property $worst startpoint]]
}

set times {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[$pin instance] ni $macros} {
    lappend times [late_arrival $pin core_clk]
  }
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

puts ""
puts "bank report at the $corner corner ($tag), $::env(TIMING_DB), parasitics: $spef"
puts [format "register mean arrival %.1f ps, earliest %.1f ps, latest %.1f ps" $mean \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
puts [format "%-5s %9s %-8s %10s %6s %10s %6s  %s" bank "clock ps" pins "setup ps" cells "hold ps" cells "worst hold from"]
foreach inst [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {get_full_name $cell}]] {
  regexp {g_bank\[(\d+)\]} $inst -> bank
  set offset [expr {[late_arrival [get_pins $inst/clk] core_clk] - $mean}]
  foreach class {wd_in addr_in we_in ce_in} {
    set pins [get_pins $inst/$class*]
    lassign [worst_path $pins max] setup setup_cells
    lassign [worst_path $pins min] hold hold_cells from
    puts [format "%-5s %+9.1f %-8s %10.1f %6d %10.1f %6d  %s" $bank $offset $class $setup $setup_cells $hold $hold_cells $from]
  }
  set read [lindex [lsort -real [lmap path [find_timing_paths -from [get_pins $inst/clk] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    get_property $path slack
  }]] 0]
  puts [format "%-5s %+9.1f %-8s %10.1f" $bank $offset rd_out $read]
}
