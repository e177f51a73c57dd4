// Column stages of the shared frontier and tile bus, and the return chains.
module engine_spine
  import spmv_pkg::*;
(
  input  logic               clk,
  input  logic [COLUMNS-1:0] column_reset_n,

  input  logic               frontier_valid,
  input  logic [31:0]        frontier_id,
  input  logic               tile_valid,
  input  logic [255:0]       tile_data,
  input  logic [2:0]         tile_dest,
  input  logic [1:0]         tile_target,
  input  logic               tile_last,
  input  logic               clear,

  output logic [COLUMNS-1:0] column_fr_valid,
  output logic [255:0]       column_data [COLUMNS],
  output logic [1:0]         column_target [COLUMNS],
  output logic [COLUMNS-1:0] column_last,
  output logic [COLUMNS-1:0] column_clear,
  output logic [SLICES-1:0]  slice_tl_valid,

  input  logic [SLICES-1:0]  fr_credit,
  input  logic [SLICES-1:0]  tl_credit,
  input  logic [SLICES-1:0]  st_busy,
  input  logic [SLICES-1:0]  st_error,
  output logic [SLICES-1:0]  fr_credit_return,
  output logic [SLICES-1:0]  tl_credit_return,
  output logic [SLICES-1:0]  busy_return,
  output logic               error_return
);

  logic [COLUMNS-1:0] tl_valid_q;
  logic [2:0]         dest_q [COLUMNS];
  logic [COLUMNS-1:0] error_q;

  // FORWARD STAGES
  // Frontier beats and tile beats are never in the spine together, so the
  // frontier ID rides on the low bits of the tile bus.
  always_ff @(posedge clk) begin
    column_data[0][255:32] <= tile_data[255:32];
    column_data[0][31:0] <= frontier_valid ? frontier_id : tile_data[31:0];
    dest_q[0] <= tile_dest;
    column_target[0] <= tile_target;
    column_last[0] <= tile_last;
    for (int column = 1; column < COLUMNS; column++) begin
      column_data[column] <= column_data[column-1];
      dest_q[column] <= dest_q[column-1];
      column_target[column] <= column_target[column-1];
      column_last[column] <= column_last[column-1];
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      if (!column_reset_n[column]) begin
        column_fr_valid[column] <= 1'b0;
        tl_valid_q[column] <= 1'b0;
        column_clear[column] <= 1'b0;
      end else if (column == 0) begin
        column_fr_valid[column] <= frontier_valid;
        tl_valid_q[column] <= tile_valid;
        column_clear[column] <= clear;
      end else begin
        column_fr_valid[column] <= column_fr_valid[column-1];
        tl_valid_q[column] <= tl_valid_q[column-1];
        column_clear[column] <= column_clear[column-1];
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_tl_valid[slice] = tl_valid_q[slice/2] & (dest_q[slice/2] == 3'(slice));
    end
  end

  // RETURN CHAINS
  // One register per column on the way west, the same for every signal of a
  // slice. The chains need no reset because a slice in reset drives zeros.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_return
    localparam int DEPTH = slice / 2 + 1;

    logic [2:0] chain_q [DEPTH];

    always_ff @(posedge clk) begin
      chain_q[DEPTH-1] <= {fr_credit[slice], tl_credit[slice], st_busy[slice]};
      for (int stage = 0; stage < DEPTH - 1; stage++) begin
        chain_q[stage] <= chain_q[stage+1];
      end
    end

    assign fr_credit_return[slice] = chain_q[0][2];
    assign tl_credit_return[slice] = chain_q[0][1];
    assign busy_return[slice] = chain_q[0][0];
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      if (column == COLUMNS - 1) begin
        error_q[column] <= st_error[2*column] | st_error[2*column+1];
      end else begin
        error_q[column] <= error_q[column+1] | st_error[2*column] | st_error[2*column+1];
      end
    end
  end

  assign error_return = error_q[0];

endmodule
