source flow/$::env(BLOCK)/setup.tcl
source flow/lib/common.tcl

load_stage $::env(STAGE) $slow_corner
estimate_parasitics -placement

set prefix $::work/reports/$::env(STAGE)_$::env(SIGNOFF_MODE)
report_stage_timing ${prefix}_timing.txt
report_checks -path_delay max -group_path_count 5 -format end > ${prefix}_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > ${prefix}_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
