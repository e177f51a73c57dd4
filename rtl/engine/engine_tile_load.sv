// Tile-load ingress, packet checks, credits and load-done detection.
module engine_tile_load
  import spmv_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,              // held low until the ports open
  input  logic              core_reset_n,

  input  logic              tl_tvalid,
  output logic              tl_tready,
  input  logic [255:0]      tl_tdata,
  input  logic              tl_tlast,
  input  logic [2:0]        tl_tdest,
  input  logic [1:0]        tl_tuser,

  input  logic              turn,
  input  logic              level_active_next,
  output logic              tile_active_next,
  output logic              loading,

  output logic              forward_valid,
  output logic [255:0]      forward_data,
  output logic [2:0]        forward_dest,
  output logic [1:0]        forward_target,
  output logic              forward_last,
  input  logic [SLICES-1:0] credit_return,
  input  logic [SLICES-1:0] slice_busy,

  output logic              target_error,
  output logic              length_error
);

  logic         ready_q;
  logic         accept;

  logic         packet_open_q;
  logic         packet_open_next;
  logic [2:0]   packet_dest_q;
  logic [1:0]   packet_target_q;
  logic [7:0]   beat_count_q;

  logic         first;
  logic [1:0]   target;
  logic [7:0]   index;
  logic [7:0]   limit;
  logic         beyond;
  logic         slice_last;

  logic         ingress_valid_q;
  logic [255:0] ingress_data_q;
  logic         ingress_drop_q;
  logic         ingress_last_q;
  logic         ingress_end_q;
  logic         ingress_leave;
  logic         ingress_valid_next;
  logic         ingress_free_next;

  logic [2:0]   credit_q;
  logic [2:0]   credit_next;

  logic         end_left_q;
  logic         load_done;

  // HANDSHAKE
  assign tl_tready = ready_q & core_reset_n;
  assign accept = tl_tvalid & tl_tready;

  // PACKET HEADER AND LENGTH
  assign first = ~packet_open_q;
  assign target = first ? tl_tuser : packet_target_q;
  assign index = first ? 8'd0 : beat_count_q;

  always_comb begin
    case (target)
      2'd0:    limit = 8'd64;
      2'd1:    limit = 8'd128;
      2'd2:    limit = 8'd2;
      default: limit = 8'd0;
    endcase
  end

  // Reserved targets have a limit of 0, so every beat of theirs is dropped
  assign beyond = index >= limit;

  // A packet cut at the memory size still ends the slice's address count
  assign slice_last = tl_tlast | (index == limit - 8'd1);

  assign packet_open_next = accept ? ~tl_tlast : packet_open_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open_q <= 1'b0;
    end else begin
      packet_open_q <= packet_open_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      packet_target_q <= target;
      beat_count_q <= index[7] ? index : index + 8'd1;
      if (first) begin
        packet_dest_q <= tl_tdest;
      end
    end
  end

  // INGRESS REGISTER
  assign ingress_leave = ingress_valid_q & (ingress_drop_q | (credit_q != 3'd0));
  assign forward_valid = ingress_leave & ~ingress_drop_q;
  assign forward_data = ingress_data_q;
  assign forward_dest = packet_dest_q;
  assign forward_target = packet_target_q;
  assign forward_last = ingress_last_q;
  assign ingress_valid_next = accept | (ingress_valid_q & ~ingress_leave);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid_q <= 1'b0;
    end else begin
      ingress_valid_q <= ingress_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      ingress_data_q <= tl_tdata;
      ingress_drop_q <= beyond;
      ingress_last_q <= slice_last;
      ingress_end_q <= tl_tlast;
    end
  end

  // CREDITS
  assign credit_next = credit_q - {2'b0, forward_valid} + {2'b0, |credit_return};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 3'(TILE_CREDITS);
    end else begin
      credit_q <= credit_next;
    end
  end

  // LOAD DONE
  // Credits and busy flags return through chains of equal length, so a
  // pending write shows as busy in the cycle in which its credit arrives.
  assign load_done = end_left_q & (credit_next == 3'(TILE_CREDITS)) & ~slice_busy[packet_dest_q];
  assign tile_active_next = (loading & ~load_done) | accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_left_q <= 1'b0;
      loading <= 1'b0;
    end else begin
      if (load_done) begin
        end_left_q <= 1'b0;
      end else if (ingress_leave && ingress_end_q) begin
        end_left_q <= 1'b1;
      end
      loading <= tile_active_next;
    end
  end

  // READY
  // A held beat is never a dropped one, because dropped beats leave at once
  assign ingress_free_next = ~ingress_valid_next | (accept & beyond) | (credit_next != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ingress_free_next & ~level_active_next & (tile_active_next ? packet_open_next : turn);
    end
  end

  // ERRORS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_error <= 1'b0;
      length_error <= 1'b0;
    end else begin
      target_error <= accept & first & (tl_tuser == 2'd3);
      length_error <= accept & beyond & (target != 2'd3);
    end
  end

endmodule
