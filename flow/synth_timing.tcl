set out_dir $::env(SYNTH_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# RVT first, so that the session keeps the kit's ps and fF
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_verilog $out_dir/dmu.v
link_design dmu
source constraints/func.sdc

# Clocks are ideal and nets carry pin loads only, so these paths are
# optimistic and serve to find logic that is too deep for the period.
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $out_dir/timing_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/timing_hold.rpt
report_tns -digits 1 > $out_dir/timing_summary.rpt
report_wns -digits 1 >> $out_dir/timing_summary.rpt
report_worst_slack -max -digits 1 >> $out_dir/timing_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/timing_electrical.rpt
