source flow/common.tcl
source flow/scan_order.tcl

read_db $phys_dir/4_2_chains.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_flow_rc
set_dont_use $dont_use_cells

# repair after the tree
# the forwarded outputs were balanced in the tree step, and the timer would misjudge
# them with both corners in one session, so repair leaves them alone.
# scan_en is freed for the hold repair of shift paths, but both modes hold
# it constant, so its own paths are not repaired
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
set_false_path -to [get_ports {tx0_* tx1_*}]
set_false_path -setup -from [get_ports scan_en]
# buffers for electrical repair
# with scan_en freed, repair_design buffers it to every scan flop's SE pin,
# and in the flow of d19e0c9 it chose 369 BUFx16f for that (118 um2). Both
# modes hold scan_en constant, so its tree has only Liberty's slew and
# capacitance to meet, and this repair takes buffers up to BUFx5: 371 of them,
# 44 um2, with the SE pins' slew at most 91 ps at SS on the same database
set large_buffers [get_lib_cells {*/BUFx6f_* */BUFx8_* */BUFx10_* */BUFx12_* */BUFx12f_* */BUFx16f_* */BUFx24_*}]
set_dont_use $large_buffers
repair_design
unset_dont_use $large_buffers
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
repair_scan_hold $::env(SCAN_HOLD_MARGIN_PS)
# hold delay cells are freed for this step only, since the fakeram inputs
# need about 50 ps at every corner
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin 0
set_dont_use $dont_use_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source flow/tree_report.tcl
report_tree $report_dir/cts_tree.rpt
set report $report_dir/cts.rpt
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -format end > $report
report_checks -corner fast -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_corner_slack cts
report_design_area

write_db $phys_dir/4_cts.odb
