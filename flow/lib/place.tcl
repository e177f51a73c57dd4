source flow/$::env(BLOCK)/setup.tcl
source flow/lib/common.tcl

load_stage global_place $slow_corner

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# SAVE
save_stage place

# REPORTS
file mkdir $::work/reports
report_cells $::work/reports/place_cells.txt
report_stage_timing $::work/reports/place_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $::work/reports/place_paths.txt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::work/reports/place_electrical.txt
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::work/place.png
