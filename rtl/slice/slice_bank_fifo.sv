// Eight-entry write queue of one accumulator bank, taking up to LANES entries a cycle.
module slice_bank_fifo #(
  parameter int LANES = 4,
  parameter int WIDTH = 39
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [LANES-1:0]            push,
  input  logic [LANES-1:0][WIDTH-1:0] push_data,
  input  logic                        pop,
  output logic [WIDTH-1:0]            head_data,
  output logic                        not_empty,
  output logic [3:0]                  count
);

  localparam int DEPTH = 8;

  logic [WIDTH-1:0]            storage [DEPTH];
  logic [2:0]                  read_ptr;
  logic [2:0]                  write_ptr;
  logic [LANES-1:0][2:0]       slot;
  logic [2:0]                  push_count;
  logic [DEPTH-1:0]            write_enable;
  logic [DEPTH-1:0][WIDTH-1:0] write_data;

  // SLOT PER PUSHING LANE
  always_comb begin
    push_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      slot[lane] = write_ptr + push_count;
      push_count = push_count + {2'b00, push[lane]};
    end
  end

  always_comb begin
    write_enable = '0;
    write_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (push[lane] && slot[lane] == 3'(entry)) begin
          write_enable[entry] = 1'b1;
          write_data[entry] = write_data[entry] | push_data[lane];
        end
      end
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (write_enable[entry]) begin
        storage[entry] <= write_data[entry];
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      read_ptr <= read_ptr + {2'b00, pop};
      write_ptr <= write_ptr + push_count;
      count <= count + {1'b0, push_count} - {3'b000, pop};
    end
  end

  assign head_data = storage[read_ptr];
  assign not_empty = count != 4'd0;

endmodule
