// Row-index fetch that turns matched columns into groups of LANES products.
module slice_fetch #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // MATCHES FROM INTERSECT
  input  logic                   match_valid,
  input  logic                   match_end,
  input  logic                   match_adjacent,
  input  logic [10:0]            match_pointer,
  input  logic [11:0]            match_count,
  input  logic [31:0]            match_parent,
  output logic                   match_space,

  // ROW-INDEX LOAD
  input  logic                   row_write,
  input  logic [6:0]             row_addr,
  input  logic [3:0][63:0]       row_data,

  // GROUPS TO SORT-MERGE
  output logic                   group_valid,
  input  logic                   group_ready,
  output logic [LANES-1:0]       group_mask,
  output logic [LANES-1:0][8:0]  group_row,
  output logic [LANES-1:0][31:0] group_parent,
  output logic                   group_end,

  output logic                   busy
);

  localparam int QUEUE = 4;                    // matches waiting for fetch
  localparam int HELD = 4;                     // groups between X2 and the sort network
  localparam int WINDOW = LANES + 3;           // rows reachable for any pointer alignment
  localparam int WORDS = (WINDOW + 3) / 4;     // row-index words read per group

  // MATCH QUEUE
  logic [QUEUE-1:0] queue_valid;
  logic [QUEUE-1:0] queue_end;
  logic [QUEUE-1:0] queue_adjacent;
  logic [10:0]      queue_pointer [QUEUE];
  logic [11:0]      queue_count [QUEUE];
  logic [31:0]      queue_parent [QUEUE];
  logic [1:0]       pop_count;
  logic [QUEUE-1:0] shift_valid;
  logic [QUEUE-1:0] shift_take;
  logic [2:0]       shift_source [QUEUE];

  // X2 GROUP FORMING
  logic             started;                   // head column partly fetched
  logic [10:0]      position;
  logic [11:0]      remaining;
  logic [10:0]      current_pointer;
  logic [11:0]      current_remaining;
  logic [2:0]       groups_held;
  logic             issue;
  logic             first_done;
  logic             first_short;
  logic             pack_second;
  logic [3:0]       second_room;
  logic             second_done;
  logic [12:0]      group_span;
  logic             column_continues;
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_second;

  // ROW-INDEX BANKS
  logic [8:0]       word_index;
  logic [1:0]       word_phase;
  logic [6:0]       bank_base;
  logic [1:0]       bank_offset [4];      // word of the window held by each bank
  logic [3:0]       bank_read;
  logic [6:0]       bank_read_addr [4];
  logic [63:0]      bank_rdata [4];

  // X3 SELECT AND ROTATE
  logic             x3_valid;
  logic             x3_end;
  logic [1:0]       x3_phase;
  logic [1:0]       x3_shift;
  logic [LANES-1:0] x3_mask;
  logic [LANES-1:0] x3_second;
  logic [31:0]      x3_parent_first;
  logic [31:0]      x3_parent_second;
  logic [8:0]       window_row [WINDOW];
  logic [8:0]       lane_row [LANES];

  // X4 PRODUCTS
  logic             x4_valid;
  logic             x4_end;
  logic [LANES-1:0][8:0] x4_row;
  logic [LANES-1:0] x4_mask;
  logic [LANES-1:0] x4_second;
  logic [31:0]      x4_parent_first;
  logic [31:0]      x4_parent_second;

  // S5 OUTPUT QUEUE
  logic [HELD-1:0]       out_valid;
  logic [HELD-1:0]       out_end;
  logic [LANES-1:0][8:0] out_row [HELD];
  logic [LANES-1:0]      out_mask [HELD];
  logic [LANES-1:0]      out_second [HELD];
  logic [31:0]           out_parent_first [HELD];
  logic [31:0]           out_parent_second [HELD];
  logic [HELD-1:0]       out_kept;
  logic [HELD-1:0]       out_take;
  logic                  out_pop;

  // X2 GROUP FORMING
  assign current_pointer = started ? position : queue_pointer[0];
  assign current_remaining = started ? remaining : queue_count[0];

  // Groups are only issued when a place is free up to the sort network, so the
  // pipeline behind X2 never stalls and the one-cycle macro output is always taken.
  assign issue = queue_valid[0] && (groups_held < 3'(HELD));

  assign first_done = current_remaining <= 12'(LANES);
  assign first_short = current_remaining < 12'(LANES);
  assign pack_second = !queue_end[0] && first_short && queue_valid[1] && !queue_end[1] && queue_adjacent[1];
  assign second_room = 4'(LANES) - current_remaining[3:0];
  assign second_done = pack_second && (queue_count[1] <= 12'(second_room));
  assign group_span = 13'(current_remaining) + (pack_second ? 13'(queue_count[1]) : 13'd0);
  assign column_continues = !first_done || (pack_second && !second_done);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid[lane] = !queue_end[0] && (13'(lane) < group_span);
      lane_second[lane] = pack_second && (12'(lane) >= current_remaining);
    end
  end

  always_comb begin
    pop_count = 2'd0;
    if (issue && (queue_end[0] || first_done)) begin
      pop_count = second_done ? 2'd2 : 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (issue) begin
      started <= !queue_end[0] && column_continues;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      position <= current_pointer + 11'(LANES);
      remaining <= (first_done ? queue_count[1] : 12'd0) + current_remaining - 12'(LANES);
    end
  end

  // MATCH QUEUE
  always_comb begin
    for (int slot = 0; slot < QUEUE; slot++) begin
      shift_source[slot] = 3'(slot) + 3'(pop_count);
      shift_valid[slot] = (shift_source[slot] < 3'(QUEUE)) && queue_valid[shift_source[slot][1:0]];
    end
    for (int slot = 0; slot < QUEUE; slot++) begin
      shift_take[slot] = match_valid && !shift_valid[slot] && ((slot == 0) || shift_valid[(slot + QUEUE - 1) % QUEUE]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= shift_valid | shift_take;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE; slot++) begin
      if (shift_take[slot]) begin
        queue_end[slot] <= match_end;
        queue_adjacent[slot] <= match_adjacent;
        queue_pointer[slot] <= match_pointer;
        queue_count[slot] <= match_count;
        queue_parent[slot] <= match_parent;
      end else if (shift_valid[slot]) begin
        queue_end[slot] <= queue_end[shift_source[slot][1:0]];
        queue_adjacent[slot] <= queue_adjacent[shift_source[slot][1:0]];
        queue_pointer[slot] <= queue_pointer[shift_source[slot][1:0]];
        queue_count[slot] <= queue_count[shift_source[slot][1:0]];
        queue_parent[slot] <= queue_parent[shift_source[slot][1:0]];
      end
    end
  end

  assign match_space = !queue_valid[QUEUE-1];

  // ROW-INDEX BANKS
  // Word w of the store sits in bank w mod 4 at address w/4.
  assign word_index = current_pointer[10:2];
  assign word_phase = word_index[1:0];
  assign bank_base = word_index[8:2];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_offset[bank] = 2'(bank) - word_phase;
      bank_read_addr[bank] = bank_base + 7'(word_phase > 2'(bank));
      bank_read[bank] = issue && !queue_end[0] && (3'(bank_offset[bank]) < 3'(WORDS));
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    sram_128x64 u_row_index (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (row_write || bank_read[bank]),
      .we        (row_write),
      .addr      (row_write ? row_addr : bank_read_addr[bank]),
      .wdata     (row_data[bank]),
      .rdata     (bank_rdata[bank])
    );
  end

  // X3 REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x3_valid <= 1'b0;
    end else begin
      x3_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      x3_end <= queue_end[0];
      x3_phase <= word_phase;
      x3_shift <= current_pointer[1:0];
      x3_mask <= lane_valid;
      x3_second <= lane_second;
      x3_parent_first <= queue_parent[0];
      x3_parent_second <= queue_parent[1];
    end
  end

  // X3 SELECT AND ROTATE
  always_comb begin
    for (int row = 0; row < WINDOW; row++) begin
      window_row[row] = bank_rdata[x3_phase + 2'(row / 4)][16 * (row % 4) +: 9];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_row[lane] = window_row[int'(x3_shift) + lane];
    end
  end

  // X4 REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x4_valid <= 1'b0;
    end else begin
      x4_valid <= x3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (x3_valid) begin
      x4_end <= x3_end;
      for (int lane = 0; lane < LANES; lane++) begin
        x4_row[lane] <= x3_mask[lane] ? lane_row[lane] : 9'd0;
      end
      x4_mask <= x3_mask;
      x4_second <= x3_second;
      x4_parent_first <= x3_parent_first;
      x4_parent_second <= x3_parent_second;
    end
  end

  // S5 OUTPUT QUEUE
  assign out_pop = out_valid[0] && group_ready;

  always_comb begin
    for (int slot = 0; slot < HELD; slot++) begin
      if (out_pop) begin
        out_kept[slot] = (slot + 1 < HELD) && out_valid[(slot + 1) % HELD];
      end else begin
        out_kept[slot] = out_valid[slot];
      end
    end
    for (int slot = 0; slot < HELD; slot++) begin
      out_take[slot] = x4_valid && !out_kept[slot] && ((slot == 0) || out_kept[(slot + HELD - 1) % HELD]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
      groups_held <= '0;
    end else begin
      out_valid <= out_kept | out_take;
      groups_held <= groups_held + 3'(issue) - 3'(out_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < HELD; slot++) begin
      if (out_take[slot]) begin
        out_end[slot] <= x4_end;
        out_row[slot] <= x4_row;
        out_mask[slot] <= x4_mask;
        out_second[slot] <= x4_second;
        out_parent_first[slot] <= x4_parent_first;
        out_parent_second[slot] <= x4_parent_second;
      end else if (out_pop && (slot + 1 < HELD)) begin
        out_end[slot] <= out_end[(slot + 1) % HELD];
        out_row[slot] <= out_row[(slot + 1) % HELD];
        out_mask[slot] <= out_mask[(slot + 1) % HELD];
        out_second[slot] <= out_second[(slot + 1) % HELD];
        out_parent_first[slot] <= out_parent_first[(slot + 1) % HELD];
        out_parent_second[slot] <= out_parent_second[(slot + 1) % HELD];
      end
    end
  end

  // GROUP OUTPUT
  assign group_valid = out_valid[0];
  assign group_end = out_end[0];
  assign group_mask = out_mask[0];
  assign group_row = out_row[0];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      group_parent[lane] = out_second[0][lane] ? out_parent_second[0] : out_parent_first[0];
    end
  end

  assign busy = queue_valid[0] || (groups_held != 3'd0);

endmodule
