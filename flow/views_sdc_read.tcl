suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_2*.lib*]] {
  read_liberty $file
}
foreach macro {fakeram_256x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design dmu

read_sdc $::env(VIEWS_SDC)
puts "read $::env(VIEWS_SDC) in full, with [llength [all_clocks]] clocks"

# unconstrained endpoints
# a forwarded clock output carries only its generated clock, and a reset
# synchronizer input is bounded by set_max_delay from a port without input
# delay, which check_setup counts as unconstrained too. Any other is a fault
set clock_outputs {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[sta::Pin_is_top_level_port $source]} {
      lappend clock_outputs [get_full_name $source]
    }
  }
}

set ends 0
set forwarded 0
set bounded 0
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $error 1 end] {
    incr ends
    if {$name in $clock_outputs} {
      incr forwarded
      continue
    }
    set endpoint [get_ports -quiet $name]
    if {![llength $endpoint]} {
      set endpoint [get_pins -quiet $name]
    }
    if {![llength $endpoint]} {
      puts "FAIL: check_setup names $name, which is no port or pin of the netlist"
      continue
    }
    set path_end [find_timing_paths -to $endpoint -path_delay max]
    if {[llength $path_end] == 1 && [$path_end is_path_delay]
        && [sta::Pin_is_top_level_port [get_property $path_end startpoint]]} {
      incr bounded
      continue
    }
    puts "FAIL: $name is unconstrained, and neither a forwarded clock nor bounded from a port"
  }
}
puts "unconstrained endpoints: $ends, forwarded clock outputs $forwarded, bounded from a port $bounded"
