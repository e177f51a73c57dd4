set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set period [dict get {func 943 shift 5000} $mode]

# CORE_CLK
create_clock -name core_clk -period $period [get_ports core_clk]

# LITE_CLK
# lite_clk is defined on the output of the clock gate in the core_clk root, not on the divider register,
# because a generated clock on a register's own output crashes the tree builder. In functional mode the
# gate passes every second core_clk pulse (edges 1, 2 and 5). In shift mode test_mode opens the gate, so
# lite_clk follows core_clk.
set lite_gate [get_cells -hierarchical -filter "ref_name =~ ICGx*_ASAP7_75t_*"]
if {[llength $lite_gate] != 1} {
  error "expected one clock gate for lite_clk, found [llength $lite_gate]"
}
set lite_root [get_pins -of_objects $lite_gate -filter "direction == output"]
set lite_edges [dict get {func {1 2 5} shift {1 2 3}} $mode]
create_generated_clock -name lite_clk -source [get_ports core_clk] -edges $lite_edges $lite_root

# LITE_CLK_OUT
# The AXI4-Lite master runs on the forwarded clock, so the axil_ budgets count from this port.
create_generated_clock -name lite_clk_out -source $lite_root -master_clock lite_clk -divide_by 1 \
  [get_ports lite_clk_out]

# UNCERTAINTY
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The slice views fold in SRAM arcs that are characterized at one typical point only, so the slice
# takes twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */spmv_slice]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */spmv_slice]

# TEST MODE
# test_mode is static in every mode. At 0 it keeps the lite clock gate on its enable and the reset
# synchronizers live, at 1 it opens the gate and bypasses the synchronizers to inactive.
set test_value [dict get {func 0 shift 1} $mode]
set_case_analysis $test_value [get_ports test_mode]

# The flow reads this file without SIGNOFF_MODE and leaves scan_en free, so that placement and hold
# repair see the shift paths at the functional period. Sign-off holds it at 0 in func and leaves it
# free in shift, where its tree to every SE pin is timed at the shift clock.
if {[info exists ::env(SIGNOFF_MODE)]} {
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
  }
} else {
  # scan_en only changes between shift and capture, under the 200 MHz test clock, so its fanout to
  # every scan flop is given five core_clk cycles here instead of one.
  set_multicycle_path -setup -end 5 -from [get_ports scan_en]
  set_multicycle_path -hold -end 4 -from [get_ports scan_en]
}

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

proc port_budget {reference input_budget output_budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $input_budget [get_ports $inputs]
    set_input_delay {*}$reference -min 0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $output_budget [get_ports $outputs]
    set_output_delay {*}$reference -min 0 [get_ports $outputs]
  }
}

set core_mean [at_mean_arrival core_clk]
set axil_inputs {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready
  axil_arvalid axil_araddr[*] axil_rready}
set axil_outputs {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid
  axil_rdata[*] axil_rresp[*]}

if {$mode eq "shift"} {
  port_budget $core_mean 2000 2000 {fr_tvalid fr_tdata[*] fr_tlast} {fr_tready}
  port_budget $core_mean 2000 2000 {tl_tvalid tl_tdata[*] tl_tlast tl_tdest[*] tl_tuser[*]} {tl_tready}
  port_budget $core_mean 2000 2000 {nf_tready} {nf_tvalid nf_tdata[*] nf_tlast}
  port_budget [at_mean_arrival lite_clk] 2000 2000 $axil_inputs $axil_outputs
  port_budget $core_mean 2000 2000 {test_mode scan_en scan_in[*]} {scan_out[*]}
} else {
  # frontier
  port_budget $core_mean 380 380 {fr_tvalid fr_tdata[*] fr_tlast} {fr_tready}

  # tile load
  port_budget $core_mean 380 380 {tl_tvalid tl_tdata[*] tl_tlast tl_tdest[*] tl_tuser[*]} {tl_tready}

  # next frontier
  port_budget $core_mean 470 470 {nf_tready} {nf_tvalid nf_tdata[*] nf_tlast}

  # AXI4-Lite, against the forwarded clock at its pin
  port_budget {-clock lite_clk_out} 850 850 $axil_inputs $axil_outputs

  # test
  port_budget $core_mean 380 470 {test_mode scan_en scan_in[*]} {scan_out[*]}
}

# RESETS
# core_rst_n and lite_rst_n are asserted asynchronously and released through two-stage synchronizers,
# so they carry no clocked budget. Their assertion is bounded to one core_clk period instead, into the
# synchronizers and through their clear arcs to every register and ready or valid output that the
# synchronizer outputs reach. The timer follows a clear arc only with these arcs on.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay 943 -ignore_clock_latency -from [get_ports {core_rst_n lite_rst_n}]

# The stream outputs count their port budget into the period, so the partner's registers see them
# low within it. The AXI4-Lite master is held in the same lite reset and samples nothing until it
# ends, so the lite reset need only reach the AXI4-Lite ready and valid pins within the period,
# without their 850 ps budget. The bound above would count that budget in at these ports (93 ps
# left), and the specification allows no set_max_delay over one period, so these five reset paths are
# false here and scripts/flat_timing times their arrival at the pins against 943 ps. The clocked
# paths to the same ports keep their budget and hold.
set lite_closed {axil_awready axil_wready axil_bvalid axil_arready axil_rvalid}
set_false_path -setup -from [get_ports lite_rst_n] -to [get_ports $lite_closed]

# Release is retimed by the synchronizers, so no hold relation exists at the reset ports.
set_false_path -hold -from [get_ports {core_rst_n lite_rst_n}]
