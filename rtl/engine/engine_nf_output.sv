// Next-frontier output register with vertex ID formation and counters.
module engine_nf_output
  import spmv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  next_beat_t  in_beat,
  input  logic [31:12] row_base_copy,

  output logic        nf_tvalid,
  input  logic        nf_tready,
  output logic [63:0] nf_tdata,
  output logic        nf_tlast,

  output logic        level_sent,                // END beat left in the cycle before
  output logic [15:0] levels_completed,
  output logic [31:0] vertices
);

  logic        main_valid_q;
  logic        skid_valid_q;
  logic [63:0] skid_data_q;
  logic        skid_last_q;
  logic [63:0] word;
  logic        accept;
  logic        take;
  logic        take_q;                             // the counters take the port handshake a cycle late
  logic        take_last_q;
  logic        load_main;

  // VERTEX ID
  assign word = in_beat.last ? {32'd0, END_ID} : {in_beat.parent, row_base_copy, in_beat.row, in_beat.slice};

  // SKID BUFFER
  assign in_ready = ~skid_valid_q;
  assign accept = in_valid & in_ready;
  assign nf_tvalid = main_valid_q & core_reset_n;
  assign take = nf_tvalid & nf_tready;
  assign load_main = ~main_valid_q | take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      nf_tlast <= 1'b0;
    end else if (load_main) begin
      main_valid_q <= skid_valid_q | accept;
      skid_valid_q <= 1'b0;
      nf_tlast <= skid_valid_q ? skid_last_q : accept & in_beat.last;
    end else if (accept) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_main) begin
      nf_tdata <= skid_valid_q ? skid_data_q : word;
    end
    if (!load_main && accept) begin
      skid_data_q <= word;
      skid_last_q <= in_beat.last;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q <= 1'b0;
      take_last_q <= 1'b0;
      level_sent <= 1'b0;
      levels_completed <= 16'd0;
      vertices <= 32'd0;
    end else begin
      take_q <= take;
      take_last_q <= nf_tlast;
      level_sent <= take & nf_tlast;
      levels_completed <= levels_completed + {15'b0, take_q & take_last_q};
      vertices <= vertices + {31'b0, take_q & ~take_last_q};
    end
  end

endmodule
