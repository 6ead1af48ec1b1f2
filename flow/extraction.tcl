# extraction reads via resistance from the database, where the technology
# LEF has none, so the platform's setRC.tcl values (kilohms) are copied in
proc set_via_resistance {} {
  set file [open $::platform_dir/setRC.tcl]
  set text [read $file]
  close $file
  set count 0
  foreach {line via resistance} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} $text] {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000}]
    incr count
  }
  if {$count == 0} {
    error "no via resistance found in $::platform_dir/setRC.tcl"
  }
}
