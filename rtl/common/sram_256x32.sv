// Wrapper for one fakeram7_256x32 macro.
module sram_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // Enable held off in test mode so that scan shift never clocks the array
  logic macro_enable;

  assign macro_enable = ce & ~test_mode;

  fakeram7_256x32 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (macro_enable)
  );

endmodule
