// Frontier FIFO of 16 vertex IDs with one credit pulse per entry popped.
module slice_frontier_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_id,
  input  logic        pop,
  output logic        head_valid,
  output logic [31:0] head_id,
  output logic        head_end,   // head is the END marker
  output logic        credit
);

  localparam logic [31:0] END_ID = 32'hFFFF_FFFF;

  logic        in_end;
  logic        head_load;
  logic        bypass;
  logic        store_valid;
  logic [32:0] store_data;

  // The END compare is done on entry to keep it off the intersect path
  assign in_end = in_id == END_ID;

  // STORE
  // The store and the head register hold the 16 entries that the credits allow. An
  // entry goes straight to the head register when the store is empty, so it reaches
  // the intersect in the cycle after F0 either way.
  assign head_load = !head_valid || pop;
  assign bypass = head_load && !store_valid;

  slice_fifo #(
    .WIDTH (33),
    .DEPTH (15)
  ) u_store (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (in_valid && !bypass),
    .push_data  ({in_end, in_id}),
    .pop        (head_load && store_valid),
    .head_valid (store_valid),
    .head_data  (store_data)
  );

  // HEAD REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= store_valid || in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      {head_end, head_id} <= store_valid ? store_data : {in_end, in_id};
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

endmodule
