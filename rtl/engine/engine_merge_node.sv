// Two-input merge node ordered on local row, then slice.
module engine_merge_node
  import spmv_pkg::*;
#(
  parameter int         DEPTH = 2,
  parameter bit         FIXED_SLICES = 1'b0,  // inputs come straight from two slices
  parameter logic [2:0] A_SLICE = 3'd0,
  parameter logic [2:0] B_SLICE = 3'd0
) (
  input  logic       clk,
  input  logic       rst_n,

  // Slice fields are unread when FIXED_SLICES is set
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       a_valid,
  output logic       a_ready,
  output logic       a_pop,
  input  next_beat_t a_beat,

  input  logic       b_valid,
  output logic       b_ready,
  output logic       b_pop,
  input  next_beat_t b_beat,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic       out_valid,
  input  logic       out_ready,
  output next_beat_t out_beat
);

  localparam int BEAT = $bits(next_beat_t);
  localparam int STORED = FIXED_SLICES ? BEAT - 3 : BEAT;

  logic [STORED-1:0] a_read;
  logic [STORED-1:0] b_read;
  logic       a_head_valid;
  logic       b_head_valid;
  next_beat_t a_head;
  next_beat_t b_head;
  logic       advance;
  logic       both;
  logic       a_lower;

  // INPUT BUFFERS
  // Nodes fed by two slices keep the slice number out of their buffers
  engine_fifo #(
    .WIDTH (STORED),
    .DEPTH (DEPTH)
  ) u_a_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_valid (a_valid),
    .write_data  (a_beat[BEAT-1 -: STORED]),
    .write_ready (a_ready),
    .read_valid  (a_head_valid),
    .read_data   (a_read),
    .read_pop    (a_pop)
  );

  engine_fifo #(
    .WIDTH (STORED),
    .DEPTH (DEPTH)
  ) u_b_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_valid (b_valid),
    .write_data  (b_beat[BEAT-1 -: STORED]),
    .write_ready (b_ready),
    .read_valid  (b_head_valid),
    .read_data   (b_read),
    .read_pop    (b_pop)
  );

  if (FIXED_SLICES) begin : g_fixed
    assign a_head = {a_read, A_SLICE};
    assign b_head = {b_read, B_SLICE};
  end else begin : g_carried
    assign a_head = a_read;
    assign b_head = b_read;
  end

  // SELECT
  // An END head waits for the other input's END, then both leave as one END
  assign advance = ~out_valid | out_ready;
  assign both = a_head_valid & b_head_valid;
  assign a_lower = {a_head.row, a_head.slice} < {b_head.row, b_head.slice};
  assign a_pop = both & advance & (a_head.last ? b_head.last : (b_head.last | a_lower));
  assign b_pop = both & advance & (b_head.last ? a_head.last : (a_head.last | ~a_lower));

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= a_pop | b_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_beat <= a_pop ? a_head : b_head;
    end
  end

endmodule
