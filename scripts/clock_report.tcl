proc cannot_run {message} {
  puts "ERROR: clock_report: $message"
  exit 2
}

foreach name {TIMING_DB TIMING_SPEF TIMING_CORNER SDC_FUNC FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
set corner $::env(TIMING_CORNER)
if {![dict exists {slow SS fast FF} $corner]} {
  cannot_run "corner '$corner' is neither slow nor fast"
}
set spef $::env(TIMING_SPEF)
foreach file [list $::env(TIMING_DB) $::env(SDC_FUNC) {*}[expr {$spef eq "estimate" ? "" : $spef}]] {
  if {![file readable $file]} {
    cannot_run "cannot read $file"
  }
}

# limits of the requirements, in ps
set insertion_limit 350
set skew_limit 80
set band_limit 30

# one corner per session
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
suppress_message STA 1212
set tag [dict get {slow SS fast FF} $corner]
set libraries {}
foreach flavor {RVT LVT SLVT} {
  foreach file [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${flavor}_${tag}_nldm_2*.lib*]] {
    # the 250407 respin repeats the library name of the 211120 file
    if {![string match *_250407.* $file]} {
      lappend libraries $file
    }
  }
}
if {[llength $libraries] != 15} {
  cannot_run "found [llength $libraries] $tag libraries in $lib_dir, 15 expected"
}
foreach file $libraries {
  read_liberty $file
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $::env(TIMING_DB)

proc load_parasitics {} {
  if {$::spef eq "estimate"} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    return
  }
  # an extracted SPEF of a flat block may use '|' as divider, because '/' can be part of a name
  if {![regexp -line {^\*DIVIDER\s+(\S)} [exec head -c 4096 $::spef] -> divider]} {
    cannot_run "$::spef has no DIVIDER line"
  }
  sta::set_path_divider $divider
  read_spef $::spef
  sta::set_path_divider /
}

# constraints with propagated clocks
# the SDC measures the mean register arrival, so the parasitics are read before
# it and again after it, because a load set after that measurement is
# otherwise timed on stale net models
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
load_parasitics
sta::worst_slack_cmd max

# rising-edge arrival of a clock at a pin, late, in ps
proc edge_arrival {pin clock} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      set time [expr {[$path arrival] * 1e12}]
      if {$found eq "" || $time > $found} {
        set found $time
      }
    }
  }
  $paths finish
  if {$found eq ""} {
    cannot_run "$clock has no propagated arrival at [get_full_name $pin]"
  }
  return $found
}

# core_clk sinks
# clock gates are no sinks, and all_registers names only one clock pin of a
# macro, so macro pins are taken from the clocks that reach them
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [sta::find_instance [$inst getName]]
  }
}
set arrivals [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[$pin instance] ni $macros} {
    dict set arrivals [get_full_name [$pin instance]] [get_full_name $pin] [edge_arrival $pin core_clk]
  }
}
foreach inst $macros {
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load] && "core_clk" in [lmap item [get_property $pin clocks] {get_name $item}]} {
      dict set arrivals [get_full_name $inst] [get_full_name $pin] [edge_arrival $pin core_clk]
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

set misses 0
proc verdict {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}]: $::corner $text"
  if {!$ok} {
    incr ::misses
  }
}
verdict [expr {$insertion <= $insertion_limit}] [format "core_clk insertion %.1f ps, at most %d" $insertion $insertion_limit]
verdict [expr {$skew <= $skew_limit}] [format "core_clk skew %.1f ps, at most %d" $skew $skew_limit]
verdict [expr {max(-$below, $above) <= $band_limit}] \
  [format "port registers %.1f to %.1f ps from their mean of %.1f ps, within %d (farthest %s)" $below $above $port_mean $band_limit $farthest]
exit [expr {$misses > 0}]
