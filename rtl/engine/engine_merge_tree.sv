// Seven merge nodes that join the eight slice streams into one.
module engine_merge_tree
  import spmv_pkg::*;
(
  input  logic               clk,
  input  logic [COLUMNS-1:0] column_reset_n,

  input  logic [SLICES-1:0]  nf_valid,
  input  logic [8:0]         nf_row [SLICES],
  input  logic [31:0]        nf_parent [SLICES],
  input  logic [SLICES-1:0]  nf_end,
  output logic [SLICES-1:0]  nf_credit,

  output logic               out_valid,
  input  logic               out_ready,
  output next_beat_t         out_beat
);

  next_beat_t         slice_beat [SLICES];
  logic [SLICES-1:0]  slice_pop;

  logic [COLUMNS-1:0] first_valid;
  logic [COLUMNS-1:0] first_ready;
  next_beat_t         first_beat [COLUMNS];

  logic [1:0]         second_valid;
  logic [1:0]         second_ready;
  next_beat_t         second_beat [2];

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice_beat
    assign slice_beat[slice] = {nf_end[slice], nf_parent[slice], nf_row[slice], 3'(slice)};
  end

  // FIRST LEVEL, ONE NODE PER COLUMN
  // The slices send on credits, so the eight-entry buffers never overflow and
  // their ready outputs are not used.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_first
    /* verilator lint_off PINCONNECTEMPTY */
    engine_merge_node #(
      .DEPTH        (NEXT_CREDITS),
      .FIXED_SLICES (1'b1),
      .A_SLICE      (3'(2*column)),
      .B_SLICE      (3'(2*column+1))
    ) u_node (
      .clk       (clk),
      .rst_n     (column_reset_n[column]),
      .a_valid   (nf_valid[2*column]),
      .a_ready   (),
      .a_pop     (slice_pop[2*column]),
      .a_beat    (slice_beat[2*column]),
      .b_valid   (nf_valid[2*column+1]),
      .b_ready   (),
      .b_pop     (slice_pop[2*column+1]),
      .b_beat    (slice_beat[2*column+1]),
      .out_valid (first_valid[column]),
      .out_ready (first_ready[column]),
      .out_beat  (first_beat[column])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!column_reset_n[slice/2]) begin
        nf_credit[slice] <= 1'b0;
      end else begin
        nf_credit[slice] <= slice_pop[slice];
      end
    end
  end

  // SECOND LEVEL, BETWEEN COLUMNS 0-1 AND 2-3
  for (genvar pair = 0; pair < 2; pair++) begin : g_second
    /* verilator lint_off PINCONNECTEMPTY */
    engine_merge_node #(
      .DEPTH (2)
    ) u_node (
      .clk       (clk),
      .rst_n     (column_reset_n[2*pair]),
      .a_valid   (first_valid[2*pair] & first_ready[2*pair]),
      .a_ready   (first_ready[2*pair]),
      .a_pop     (),
      .a_beat    (first_beat[2*pair]),
      .b_valid   (first_valid[2*pair+1] & first_ready[2*pair+1]),
      .b_ready   (first_ready[2*pair+1]),
      .b_pop     (),
      .b_beat    (first_beat[2*pair+1]),
      .out_valid (second_valid[pair]),
      .out_ready (second_ready[pair]),
      .out_beat  (second_beat[pair])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // ROOT AT THE EAST END
  /* verilator lint_off PINCONNECTEMPTY */
  engine_merge_node #(
    .DEPTH (2)
  ) u_root (
    .clk       (clk),
    .rst_n     (column_reset_n[COLUMNS-1]),
    .a_valid   (second_valid[0] & second_ready[0]),
    .a_ready   (second_ready[0]),
    .a_pop     (),
    .a_beat    (second_beat[0]),
    .b_valid   (second_valid[1] & second_ready[1]),
    .b_ready   (second_ready[1]),
    .b_pop     (),
    .b_beat    (second_beat[1]),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_beat  (out_beat)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
