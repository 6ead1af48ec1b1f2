proc cannot_run {message} {
  puts "ERROR: $::check_name: $message"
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
# a clock gate held open by scan_en in shift passes no rising edge in the
# timer, because the condition on its falling-only arc disables the default
# arc, so the sequential libraries are read from a copy without it
foreach file $libraries {
  if {[string match *_SEQ_* $file]} {
    set input [open $file rb]
    set text [read $input]
    close $input
    if {[string match *.gz $file]} {
      set text [zlib gunzip $text]
    }
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} {
      cannot_run "[file tail $file] has no clock gate arc to open"
    }
    set output [file tempfile copy [file rootname [file tail $file]]]
    fconfigure $output -translation binary
    puts -nonewline $output $text
    close $output
    read_liberty $copy
    file delete $copy
  } else {
    read_liberty $file
  }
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

# parasitics of every net with a load
# a SPEF cut between two nets reads without an error, and the nets after the
# cut would then be timed without their wires
if {$spef ne "estimate"} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set bare {}
  foreach line [split [sta::redirect_string_end] \n] {
    if {$line eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
      continue
    }
    if {![regexp {^ (\S+)$} $line -> name] || [set pin [sta::find_pin $name]] eq "NULL"} {
      cannot_run "unparsed line of the parasitic annotation: '$line'"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
    } elseif {[set bterm [$block findBTerm $name]] ne "NULL"} {
      set net [$bterm getNet]
    } else {
      cannot_run "no pin or port $name in [$block getName]"
    }
    if {$net eq "NULL"} {
      continue
    }
    set outputs [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]}}]
    if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] + [llength $outputs] > 0} {
      lappend bare $name
    }
  }
  if {$bare ne ""} {
    cannot_run "$spef has no parasitics for [llength $bare] drivers with loads, first [lindex $bare 0]"
  }
}

# macros
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [sta::find_instance [$inst getName]]
  }
}

set misses 0
proc verdict {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}]: $::corner $text"
  if {!$ok} {
    incr ::misses
  }
}

# rising-edge arrival of a clock at a pin, late, in ps
proc late_arrival {pin clock} {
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
