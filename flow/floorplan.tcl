source flow/common.tcl

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}
read_verilog $::env(NETLIST)
link_design dmu
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# both sides are multiples of 2.16 um, where the row height and the M4 pitch
# meet, and the height is rounded last to hold the utilization
set utilization $::env(CORE_UTILIZATION)
set aspect $::env(CORE_ASPECT_RATIO)
set grid 2.16
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {round(sqrt($core_area / $aspect) / $grid) * $grid}]
set core_height [expr {round($core_area / $core_width / $grid) * $grid}]

# the outline is frozen with the RTL, so that pins and pin order stay put
# for the top. A later netlist keeps it while its utilization stays within a
# point of the target
if {$::env(CORE_WIDTH) ne ""} {
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
  set frozen [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
  if {abs($frozen - $utilization) > 0.01} {
    error [format "the frozen outline gives %.1f%% utilization, over a point from %.0f%%" [expr {100 * $frozen}] [expr {100 * $utilization}]]
  }
}
set margin $grid
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

source flow/macros.tcl
source flow/pins.tcl

# taps and end caps
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 \
  -halo_width_y 1.08

report_design_area
write_db $phys_dir/2_floorplan.odb
