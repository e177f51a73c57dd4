// Marks new rows in the visited and next bitmaps, stores their parents and drains the next frontier.
module slice_accumulate #(parameter int LANES = 4) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [LANES-1:0]       in_mask,
  input  logic [LANES-1:0][8:0]  in_row,
  input  logic [LANES-1:0][31:0] in_parent,
  input  logic                   in_end,
  input  logic                   cfg_clear,
  input  logic                   bm_load_valid,
  input  logic                   bm_load_half,
  input  logic [255:0]           bm_load_data,
  output logic                   nf_valid,
  output logic [8:0]             nf_row,
  output logic [31:0]            nf_parent,
  output logic                   nf_end,
  input  logic                   nf_credit,
  output logic                   level_done,
  output logic                   busy
);

  localparam int BANKS = 4;
  localparam int ENTRY_BITS = 39;   // {row[8:2], parent}
  localparam int SEGMENTS = 8;
  localparam logic [3:0] NF_CREDITS = 4'd8;

  typedef enum logic [1:0] {
    LEVEL = 2'd0,
    FLUSH = 2'd1,   // END has passed, bank FIFOs still writing
    SCAN  = 2'd2
  } drain_state_t;

  // Products of a group that fall in one bank
  function automatic logic [2:0] bank_products(input logic [LANES-1:0] mask, input logic [LANES-1:0][1:0] lane_bank, input logic [1:0] bank);
    logic [2:0] total;
    total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (mask[lane] && lane_bank[lane] == bank) begin
        total = total + 3'd1;
      end
    end
    return total;
  endfunction

  function automatic logic [2:0] lowest_set8(input logic [7:0] bits);
    logic [2:0] index;
    index = '0;
    for (int position = 7; position >= 0; position--) begin
      if (bits[position]) begin
        index = 3'(position);
      end
    end
    return index;
  endfunction

  function automatic logic [5:0] lowest_set64(input logic [63:0] bits);
    logic [7:0] group_any;
    logic [2:0] group;
    for (int position = 0; position < 8; position++) begin
      group_any[position] = |bits[position*8 +: 8];
    end
    group = lowest_set8(group_any);
    return {group, lowest_set8(bits[{group, 3'b000} +: 8])};
  endfunction

  // Skid and source
  logic                   skid_valid;
  logic [LANES-1:0]       skid_mask;
  logic [LANES-1:0][8:0]  skid_row;
  logic [LANES-1:0][31:0] skid_parent;
  logic                   skid_end;

  logic                   source_valid;
  logic [LANES-1:0]       source_mask;
  logic [LANES-1:0][8:0]  source_row;
  logic [LANES-1:0][31:0] source_parent;
  logic                   source_end;
  logic [LANES-1:0][1:0]  source_bank;

  // Test stage
  logic                   test_valid;
  logic [LANES-1:0]       test_mask;
  logic [LANES-1:0][8:0]  test_row;
  logic [LANES-1:0][31:0] test_parent;
  logic                   test_end;
  logic [BANKS-1:0][2:0]  test_bank_count;
  logic [LANES-1:0][1:0]  test_bank;

  logic [LANES-1:0]       visited_hit;
  logic [LANES-1:0]       survivors;
  logic [BANKS-1:0][4:0]  bank_demand;
  logic                   test_admit;
  logic                   test_accept;
  logic                   test_advance;

  // Write stage
  logic [LANES-1:0]       write_mask;
  logic [LANES-1:0][8:0]  write_row;
  logic [LANES-1:0][31:0] write_parent;
  logic                   write_end;
  logic [BANKS-1:0][2:0]  write_bank_count;
  logic [LANES-1:0][1:0]  write_bank;
  logic [LANES-1:0][6:0]  write_address;
  logic [511:0]           row_set;

  // Bitmaps
  logic [511:0]           visited;
  logic [511:0]           next_rows;

  // Bank FIFOs and accumulators
  logic [BANKS-1:0]        fifo_not_empty;
  logic [BANKS-1:0][3:0]   fifo_count;
  logic [BANKS-1:0][31:0]  bank_read_data;

  // Drain
  drain_state_t           state;
  logic [SEGMENTS-1:0]    segment_any;
  logic [2:0]             lowest_segment;
  logic                   segment_found;
  logic [63:0]            segment_bits;
  logic [511:0]           segment_clear;
  logic [63:0]            work_bits;
  logic [2:0]             work_segment;
  logic [63:0]            work_rest;
  logic [5:0]             work_index;
  logic                   work_any;
  logic                   work_more;
  logic                   scanning;
  logic                   send_row;
  logic                   send_end;
  logic                   load_segment;
  logic [3:0]             credit_count;
  logic                   issue_valid;
  logic                   issue_end;
  logic [8:0]             issue_row;
  logic                   read_valid;
  logic                   read_end;
  logic [8:0]             read_row;

  // INPUT SKID
  assign in_ready = !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= source_valid && !test_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_mask <= in_mask;
      skid_row <= in_row;
      skid_parent <= in_parent;
      skid_end <= in_end;
    end
  end

  assign source_valid = skid_valid || in_valid;
  assign source_mask = skid_valid ? skid_mask : in_mask;
  assign source_row = skid_valid ? skid_row : in_row;
  assign source_parent = skid_valid ? skid_parent : in_parent;
  assign source_end = skid_valid ? skid_end : in_end;

  // BANK OF EACH LANE
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign source_bank[lane] = source_row[lane][1:0];
    assign test_bank[lane] = test_row[lane][1:0];
    assign write_bank[lane] = write_row[lane][1:0];
    assign write_address[lane] = write_row[lane][8:2];
  end

  // TEST STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_valid <= 1'b0;
    end else if (test_advance) begin
      test_valid <= source_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (test_advance) begin
      test_mask <= source_mask;
      test_row <= source_row;
      test_parent <= source_parent;
      test_end <= source_end;
      for (int bank = 0; bank < BANKS; bank++) begin
        test_bank_count[bank] <= bank_products(source_mask, source_bank, 2'(bank));
      end
    end
  end

  // The group ahead writes its visited bits at the end of this cycle. Sort-merge has
  // already removed its rows from this group, and a held group reads again next cycle.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      visited_hit[lane] = visited[test_row[lane]];
    end
  end

  assign survivors = test_mask & ~visited_hit;

  // Admission counts products before the visited test, so the check stays off the bitmap read.
  always_comb begin
    test_admit = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_demand[bank] = {1'b0, fifo_count[bank]} - {4'b0000, fifo_not_empty[bank]} + {2'b00, write_bank_count[bank]} + {2'b00, test_bank_count[bank]};
      if (bank_demand[bank] > 5'd8) begin
        test_admit = 1'b0;
      end
    end
  end

  assign test_accept = test_valid && test_admit;
  assign test_advance = !test_valid || test_admit;

  // WRITE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_mask <= '0;
      write_end <= 1'b0;
      write_bank_count <= '0;
    end else begin
      write_mask <= test_accept ? survivors : '0;
      write_end <= test_accept && test_end;
      for (int bank = 0; bank < BANKS; bank++) begin
        write_bank_count[bank] <= test_accept ? bank_products(survivors, test_bank, 2'(bank)) : 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_row <= test_row;
    write_parent <= test_parent;
  end

  always_comb begin
    row_set = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (write_mask[lane]) begin
        row_set[write_row[lane]] = 1'b1;
      end
    end
  end

  // BITMAPS
  always_ff @(posedge clk) begin
    if (!rst_n || cfg_clear) begin
      visited <= '0;
    end else if (bm_load_valid && !bm_load_half) begin
      visited[255:0] <= bm_load_data;
    end else if (bm_load_valid) begin
      visited[511:256] <= bm_load_data;
    end else begin
      visited <= visited | row_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cfg_clear) begin
      next_rows <= '0;
    end else begin
      next_rows <= (next_rows | row_set) & ~segment_clear;
    end
  end

  // BANK FIFOS AND ACCUMULATORS
  // A bank writes whenever its FIFO holds an entry. Drain reads come only after every
  // FIFO has emptied, so they never meet a write.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [LANES-1:0]                 push;
    logic [LANES-1:0][ENTRY_BITS-1:0] push_data;
    logic [ENTRY_BITS-1:0]            head_data;
    logic                             bank_enable;
    logic [7:0]                       bank_address;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        push[lane] = write_mask[lane] && write_bank[lane] == 2'(bank);
        push_data[lane] = {write_address[lane], write_parent[lane]};
      end
    end

    slice_bank_fifo #(
      .LANES (LANES),
      .WIDTH (ENTRY_BITS)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (push),
      .push_data (push_data),
      .pop       (fifo_not_empty[bank]),
      .head_data (head_data),
      .not_empty (fifo_not_empty[bank]),
      .count     (fifo_count[bank])
    );

    assign bank_enable = fifo_not_empty[bank] || (issue_valid && !issue_end && issue_row[1:0] == 2'(bank));
    assign bank_address = fifo_not_empty[bank] ? {1'b0, head_data[38:32]} : {1'b0, issue_row[8:2]};

    sram_256x32 u_bank (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (bank_enable),
      .we        (fifo_not_empty[bank]),
      .addr      (bank_address),
      .wdata     (head_data[31:0]),
      .rdata     (bank_read_data[bank])
    );
  end

  // DRAIN CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LEVEL;
    end else if (state == LEVEL && write_end) begin
      state <= FLUSH;
    end else if (state == FLUSH && fifo_not_empty == '0) begin
      state <= SCAN;
    end else if (send_end) begin
      state <= LEVEL;
    end
  end

  // SEGMENT SELECT
  always_comb begin
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      segment_any[segment] = |next_rows[segment*64 +: 64];
    end
  end

  assign segment_found = |segment_any;
  assign lowest_segment = lowest_set8(segment_any);
  assign segment_bits = next_rows[{lowest_segment, 6'd0} +: 64];

  // ROW SELECT
  assign work_rest = work_bits & (work_bits - 64'd1);
  assign work_index = lowest_set64(work_bits);
  assign work_any = |work_bits;
  assign work_more = |work_rest;

  assign scanning = state == SCAN;
  assign send_row = scanning && work_any && credit_count != 4'd0;
  assign send_end = scanning && !work_any && !segment_found && credit_count != 4'd0;
  assign load_segment = scanning && segment_found && (!work_any || (send_row && !work_more));

  // A segment moves whole into the work register, so its next bits are cleared at once.
  // The mask is decoded per segment because a variable part-select write here comes out
  // of Yosys as a shift by a negative offset, which Verilator evaluates as zero.
  always_comb begin
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      segment_clear[segment*64 +: 64] = {64{load_segment && lowest_segment == 3'(segment)}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_bits <= '0;
    end else if (load_segment) begin
      work_bits <= segment_bits;
    end else if (send_row) begin
      work_bits <= work_rest;
    end
  end

  always_ff @(posedge clk) begin
    if (load_segment) begin
      work_segment <= lowest_segment;
    end
  end

  // NF CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= NF_CREDITS;
    end else begin
      credit_count <= credit_count - {3'b000, send_row || send_end} + {3'b000, nf_credit};
    end
  end

  // PARENT READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_end <= 1'b0;
      read_valid <= 1'b0;
      read_end <= 1'b0;
    end else begin
      issue_valid <= send_row || send_end;
      issue_end <= send_end;
      read_valid <= issue_valid;
      read_end <= issue_end;
    end
  end

  always_ff @(posedge clk) begin
    issue_row <= {work_segment, work_index};
    read_row <= issue_row;
  end

  // NF OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nf_valid <= 1'b0;
      nf_end <= 1'b0;
      level_done <= 1'b0;
    end else begin
      nf_valid <= read_valid;
      level_done <= read_valid && read_end;
      if (read_valid) begin
        nf_end <= read_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      nf_row <= read_end ? 9'd0 : read_row;
      nf_parent <= read_end ? 32'd0 : bank_read_data[read_row[1:0]];
    end
  end

  assign busy = skid_valid || test_valid || (|write_mask) || write_end || (|fifo_not_empty) || state != LEVEL || issue_valid || read_valid;

endmodule
