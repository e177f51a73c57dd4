source flow/spmv_engine/setup.tcl
source flow/lib/common.tcl

# Static drop of the top grid at the typical corner, fed from its M9 straps as sign-off feeds it.
load_stage $::env(STAGE) TT

# M8 and M9 have no resistance in the platform, which stops the analysis (PSM-0021). These are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# SLICE CURRENT
# The slice views carry no power. Each slice is taken at its own logic power from the abstract
# session, plus 2.5 mW for each of its ten SRAMs.
set report [open $abstract/${slice_master}_power.txt]
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} [read $report] -> slice_watts
close $report
set slice_watts [expr {$slice_watts + 10 * 2.5e-3}]
puts [format "slice power %.1f mW" [expr {$slice_watts * 1e3}]]
foreach inst [slice_instances] {
  set_pdnsim_inst_power -inst [$inst getName] -power $slice_watts
}

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
file mkdir $::work/reports
report_power > $::work/reports/$::env(STAGE)_power.txt
analyze_power_grid -net VDD -source_type STRAPS -voltage_file $::work/reports/$::env(STAGE)_ir_vdd.csv
analyze_power_grid -net VSS -source_type STRAPS -voltage_file $::work/reports/$::env(STAGE)_ir_vss.csv
