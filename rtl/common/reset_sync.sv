// Two-stage reset synchronizer with asynchronous assertion.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // Held inactive in shift so that every chain flop can be loaded
  assign rst_out_n = stage_q[1] | test_mode;

endmodule
