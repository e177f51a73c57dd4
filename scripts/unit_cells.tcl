yosys -import

set top $::env(TOP)
set kit $::env(KIT)
set work $::env(WORK)

# LIBERTY
# The flow's synthesis reads the slow corner (CORNER = WC), LVT first and then SLVT.
set libs {}
foreach vt {LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    lappend libs {*}[glob $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*]
  }
}
lappend libs $kit/lib/NLDM/fakeram7_256x32.lib $kit/lib/NLDM/fakeram7_128x64.lib

set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}

read_liberty -overwrite -setattr liberty_cell -lib {*}$libs

# RTL
set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top]
foreach cell [tee -q -s result.string select -list-mod =A:liberty_cell] {
  lappend slang_args --blackboxed-module $cell
}
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(FILES) $kit/yoSys/cells_clkgate_L.v
setattr -unset init
hierarchy -check -top $top
opt_clean -purge

# GENERIC SYNTHESIS
# The flow runs the same two halves with -flatten. Here every module stays, so its cells can be
# counted per instance.
set extra_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $top -run :fine {*}$extra_map
synth -top $top -run fine: {*}$extra_map
chformal -remove
delete t:\$print

# Flops take their register names, as in the flow. Tcl has a rename command of its own, so the
# Yosys one is called through yosys.
yosys rename -wire
opt -purge

# CELL MAPPING
techmap -map $kit/yoSys/cells_latch_L.v
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

set constraints [open $work/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $work/abc.constr -D $::env(PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# The flow buffers pass-through wires of the flat top only, so submodules get none here.
insbuf -buf BUFx2_ASAP7_75t_L A Y $top

# REPORTS
tee -o $work/check.txt check -assert -mapped
tee -q -o $work/stat.txt stat -top $top {*}$lib_args
write_json $work/netlist.json
