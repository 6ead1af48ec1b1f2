set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set macros {fakeram_256x64 fakeregfile_64x64}
set vt_flavors {R L SL}
set phys_dir $::env(PHYS_DIR)
set report_dir $phys_dir/reports
file mkdir $report_dir

set_thread_count $::env(NUM_THREADS)
source $platform_dir/liberty_suppressions.tcl
# the FF respin of the RVT SIMPLE library has arcs that the SS view lacks
suppress_message STA 1111

# liberty at the slow and fast corners
# the macros have a typical view only, which serves both corners under the
# 10% derate of the constraints
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach flavor $vt_flavors {
    set vt [expr {$flavor eq "SL" ? "SLVT" : "${flavor}VT"}]
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
      # same library name as the FF file of 211120
      if {[string match *_250407.* $file]} {
        continue
      }
      read_liberty -corner $corner $file
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* HB*}

# clock nets are estimated on M5, where the tree is routed, in place of the
# platform's 51 ohm/um average
proc set_flow_rc {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}
