// Frontier ingress, credits, checks and level bookkeeping at the west edge.
module engine_frontier
  import spmv_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,              // held low until the ports open
  input  logic              core_reset_n,

  input  logic              fr_tvalid,
  output logic              fr_tready,
  input  logic [31:0]       fr_id,
  input  logic              fr_tlast,

  input  logic              tile_active_next,
  output logic              turn,               // frontier turn while idle
  output logic              level_active_next,

  output logic              forward_valid,
  output logic [31:0]       forward_id,
  input  logic [SLICES-1:0] credit_return,

  input  logic              level_sent,         // an END beat left nf_ in the cycle before
  input  logic [31:12]      row_base,
  output logic [31:12]      row_base_copy,
  output logic              engine_busy,
  output logic [15:0]       levels_accepted,
  output logic              order_error,
  output logic              last_error
);

  logic              ready_q;
  logic              accept;
  logic              accept_end_q;        // the counter takes the port handshake a cycle late
  logic              accept_end;

  logic              ingress_valid_q;
  logic [31:0]       ingress_id_q;
  logic              ingress_last_q;
  logic              ingress_end;
  logic              ingress_valid_next;
  logic              ingress_free_next;

  logic [4:0]        credit_q [SLICES];
  logic [4:0]        credit_next [SLICES];
  logic              credit_ok;
  logic              credit_ok_next;

  logic              level_open_q;
  logic              level_start;
  logic [5:0]        level_count_q;
  logic [5:0]        level_count_now;
  logic [5:0]        level_count_next;

  logic              first_q;
  logic [31:0]       previous_id_q;

  // HANDSHAKE
  assign fr_tready = ready_q & core_reset_n;
  assign accept = fr_tvalid & fr_tready;
  assign accept_end = accept & (fr_id == END_ID);

  // INGRESS REGISTER
  assign forward_valid = ingress_valid_q & credit_ok;
  assign forward_id = ingress_id_q;
  assign ingress_end = ingress_id_q == END_ID;
  assign ingress_valid_next = accept | (ingress_valid_q & ~forward_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid_q <= 1'b0;
    end else begin
      ingress_valid_q <= ingress_valid_next;
    end
  end

  // Loads while ready, since a ready ingress is empty or forwarding
  always_ff @(posedge clk) begin
    if (ready_q) begin
      ingress_id_q <= fr_id;
      ingress_last_q <= fr_tlast;
    end
  end

  // CREDITS
  always_comb begin
    credit_ok = 1'b1;
    credit_ok_next = 1'b1;
    for (int slice = 0; slice < SLICES; slice++) begin
      credit_next[slice] = credit_q[slice] - {4'b0, forward_valid} + {4'b0, credit_return[slice]};
      credit_ok = credit_ok & (credit_q[slice] != 5'd0);
      credit_ok_next = credit_ok_next & (credit_next[slice] != 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!rst_n) begin
        credit_q[slice] <= 5'(FRONTIER_CREDITS);
      end else begin
        credit_q[slice] <= credit_next[slice];
      end
    end
  end

  // READY AND TURN
  assign ingress_free_next = ~ingress_valid_next | credit_ok_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      turn <= 1'b0;
    end else begin
      ready_q <= ingress_free_next & ~tile_active_next & (level_active_next | ~turn);
      turn <= ~turn;
    end
  end

  // LEVELS IN PROGRESS
  assign level_start = accept & ~level_open_q;
  assign level_count_now = level_count_q - {5'b0, level_sent};
  assign level_count_next = level_count_now + {5'b0, level_start};
  assign level_active_next = level_count_next != 6'd0;
  assign engine_busy = level_count_now != 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_open_q <= 1'b0;
      level_count_q <= 6'd0;
      levels_accepted <= 16'd0;
      accept_end_q <= 1'b0;
      row_base_copy <= 20'd0;
    end else begin
      if (accept) begin
        level_open_q <= ~accept_end;
      end
      level_count_q <= level_count_next;
      accept_end_q <= accept_end;
      levels_accepted <= levels_accepted + {15'b0, accept_end_q};
      if (level_start && !engine_busy) begin
        row_base_copy <= row_base;
      end
    end
  end

  // ORDER AND LAST CHECKS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= 1'b1;
      order_error <= 1'b0;
      last_error <= 1'b0;
    end else begin
      if (forward_valid) begin
        first_q <= ingress_end;
      end
      order_error <= forward_valid & ~first_q & (ingress_id_q <= previous_id_q);
      last_error <= forward_valid & (ingress_last_q ^ ingress_end);
    end
  end

  always_ff @(posedge clk) begin
    if (forward_valid) begin
      previous_id_q <= ingress_id_q;
    end
  end

endmodule
