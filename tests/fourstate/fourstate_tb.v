// Four-state reset check of spmv_engine: no control output is unknown after reset.
`timescale 1ns/1ps
module fourstate_tb;
  reg core_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg lite_rst_n = 1'b0;
  wire lite_clk_out;

  reg fr_tvalid = 1'b0;
  reg fr_tlast;
  reg [63:0] fr_tdata;
  wire fr_tready;
  reg tl_tvalid = 1'b0;
  reg tl_tlast;
  reg [255:0] tl_tdata;
  reg [2:0] tl_tdest;
  reg [1:0] tl_tuser;
  wire tl_tready;
  wire nf_tvalid;
  wire nf_tlast;
  wire [63:0] nf_tdata;
  reg nf_tready = 1'b1;

  reg axil_awvalid = 1'b0;
  reg [11:0] axil_awaddr;
  wire axil_awready;
  reg axil_wvalid = 1'b0;
  reg [31:0] axil_wdata;
  reg [3:0] axil_wstrb;
  wire axil_wready;
  wire axil_bvalid;
  wire [1:0] axil_bresp;
  reg axil_bready = 1'b1;
  reg axil_arvalid = 1'b0;
  reg [11:0] axil_araddr;
  wire axil_arready;
  wire axil_rvalid;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  reg axil_rready = 1'b1;

  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [15:0] scan_in;
  wire [15:0] scan_out;

  integer reset_cycles;
  integer cycle;
  integer unknown;
  integer check_cycles;

  spmv_engine dut (.*);

  always #0.4715 core_clk = ~core_clk;

  // CONTROL OUTPUTS
  wire [10:0] control = {fr_tready, tl_tready, nf_tvalid, nf_tlast, lite_clk_out,
                         axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid, 1'b0};

  initial begin
    if (!$value$plusargs("check_cycles=%d", check_cycles))
      check_cycles = 40;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 8;
    unknown = 0;
    if (reset_cycles == 0) begin
      core_rst_n = 1'b1;
      lite_rst_n = 1'b1;
    end
    repeat (reset_cycles) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    lite_rst_n = 1'b1;

    // settle, then every cycle must be known
    repeat (4) @(posedge core_clk);
    for (cycle = 0; cycle < check_cycles; cycle = cycle + 1) begin
      @(negedge core_clk);
      if (^control === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("UNKNOWN cycle %0d: fr_tready=%b tl_tready=%b nf_tvalid=%b nf_tlast=%b lite_clk_out=%b awready=%b wready=%b bvalid=%b arready=%b rvalid=%b",
                   cycle, fr_tready, tl_tready, nf_tvalid, nf_tlast, lite_clk_out,
                   axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid);
      end
    end

    if (unknown == 0)
      $display("FOURSTATE PASS: control outputs known in %0d cycles after a %0d-cycle reset", check_cycles, reset_cycles);
    else
      $display("FOURSTATE FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end
endmodule
