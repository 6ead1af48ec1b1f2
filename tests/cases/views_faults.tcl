set file [open $::env(MODEL_LIB)]
set lines [split [read $file] "\n"]
close $file

set kept {}
set pin ""
set type ""
set moved 0
set dropped 0
set skip 0
foreach line $lines {
  if {$skip} {
    incr skip [regexp -all {\{} $line]
    incr skip -[regexp -all {\}} $line]
    continue
  }

  # reg_ack dropped whole
  if {[regexp {^\s*pin\("reg_ack"\)} $line]} {
    set skip 1
    incr dropped
    continue
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type

  # setup of a rising lp_req_valid 30 ps later
  if {$pin eq "lp_req_valid" && $type eq "setup_rising"
      && [regexp {^\s*rise_constraint} $line]} {
    set moved 1
  }
  if {$moved == 1 && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head value tail]} {
    set line $head[format %.5f [expr {$value + 30}]]$tail
    set moved 2
  }
  lappend kept $line
}
if {$moved != 2 || $dropped != 1} {
  error "the setup arc of lp_req_valid or the pin reg_ack is not in $::env(MODEL_LIB)"
}

set file [open $::env(FAULTY_LIB) w]
puts -nonewline $file [join $kept "\n"]
close $file
puts "wrote $::env(FAULTY_LIB)"
