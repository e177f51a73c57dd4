source flow/$::env(BLOCK)/setup.tcl
source flow/lib/common.tcl

read_kit TT
read_db $::env(DB)
source $::kit/setRC.tcl

# The layer RC of the kit is one set for every corner, so one estimate serves them all.
set views $::env(VIEWS)
file mkdir $views
estimate_parasitics -placement -spef_file $views/$design.spef
write_verilog $views/$design.v
