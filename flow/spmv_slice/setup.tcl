set design spmv_slice
set sdc_file constraints/spmv_slice.sdc
set vt_list {L SL}
set macro_masters {fakeram7_256x32 fakeram7_128x64}
set slow_corner SS
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}

# SCAN
set scan_enable_port scan_en
set scan_exempt {}

# FLOORPLAN
set utilization 0.53
set spine_width 30.0             ;# engine spine between the slice rows
set column_channel 12.0          ;# engine channels between slice columns
set pin_channel 4.0              ;# routing only, on the pin side of every macro
set port_margin 0.54             ;# two rows left free along the port edge
set macro_halo {4.0 2.0}         ;# rows cut around macros, x and y
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_L

# Wrapper instances that hold each memory's macros, matched on the full instance path.
set column_table_macros u_intersect.u_column_*
set row_index_macros u_fetch.*.u_row_index.*
set accumulator_macros u_accumulate.*.u_bank.*

# PINS
set pin_layer M3
set pin_depth 0.2
set pin_order {
  fr_valid fr_id[*] fr_credit
  tl_valid tl_target[*] tl_last tl_data[*] tl_credit
  rst_n cfg_clear st_busy st_error pm_products[*] pm_first_cycles[*]
  core_clk
  test_mode scan_en scan_in[*] scan_out[*]
  nf_credit nf_valid nf_end nf_row[*] nf_parent[*]
}

# ROUTING
set min_routing_layer M2
set max_routing_layer M6

# PLACEMENT
set place_density 0.62
