suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_2*.lib*]] {
  read_liberty $file
}
foreach macro {fakeram_256x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design dmu

read_sdc $::env(VIEWS_SDC)
puts "read $::env(VIEWS_SDC) in full, with [llength [all_clocks]] clocks"
