source flow/$::env(BLOCK)/setup.tcl
source flow/lib/common.tcl

load_stage floorplan $slow_corner

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# The timing-driven passes leave buffers on macro pins and in channels, so the stage is
# legalized before it is saved and checked.
detailed_placement

save_stage global_place
