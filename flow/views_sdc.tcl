source flow/common.tcl

read_db $::env(VIEWS_DB)
read_spef -corner slow $::env(VIEWS_SPEF_SLOW)
read_spef -corner fast $::env(VIEWS_SPEF_FAST)

# the port budgets are taken against the built tree at both corners, so the
# register nearest the mean arrival is the one nearest at each
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]

# scan_en loads
set scan_en [get_ports scan_en]
set held_pins {}
set open_gates 0
set loads [get_pins -of_objects [get_nets scan_en] -filter "direction==input"]
while {[llength $loads]} {
  set pin [lindex $loads 0]
  set loads [lrange $loads 1 end]
  set cell [get_cells -of_objects $pin]
  set value [sta::pin_sim_logic_value $pin]
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set output [get_pins -of_objects $cell -filter "direction==output"]
    lappend loads {*}[get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"]
  } elseif {[get_property $cell is_clock_gate] && $value eq "1"} {
    incr open_gates
  } else {
    lappend held_pins $pin $value
  }
}

# clock gates in shift
# the ICGx1 model carries the rising clock only on its arc without a
# condition, and OpenSTA drops that arc once SE is held at 1, so every
# register behind a gate would lose its clock and its scan path would go
# untimed. scan_en is held at the register pins instead and left free at the
# gates, where it is timed from the port with the 40% budget of the core ports
if {$open_gates} {
  set reference [at_mean_arrival core_clk]
  set budget [expr {0.4 * [get_property [get_clocks core_clk] period]}]
  unset_case_analysis $scan_en
  foreach {pin value} $held_pins {
    set_case_analysis $value $pin
  }
  set_input_delay {*}$reference -max $budget $scan_en
  set_input_delay {*}$reference -min 0 $scan_en
  puts "scan_en held at [expr {[llength $held_pins] / 2}] pins in place of its port, $open_gates clock gates left free"
}

write_sdc -no_timestamp $::env(VIEWS_SDC).body
set body [open $::env(VIEWS_SDC).body]
set file [open $::env(VIEWS_SDC) w]
puts $file "# written by flow/views_sdc.tcl from $::env(VIEWS_MODE_SDC) on the routed database, by make views"
set noted 0
while {[gets $body line] >= 0} {
  if {$open_gates && !$noted && [string match set_case_analysis* $line]} {
    puts $file "# scan_en is held at 1 at the scan flops and left free at the $open_gates clock gates,"
    puts $file "# because OpenSTA drops a gate's only rising clock arc when its SE pin is"
    puts $file "# held at 1. scan_en is timed into the gates with the core ports' budget"
    set noted 1
  }
  puts $file $line
}
close $file
close $body
file delete $::env(VIEWS_SDC).body
if {$open_gates && !$noted} {
  error "views_sdc: no case analysis written for scan_en"
}
