// Lite clock divider and gate, reset synchronizers and the reset pipeline.
module engine_clocking
  import spmv_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               lite_rst_n,
  input  logic               test_mode,
  output logic               lite_clk,
  output logic               lite_phase,        // high in the core cycle that ends on a lite edge
  output logic               core_reset_n,
  output logic               lite_reset_n,
  output logic               lite_port_open,
  output logic [COLUMNS-1:0] column_reset_n,
  output logic               ports_open
);

  // CORE RESET
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  // DIVIDER AND GATE
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      lite_phase <= 1'b0;
    end else begin
      lite_phase <= ~lite_phase;
    end
  end

  clock_gate u_lite_clock_gate (
    .clk       (core_clk),
    .enable    (lite_phase),
    .test_mode (test_mode),
    .gated_clk (lite_clk)
  );

  // LITE RESETS
  reset_sync u_lite_reset_sync (
    .clk       (lite_clk),
    .rst_in_n  (lite_rst_n),
    .test_mode (test_mode),
    .rst_out_n (lite_reset_n)
  );

  // The AXI4-Lite port closes on the lite reset alone. Cleared by core_rst_n,
  // it could drop a handshake at the extra lite edge on one side only.
  assign lite_port_open = lite_reset_n;

  // RESET PIPELINE
  always_ff @(posedge core_clk) begin
    column_reset_n[0] <= core_reset_n;
    for (int column = 1; column < COLUMNS; column++) begin
      column_reset_n[column] <= column_reset_n[column-1];
    end
  end

  // Opens in the cycle in which the last column's slices see rst_n high
  always_ff @(posedge core_clk) begin
    ports_open <= column_reset_n[COLUMNS-1] & core_reset_n;
  end

endmodule
