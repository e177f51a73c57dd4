// Macon-SPMV engine top with eight slices and the spine logic.
module spmv_engine
  import spmv_pkg::*;
(
  input  logic         core_clk,
  output logic         lite_clk_out,
  input  logic         core_rst_n,
  input  logic         lite_rst_n,

  input  logic         fr_tvalid,
  output logic         fr_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  fr_tdata,                 // bits 63:32 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         fr_tlast,

  input  logic         tl_tvalid,
  output logic         tl_tready,
  input  logic [255:0] tl_tdata,
  input  logic         tl_tlast,
  input  logic [2:0]   tl_tdest,
  input  logic [1:0]   tl_tuser,

  output logic         nf_tvalid,
  input  logic         nf_tready,
  output logic [63:0]  nf_tdata,
  output logic         nf_tlast,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  axil_awaddr,              // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  axil_araddr,              // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // CLOCKS AND RESETS
  logic               lite_clk;
  logic               lite_phase;
  logic               core_reset_n;
  logic               lite_reset_n;
  logic               lite_port_open;
  logic [COLUMNS-1:0] column_reset_n;
  logic               ports_open;

  // WEST PORTS
  logic               turn;
  logic               level_active_next;
  logic               tile_active_next;
  logic               loading;
  logic               engine_busy;
  logic               frontier_valid;
  logic [31:0]        frontier_id;
  logic               tile_valid;
  logic [255:0]       tile_data;
  logic [2:0]         tile_dest;
  logic [1:0]         tile_target;
  logic               tile_last;
  logic [31:12]       row_base;
  logic [31:12]       row_base_copy;
  logic [15:0]        levels_accepted;
  logic               order_error;
  logic               last_error;
  logic               target_error;
  logic               length_error;
  logic               clear;

  // SPINE
  logic [COLUMNS-1:0] column_fr_valid;
  logic [255:0]       column_data [COLUMNS];
  logic [1:0]         column_target [COLUMNS];
  logic [COLUMNS-1:0] column_last;
  logic [COLUMNS-1:0] column_clear;
  logic [SLICES-1:0]  slice_tl_valid;
  logic [SLICES-1:0]  fr_credit_return;
  logic [SLICES-1:0]  tl_credit_return;
  logic [SLICES-1:0]  busy_return;
  logic               error_return;

  // SLICE PORTS
  logic [SLICES-1:0]  slice_fr_credit;
  logic [SLICES-1:0]  slice_tl_credit;
  logic [SLICES-1:0]  slice_nf_valid;
  logic [8:0]         slice_nf_row [SLICES];
  logic [31:0]        slice_nf_parent [SLICES];
  logic [SLICES-1:0]  slice_nf_end;
  logic [SLICES-1:0]  slice_nf_credit;
  logic [SLICES-1:0]  slice_busy;
  logic [SLICES-1:0]  slice_error;
  logic [2:0]         slice_products [SLICES];
  logic [31:0]        first_cycles;

  // EAST
  logic               root_valid;
  logic               root_ready;
  next_beat_t         root_beat;
  logic               level_sent;
  logic [15:0]        levels_completed;
  logic [31:0]        vertices;
  logic [31:0]        products [SLICES];
  logic [31:0]        span [SLICES];

  engine_clocking u_clocking (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lite_rst_n     (lite_rst_n),
    .test_mode      (test_mode),
    .lite_clk       (lite_clk),
    .lite_phase     (lite_phase),
    .core_reset_n   (core_reset_n),
    .lite_reset_n   (lite_reset_n),
    .lite_port_open (lite_port_open),
    .column_reset_n (column_reset_n),
    .ports_open     (ports_open)
  );

  assign lite_clk_out = lite_clk;

  // FRONTIER AND TILE INGRESS
  engine_frontier u_frontier (
    .clk               (core_clk),
    .rst_n             (ports_open),
    .core_reset_n      (core_reset_n),
    .fr_tvalid         (fr_tvalid),
    .fr_tready         (fr_tready),
    .fr_id             (fr_tdata[31:0]),
    .fr_tlast          (fr_tlast),
    .tile_active_next  (tile_active_next),
    .turn              (turn),
    .level_active_next (level_active_next),
    .forward_valid     (frontier_valid),
    .forward_id        (frontier_id),
    .credit_return     (fr_credit_return),
    .level_sent        (level_sent),
    .row_base          (row_base),
    .row_base_copy     (row_base_copy),
    .engine_busy       (engine_busy),
    .levels_accepted   (levels_accepted),
    .order_error       (order_error),
    .last_error        (last_error)
  );

  engine_tile_load u_tile_load (
    .clk               (core_clk),
    .rst_n             (ports_open),
    .core_reset_n      (core_reset_n),
    .tl_tvalid         (tl_tvalid),
    .tl_tready         (tl_tready),
    .tl_tdata          (tl_tdata),
    .tl_tlast          (tl_tlast),
    .tl_tdest          (tl_tdest),
    .tl_tuser          (tl_tuser),
    .turn              (turn),
    .level_active_next (level_active_next),
    .tile_active_next  (tile_active_next),
    .loading           (loading),
    .forward_valid     (tile_valid),
    .forward_data      (tile_data),
    .forward_dest      (tile_dest),
    .forward_target    (tile_target),
    .forward_last      (tile_last),
    .credit_return     (tl_credit_return),
    .slice_busy        (busy_return),
    .target_error      (target_error),
    .length_error      (length_error)
  );

  // SPINE
  engine_spine u_spine (
    .clk              (core_clk),
    .column_reset_n   (column_reset_n),
    .frontier_valid   (frontier_valid),
    .frontier_id      (frontier_id),
    .tile_valid       (tile_valid),
    .tile_data        (tile_data),
    .tile_dest        (tile_dest),
    .tile_target      (tile_target),
    .tile_last        (tile_last),
    .clear            (clear),
    .column_fr_valid  (column_fr_valid),
    .column_data      (column_data),
    .column_target    (column_target),
    .column_last      (column_last),
    .column_clear     (column_clear),
    .slice_tl_valid   (slice_tl_valid),
    .fr_credit        (slice_fr_credit),
    .tl_credit        (slice_tl_credit),
    .st_busy          (slice_busy),
    .st_error         (slice_error),
    .fr_credit_return (fr_credit_return),
    .tl_credit_return (tl_credit_return),
    .busy_return      (busy_return),
    .error_return     (error_return)
  );

  // SLICES
  // Slice s stands in column s/2, even slices north and odd slices south.
  // Engine chain i runs through chains 2(i mod 2) and 2(i mod 2)+1 of slice i/2.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int COLUMN = slice / 2;

    logic [3:0] slice_scan_in;
    logic [3:0] slice_scan_out;

    assign slice_scan_in = {slice_scan_out[2], scan_in[2*slice+1], slice_scan_out[0], scan_in[2*slice]};
    assign scan_out[2*slice] = slice_scan_out[1];
    assign scan_out[2*slice+1] = slice_scan_out[3];

    spmv_slice u_slice (
      .core_clk        (core_clk),
      .rst_n           (column_reset_n[COLUMN]),
      .fr_valid        (column_fr_valid[COLUMN]),
      .fr_id           (column_data[COLUMN][31:0]),
      .fr_credit       (slice_fr_credit[slice]),
      .tl_valid        (slice_tl_valid[slice]),
      .tl_data         (column_data[COLUMN]),
      .tl_target       (column_target[COLUMN]),
      .tl_last         (column_last[COLUMN]),
      .tl_credit       (slice_tl_credit[slice]),
      .nf_valid        (slice_nf_valid[slice]),
      .nf_row          (slice_nf_row[slice]),
      .nf_parent       (slice_nf_parent[slice]),
      .nf_end          (slice_nf_end[slice]),
      .nf_credit       (slice_nf_credit[slice]),
      .cfg_clear       (column_clear[COLUMN]),
      .st_busy         (slice_busy[slice]),
      .st_error        (slice_error[slice]),
      .pm_products     (slice_products[slice]),
      .pm_first_cycles (first_cycles[4*slice+3:4*slice]),
      .test_mode       (test_mode),
      .scan_en         (scan_en),
      .scan_in         (slice_scan_in),
      .scan_out        (slice_scan_out)
    );

    engine_slice_counters u_counters (
      .clk         (core_clk),
      .rst_n       (column_reset_n[COLUMN]),
      .pm_products (slice_products[slice]),
      .level_end   (slice_nf_valid[slice] & slice_nf_end[slice]),
      .products    (products[slice]),
      .span        (span[slice])
    );
  end

  // MERGE TREE AND OUTPUT
  engine_merge_tree u_merge_tree (
    .clk            (core_clk),
    .column_reset_n (column_reset_n),
    .nf_valid       (slice_nf_valid),
    .nf_row         (slice_nf_row),
    .nf_parent      (slice_nf_parent),
    .nf_end         (slice_nf_end),
    .nf_credit      (slice_nf_credit),
    .out_valid      (root_valid),
    .out_ready      (root_ready),
    .out_beat       (root_beat)
  );

  engine_nf_output u_nf_output (
    .clk              (core_clk),
    .rst_n            (column_reset_n[COLUMNS-1]),
    .core_reset_n     (core_reset_n),
    .in_valid         (root_valid),
    .in_ready         (root_ready),
    .in_beat          (root_beat),
    .row_base_copy    (row_base_copy),
    .nf_tvalid        (nf_tvalid),
    .nf_tready        (nf_tready),
    .nf_tdata         (nf_tdata),
    .nf_tlast         (nf_tlast),
    .level_sent       (level_sent),
    .levels_completed (levels_completed),
    .vertices         (vertices)
  );

  // CONTROL
  engine_control u_control (
    .lite_clk         (lite_clk),
    .lite_reset_n     (lite_reset_n),
    .port_open        (lite_port_open),
    .core_clk         (core_clk),
    .core_state_n     (ports_open),
    .lite_phase       (lite_phase),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_awaddr      (axil_awaddr[11:2]),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_bresp       (axil_bresp),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_araddr      (axil_araddr[11:2]),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .engine_busy      (engine_busy),
    .loading          (loading),
    .slice_busy       (busy_return),
    .levels_accepted  (levels_accepted),
    .levels_completed (levels_completed),
    .vertices         (vertices),
    .first_cycles     (first_cycles),
    .products         (products),
    .span             (span),
    .error_events     ({error_return, length_error, target_error, last_error, order_error}),
    .row_base         (row_base),
    .clear            (clear)
  );

endmodule
