source flow/common.tcl
source flow/tree_report.tcl
source flow/extraction.tcl

read_db $phys_dir/5_4_eco.odb

# fill
# every row is filled, so that each n-well reaches a tap, and each gap takes
# fill of its neighbours' threshold flavor
set fill_cells {}
foreach flavor $vt_flavors {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# final views
# the database and the DEF are written before extraction, which drops the
# router's patches
write_db $phys_dir/6_final.odb
write_def $phys_dir/6_final.def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $phys_dir/6_final.v

# parasitics
# the kit has one set of extraction rules, which serves both corners
set_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $phys_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $phys_dir/6_final.spef
}

# final timing
# the transmit window is left to sign-off, which times one corner at a time
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_false_path -to [get_ports {tx0_* tx1_*}]
report_corner_slack final
report_tree $report_dir/final_tree.rpt
set report $report_dir/final.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $report
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -corner slow -path_delay max -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
