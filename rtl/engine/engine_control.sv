// AXI4-Lite slave and register file on the lite clock.
module engine_control
  import spmv_pkg::*;
(
  input  logic               lite_clk,
  input  logic               lite_reset_n,
  input  logic               port_open,
  input  logic               core_clk,
  input  logic               core_state_n,       // core reset of the error collector
  input  logic               lite_phase,

  input  logic               axil_awvalid,
  output logic               axil_awready,
  input  logic [11:2]        axil_awaddr,
  input  logic               axil_wvalid,
  output logic               axil_wready,
  input  logic [31:0]        axil_wdata,
  input  logic [3:0]         axil_wstrb,
  output logic               axil_bvalid,
  input  logic               axil_bready,
  output logic [1:0]         axil_bresp,
  input  logic               axil_arvalid,
  output logic               axil_arready,
  input  logic [11:2]        axil_araddr,
  output logic               axil_rvalid,
  input  logic               axil_rready,
  output logic [31:0]        axil_rdata,
  output logic [1:0]         axil_rresp,

  input  logic               engine_busy,
  input  logic               loading,
  input  logic [SLICES-1:0]  slice_busy,
  input  logic [15:0]        levels_accepted,
  input  logic [15:0]        levels_completed,
  input  logic [31:0]        vertices,
  input  logic [31:0]        first_cycles,
  input  logic [31:0]        products [SLICES],
  input  logic [31:0]        span [SLICES],
  input  logic [4:0]         error_events,       // SLICE, TL_LENGTH, TL_TARGET, FR_LAST, FR_ORDER
  output logic [31:12]       row_base,
  output logic               clear
);

  localparam logic [9:0] WORD_ID           = 10'h000;
  localparam logic [9:0] WORD_CONFIG       = 10'h001;
  localparam logic [9:0] WORD_CONTROL      = 10'h002;
  localparam logic [9:0] WORD_ROW_BASE     = 10'h003;
  localparam logic [9:0] WORD_STATUS       = 10'h004;
  localparam logic [9:0] WORD_ERROR        = 10'h005;
  localparam logic [9:0] WORD_LEVELS       = 10'h006;
  localparam logic [9:0] WORD_VERTICES     = 10'h007;
  localparam logic [9:0] WORD_FIRST_CYCLES = 10'h008;

  logic        aw_full_q;
  logic [9:0]  aw_word_q;
  logic        w_full_q;
  logic [31:0] w_data_q;
  logic        w_whole_q;
  logic        b_valid_q;
  logic        b_error_q;
  logic        ar_full_q;
  logic [9:0]  ar_word_q;
  logic        r_valid_q;
  logic        r_error_q;

  logic        aw_accept;
  logic        w_accept;
  logic        b_done;
  logic        ar_accept;
  logic        r_done;
  logic        perform;
  logic        write_ok;
  logic        write_control;
  logic        write_row_base;
  logic        write_error;
  logic        idle;

  logic [31:0] read_word;
  logic        read_ok;
  logic [2:0]  read_slice;

  logic [4:0]  error_flags_q;
  logic [4:0]  error_pending_q;
  logic        clear_request_q;

  // HANDSHAKES
  assign axil_awready = ~aw_full_q & ~b_valid_q & port_open;
  assign axil_wready = ~w_full_q & ~b_valid_q & port_open;
  assign axil_bvalid = b_valid_q & port_open;
  assign axil_bresp = {b_error_q, 1'b0};
  assign axil_arready = ~ar_full_q & ~r_valid_q & port_open;
  assign axil_rvalid = r_valid_q & port_open;
  assign axil_rresp = {r_error_q, 1'b0};

  assign aw_accept = axil_awvalid & axil_awready;
  assign w_accept = axil_wvalid & axil_wready;
  assign b_done = axil_bvalid & axil_bready;
  assign ar_accept = axil_arvalid & axil_arready;
  assign r_done = axil_rvalid & axil_rready;

  // WRITE DECODE
  assign perform = aw_full_q & w_full_q & ~b_valid_q;
  assign idle = ~engine_busy & ~loading;
  assign write_control = aw_word_q == WORD_CONTROL;
  assign write_row_base = aw_word_q == WORD_ROW_BASE;
  assign write_error = aw_word_q == WORD_ERROR;

  // ROW_BASE above 0xFFFF_E000 would let slice 7, row 511 read as END
  always_comb begin
    write_ok = 1'b0;
    if (w_whole_q) begin
      if (write_control) begin
        write_ok = idle;
      end else if (write_row_base) begin
        write_ok = idle & (w_data_q[11:0] == 12'd0) & (w_data_q[31:12] != 20'hFFFFF);
      end else if (write_error) begin
        write_ok = 1'b1;
      end
    end
  end

  // WRITE CHANNELS
  always_ff @(posedge lite_clk) begin
    if (!lite_reset_n) begin
      aw_full_q <= 1'b0;
      w_full_q <= 1'b0;
      b_valid_q <= 1'b0;
      b_error_q <= 1'b0;
    end else begin
      if (aw_accept) begin
        aw_full_q <= 1'b1;
      end else if (perform) begin
        aw_full_q <= 1'b0;
      end
      if (w_accept) begin
        w_full_q <= 1'b1;
      end else if (perform) begin
        w_full_q <= 1'b0;
      end
      if (perform) begin
        b_valid_q <= 1'b1;
        b_error_q <= ~write_ok;
      end else if (b_done) begin
        b_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge lite_clk) begin
    if (aw_accept) begin
      aw_word_q <= axil_awaddr[11:2];
    end
    if (w_accept) begin
      w_data_q <= axil_wdata;
      w_whole_q <= &axil_wstrb;
    end
  end

  // WRITABLE REGISTERS
  always_ff @(posedge lite_clk) begin
    if (!lite_reset_n) begin
      row_base <= 20'd0;
      clear_request_q <= 1'b0;
      error_flags_q <= 5'd0;
    end else begin
      if (perform && write_ok && write_row_base) begin
        row_base <= w_data_q[31:12];
      end
      clear_request_q <= perform & write_ok & write_control & w_data_q[0];
      if (perform && write_ok && write_error) begin
        error_flags_q <= (error_flags_q & ~w_data_q[4:0]) | error_pending_q;
      end else begin
        error_flags_q <= error_flags_q | error_pending_q;
      end
    end
  end

  // CORE SIDE
  // The lite clock rises on every second core edge, at the end of the core
  // cycle in which lite_phase is high. Events collect until such an edge has
  // read them, and the clear request lasts one core cycle.
  always_ff @(posedge core_clk) begin
    if (!core_state_n) begin
      error_pending_q <= 5'd0;
    end else begin
      error_pending_q <= error_events | (error_pending_q & {5{~lite_phase}});
    end
  end

  assign clear = clear_request_q & ~lite_phase;

  // READ DECODE
  assign read_slice = ar_word_q[4:2];

  always_comb begin
    read_word = 32'd0;
    read_ok = 1'b1;
    case (ar_word_q)
      WORD_ID:           read_word = ENGINE_ID;
      WORD_CONFIG:       read_word = {24'd0, 4'(SLICES), 4'(LANES)};
      WORD_CONTROL:      read_word = 32'd0;
      WORD_ROW_BASE:     read_word = {row_base, 12'd0};
      WORD_STATUS:       read_word = {16'd0, slice_busy, 6'd0, loading, engine_busy};
      WORD_ERROR:        read_word = {27'd0, error_flags_q};
      WORD_LEVELS:       read_word = {levels_completed, levels_accepted};
      WORD_VERTICES:     read_word = vertices;
      WORD_FIRST_CYCLES: read_word = first_cycles;
      default: begin
        if (ar_word_q[9:6] == 4'h1 && !ar_word_q[5] && !ar_word_q[1]) begin
          read_word = ar_word_q[0] ? span[read_slice] : products[read_slice];
        end else begin
          read_ok = 1'b0;
        end
      end
    endcase
  end

  // READ CHANNELS
  always_ff @(posedge lite_clk) begin
    if (!lite_reset_n) begin
      ar_full_q <= 1'b0;
      r_valid_q <= 1'b0;
      r_error_q <= 1'b0;
    end else begin
      if (ar_accept) begin
        ar_full_q <= 1'b1;
      end else if (!r_valid_q) begin
        ar_full_q <= 1'b0;
      end
      if (ar_full_q && !r_valid_q) begin
        r_valid_q <= 1'b1;
        r_error_q <= ~read_ok;
      end else if (r_done) begin
        r_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge lite_clk) begin
    if (ar_accept) begin
      ar_word_q <= axil_araddr[11:2];
    end
    if (ar_full_q && !r_valid_q) begin
      axil_rdata <= read_word;
    end
  end

endmodule
