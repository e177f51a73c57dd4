// Small FIFO with a registered write ready.
module engine_fifo #(
  parameter int WIDTH = 45,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,        // room for a write in the next cycle
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_pop
);

  localparam int POINTER = $clog2(DEPTH);

  logic [WIDTH-1:0]   entry_q [DEPTH];
  logic [POINTER-1:0] write_pointer_q;
  logic [POINTER-1:0] read_pointer_q;
  logic [POINTER:0]   count_q;
  logic [POINTER:0]   count_next;

  assign count_next = count_q + {{POINTER{1'b0}}, write_valid} - {{POINTER{1'b0}}, read_pop};
  assign read_valid = count_q != '0;
  assign read_data = entry_q[read_pointer_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      write_ready <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (read_pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      count_q <= count_next;
      write_ready <= count_next < (POINTER+1)'(DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      entry_q[write_pointer_q] <= write_data;
    end
  end

endmodule
