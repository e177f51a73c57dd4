// Product and span counters of one slice.
module engine_slice_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  pm_products,
  input  logic        level_end,               // the slice's END beat to the merge tree
  output logic [31:0] products,
  output logic [31:0] span
);

  logic [2:0]  group_products_q;
  logic        level_end_q;
  logic        group;
  logic        in_level_q;
  logic [31:0] candidate_q;
  logic [31:0] candidate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_products_q <= 3'd0;
      level_end_q <= 1'b0;
    end else begin
      group_products_q <= pm_products;
      level_end_q <= level_end;
    end
  end

  // SPAN
  // The candidate is the span if the current cycle turns out to be the last
  // of the level with a group, so gaps count only once a later group arrives.
  assign group = group_products_q != 3'd0;
  assign candidate = in_level_q ? candidate_q : span + 32'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_level_q <= 1'b0;
      span <= 32'd0;
      products <= 32'd0;
    end else begin
      if (level_end_q) begin
        in_level_q <= 1'b0;
      end else if (group) begin
        in_level_q <= 1'b1;
      end
      if (group) begin
        span <= candidate;
      end
      products <= products + {29'd0, group_products_q};
    end
  end

  always_ff @(posedge clk) begin
    candidate_q <= candidate + 32'd1;
  end

endmodule
