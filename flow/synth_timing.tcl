set out_dir $::env(SYNTH_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set_thread_count 4

# physical views, needed to link
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef

# slow corner, RVT first so that the session keeps the kit's ps and fF
source $platform_dir/liberty_suppressions.tcl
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

# high-fanout nets are buffered by gain first, as placement will do, so that
# the paths left show logic depth. Clocks stay ideal and nets carry pin loads
# only, so every slack here is optimistic
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* HB*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
repair_design -pre_placement

report_tns -digits 1 > $out_dir/timing_summary.rpt
report_wns -digits 1 >> $out_dir/timing_summary.rpt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -digits 1 >> $out_dir/timing_summary.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $out_dir/timing_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/timing_hold.rpt
