source flow/common.tcl

read_db $::env(VIEWS_DB)
read_spef -corner slow $::env(VIEWS_SPEF_SLOW)
read_spef -corner fast $::env(VIEWS_SPEF_FAST)

# the port budgets are taken against the built tree at both corners, so the
# register nearest the mean arrival is the one nearest at each
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(VIEWS_SDC).body
set body [open $::env(VIEWS_SDC).body]
set file [open $::env(VIEWS_SDC) w]
puts $file "# written by flow/views_sdc.tcl from $::env(VIEWS_MODE_SDC) on the routed database, by make views"
puts -nonewline $file [read $body]
close $file
close $body
file delete $::env(VIEWS_SDC).body
