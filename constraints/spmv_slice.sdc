set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set period [dict get {func 943 shift 5000} $mode]
set budget [dict get {func 566 shift 2000} $mode]

# CORE_CLK
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram views are characterized at one typical point only, so they take twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# TEST MODE
# The flow reads this file without SIGNOFF_MODE. The test inputs are then left free, so that
# placement and hold repair see the shift paths at the functional period.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Functional mode runs with the SRAM enables live and every scan mux on its D input. Shift mode
  # holds the SRAMs off and leaves scan_en free, so that its tree to every SE pin is timed at the
  # shift clock.
  set test_value [dict get {func 0 shift 1} $mode]
  set_case_analysis $test_value [get_ports test_mode]
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
  }
} else {
  # scan_en and test_mode only change between shift cycles, so in the flow their fanout trees
  # get five functional cycles, about one shift period, instead of one.
  set_multicycle_path -setup 5 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 4 -from [get_ports {scan_en test_mode}]
}

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

proc port_budget {inputs outputs} {
  global outside budget
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget [get_ports $inputs]
    set_input_delay {*}$outside -min 0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget [get_ports $outputs]
    set_output_delay {*}$outside -min 0 [get_ports $outputs]
  }
}

# frontier
port_budget {fr_valid fr_id[*]} {fr_credit}

# tile load
port_budget {tl_valid tl_data[*] tl_target[*] tl_last} {tl_credit}

# next frontier
port_budget {nf_credit} {nf_valid nf_row[*] nf_parent[*] nf_end}

# control and status
port_budget {rst_n cfg_clear} {st_busy st_error pm_products[*] pm_first_cycles[*]}

# test
port_budget {test_mode scan_en scan_in[*]} {scan_out[*]}
