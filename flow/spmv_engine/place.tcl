source flow/spmv_engine/setup.tcl
source flow/lib/common.tcl

load_stage pdn $slow_corner

# PORT BUFFERS
# test_mode is held at 0 by the constraints, and port buffering and slew repair skip a held input.
# It is released for both and held again before timing repair.
unset_case_analysis [get_ports test_mode]
buffer_ports

# GLOBAL PLACEMENT
global_placement -density $place_density -routability_driven \
  -pad_left 1 -pad_right 1

# REPAIR
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,vt_swap"

# The tile-bus inverters that drive a north and a south slice pin across the spine stay over the slew
# limit after a plain repair, so the last one keeps a margin.
repair_design -slew_margin 20 -cap_margin 10

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage place

# REPORTS
estimate_parasitics -placement
file mkdir $::work/reports
report_cells $::work/reports/place_cells.txt
report_stage_timing $::work/reports/place_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $::work/reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::work/reports/place_electrical.txt
report_design_area

# PICTURES
# Standard cells are drawn only at about 0.1 um a pixel or finer, so the whole engine is saved at that
# scale and the spine around the centre channel once more, closer.
set hidden {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -resolution 0.1 {*}$hidden $::work/place.png
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set x [expr {[$die xCenter] / double($dbu)}]
set y [expr {[$die yCenter] / double($dbu)}]
save_image -area [list [expr {$x - 60}] [expr {$y - 30}] [expr {$x + 60}] [expr {$y + 30}]] -width 1600 {*}$hidden \
  $::work/place_spine.png
