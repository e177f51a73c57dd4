// Sorts each product group by row and parent and drops rows that an earlier product already holds.
module slice_sort_merge #(parameter int LANES = 4) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [LANES-1:0]       in_mask,
  input  logic [LANES-1:0][8:0]  in_row,
  input  logic [LANES-1:0][31:0] in_parent,
  input  logic                   in_end,
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [LANES-1:0]       out_mask,
  output logic [LANES-1:0][8:0]  out_row,
  output logic [LANES-1:0][31:0] out_parent,
  output logic                   out_end
);

  localparam int PAIRS = LANES * (LANES - 1) / 2;
  localparam int RANK_BITS = $clog2(LANES);

  // Bit of a lane pair in the order vector, for first < second
  function automatic int pair_index(input int first, input int second);
    return second * (second - 1) / 2 + first;
  endfunction

  // Lane goes ahead of other in the sorted group
  function automatic logic sorts_ahead(input logic [PAIRS-1:0] order, input int lane, input int other);
    if (lane < other) begin
      return order[pair_index(lane, other)];
    end
    return !order[pair_index(other, lane)];
  endfunction

  // Skid and source
  logic                   skid_valid;
  logic [LANES-1:0]       skid_mask;
  logic [LANES-1:0][8:0]  skid_row;
  logic [LANES-1:0][31:0] skid_parent;
  logic                   skid_end;

  logic                   source_valid;
  logic [LANES-1:0]       source_mask;
  logic [LANES-1:0][8:0]  source_row;
  logic [LANES-1:0][31:0] source_parent;
  logic                   source_end;

  // Compare stage
  logic                   compare_valid;
  logic [LANES-1:0]       compare_mask;     // kept after the group leaves, as the previous group
  logic [LANES-1:0][8:0]  compare_row;
  logic [LANES-1:0][31:0] compare_parent;
  logic [LANES-1:0]       compare_keep;
  logic [PAIRS-1:0]       compare_order;
  logic                   compare_end;

  logic [PAIRS-1:0]       order;
  logic [LANES-1:0]       repeated;
  logic [LANES-1:0]       seen;

  // Output stage
  logic [LANES-1:0][RANK_BITS-1:0] rank;
  logic [LANES-1:0]                sorted_keep;
  logic [LANES-1:0][8:0]           sorted_row;
  logic [LANES-1:0][31:0]          sorted_parent;

  logic output_advance;
  logic compare_advance;

  // HANDSHAKE
  assign output_advance = !out_valid || out_ready;
  assign compare_advance = !compare_valid || output_advance;
  assign in_ready = !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= source_valid && !compare_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_mask <= in_mask;
      skid_row <= in_row;
      skid_parent <= in_parent;
      skid_end <= in_end;
    end
  end

  assign source_valid = skid_valid || in_valid;
  assign source_mask = skid_valid ? skid_mask : in_mask;
  assign source_row = skid_valid ? skid_row : in_row;
  assign source_parent = skid_valid ? skid_parent : in_parent;
  assign source_end = skid_valid ? skid_end : in_end;

  // PAIRWISE ORDER
  // A masked lane sorts behind every valid one, and equal keys keep lane order.
  always_comb begin
    order = '0;
    for (int second = 1; second < LANES; second++) begin
      for (int first = 0; first < LANES - 1; first++) begin
        if (first < second) begin
          order[pair_index(first, second)] = !source_mask[second]
            || (source_mask[first] && {source_row[first], source_parent[first]} <= {source_row[second], source_parent[second]});
        end
      end
    end
  end

  // DUPLICATE ROWS
  // The previous group is matched on all its products, not only on its survivors. A row
  // that it held but did not keep is already visited, or set by a group whose bits have landed.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      repeated[lane] = 1'b0;
      seen[lane] = 1'b0;
      for (int other = 0; other < LANES; other++) begin
        if (other != lane && source_mask[other] && source_row[other] == source_row[lane] && sorts_ahead(order, other, lane)) begin
          repeated[lane] = 1'b1;
        end
        if (compare_mask[other] && compare_row[other] == source_row[lane]) begin
          seen[lane] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else if (compare_advance) begin
      compare_valid <= source_valid;
    end
  end

  // The END token carries an empty mask, so it also clears the previous group.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_mask <= '0;
    end else if (compare_advance && source_valid) begin
      compare_mask <= source_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_advance && source_valid) begin
      compare_row <= source_row;
      compare_parent <= source_parent;
      compare_keep <= source_mask & ~(repeated | seen);
      compare_order <= order;
      compare_end <= source_end;
    end
  end

  // RANK AND PLACE
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rank[lane] = '0;
      for (int other = 0; other < LANES; other++) begin
        if (other != lane && sorts_ahead(compare_order, other, lane)) begin
          rank[lane] = rank[lane] + RANK_BITS'(1);
        end
      end
    end
  end

  always_comb begin
    sorted_keep = '0;
    sorted_row = '0;
    sorted_parent = '0;
    for (int slot = 0; slot < LANES; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (rank[lane] == RANK_BITS'(slot)) begin
          sorted_keep[slot] = sorted_keep[slot] | compare_keep[lane];
          sorted_row[slot] = sorted_row[slot] | compare_row[lane];
          sorted_parent[slot] = sorted_parent[slot] | compare_parent[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (output_advance) begin
      out_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (output_advance && compare_valid) begin
      out_mask <= sorted_keep;
      out_row <= sorted_row;
      out_parent <= sorted_parent;
      out_end <= compare_end;
    end
  end

endmodule
