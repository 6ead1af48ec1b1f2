yosys -import

set out_dir $::env(SYNTH_DIR)
set depth $::env(QUEUE_DEPTH)
if {![string is integer -strict $depth]} {
  error "QUEUE_DEPTH is '$depth', not a whole number"
}
file mkdir $out_dir

# slow corner views
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_64x64.lib]

# flops without a scan twin (DFFHQx4, DFFLQ, DFFASRHQN) would be left out of
# the chains, and the design has no latch. The xp sizes and the HB delay cells
# are kept for repair, as in the platform's own list
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* HB*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# kit cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib $lib
}

# elaborate
# read_slang elaborates as it reads, so the top parameter is given here, since
# a later chparam finds no parametric module
set rtl_files [exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["files"]))}]
read_slang --threads 4 --ignore-assertions --top dmu -G QUEUE_DEPTH=$depth {*}$rtl_files
setattr -unset init
hierarchy -check -top dmu

# generic synthesis
# adders take the Kogge-Stone carry tree, because a ripple carry cost about
# 250 ps on the hash and counter paths
synth -top dmu -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# flops are named while the hierarchy stands, after the net of their own
# module. Named after flattening, a register can take the name of any alias of
# its net, such as a synchronizer's input
yosys rename -wire t:*DFF*
flatten
opt
techmap
opt_clean -purge

# flops
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

# gates
set abc_constraints $out_dir/abc.constr
set constraint_file [open $abc_constraints w]
puts $constraint_file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraint_file "set_load 3.898"
close $constraint_file

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
# the script maps for delay and then sizes, because the default area flow left
# the front end 400 ps short of the period
abc -script flow/abc.script -D 943 -constr $abc_constraints {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# ties
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean

# reports
foreach lib $macro_libs {
  lappend liberty_args -liberty $lib
}
tee -o $out_dir/check.rpt check -assert -mapped
tee -o $out_dir/cells.rpt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $out_dir/dmu.v
