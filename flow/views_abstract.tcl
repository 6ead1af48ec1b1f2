read_db $::env(VIEWS_DB)

# abstract
# the top routes over the block on M8 and M9 only, so each layer that the
# block uses is obstructed whole
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# west edge pin order, from south to north
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west [[$block getDieArea] xMin]
set pins {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] == $west} {
        set offset [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        lappend pins [list $offset [$term getName] [[$box getTechLayer] getName]]
      }
    }
  }
}
if {![llength $pins]} {
  error "no pin lies on the west edge"
}

set file [open $::env(VIEWS_WEST_PINS) w]
puts $file "# written by flow/views_abstract.tcl from the routed database, by make views"
puts $file "# pin, layer and centre in um from the south edge, from south to north"
foreach pin [lsort -real -index 0 $pins] {
  lassign $pin offset name layer
  puts $file [format "%-16s %s %8.3f" $name $layer $offset]
}
close $file
