// Column intersect of the frontier against the column table.
module slice_intersect (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // FRONTIER HEAD
  input  logic        fifo_valid,
  input  logic [31:0] fifo_id,
  input  logic        fifo_end,
  output logic        fifo_pop,

  // MATCHES TO FETCH
  input  logic        match_space,      // registered: fetch can take one more match
  output logic        match_valid,
  output logic        match_end,
  output logic        match_adjacent,   // rows follow on from the previous match
  output logic [10:0] match_pointer,
  output logic [11:0] match_count,
  output logic [31:0] match_parent,
  input  logic        level_done,

  // COLUMN TABLE LOAD
  input  logic        table_write,
  input  logic [7:0]  table_addr,
  input  logic [31:0] table_id_data,
  input  logic [31:0] table_info_data,

  output logic        error,
  output logic        busy
);

  // PREFETCH BUFFER
  logic        head_valid;
  logic [31:0] head_id;
  logic [10:0] head_pointer;
  logic [11:0] head_count;
  logic        head_bad;
  logic        next_valid;
  logic [31:0] next_id;
  logic [10:0] next_pointer;
  logic [11:0] next_count;
  logic        next_bad;

  // TABLE READ
  logic [8:0]  read_index;
  logic        read_issue;
  logic        read_done;
  logic        fetch_pending;    // read data on the macro outputs this cycle
  logic        fetch_past_end;   // that read was index 256
  logic [1:0]  buffer_held;
  logic        flush;
  logic        macro_enable;
  logic [7:0]  macro_addr;
  logic [31:0] id_rdata;
  logic [31:0] info_rdata;

  // ARRIVING ENTRY
  logic [31:0] arrival_id;
  logic [10:0] arrival_pointer;
  logic [11:0] arrival_count;
  logic [12:0] arrival_limit;
  logic        arrival_bad;
  logic [8:0]  unused_info_bits;
  logic        head_from_next;
  logic        head_from_arrival;
  logic        next_from_arrival;

  // COMPARE
  logic        compare;
  logic        frontier_lower;
  logic        ids_equal;
  logic        end_step;
  logic        frontier_step;
  logic        table_step;
  logic        match_step;
  logic        advance;

  // LEVEL STATE
  logic        level_closing;    // frontier END taken, waiting for level_done
  logic        level_active;
  logic        refill_pending;
  logic        last_valid;
  logic [11:0] last_end;

  // COMPARE AND STEP
  assign compare = !level_closing && fifo_valid && head_valid;
  assign frontier_lower = fifo_id < head_id;
  assign ids_equal = fifo_id == head_id;

  assign end_step = compare && fifo_end && match_space;
  assign frontier_step = compare && !fifo_end && frontier_lower;
  assign table_step = compare && !fifo_end && !frontier_lower && !ids_equal;
  assign match_step = compare && !fifo_end && ids_equal && (head_bad || match_space);

  assign fifo_pop = end_step || frontier_step || match_step;
  assign advance = table_step || match_step;

  // MATCH OUTPUT
  assign match_valid = end_step || (match_step && !head_bad);
  assign match_end = fifo_end;
  assign match_adjacent = last_valid && ({1'b0, head_pointer} == last_end);
  assign match_pointer = head_pointer;
  assign match_count = head_count;
  assign match_parent = fifo_id;

  assign error = match_step && head_bad;

  // TABLE READ ISSUE
  // Entries held or in flight after this cycle's step must stay within the two buffer places
  assign buffer_held = 2'(head_valid) + 2'(next_valid) + 2'(fetch_pending) - 2'(advance);
  assign read_done = read_index[8] && (read_index[7:0] != 8'd0);
  assign flush = table_write || end_step;
  assign read_issue = !flush && !read_done && (buffer_held < 2'd2);

  // Index 256 is never read from the macros and comes back as END
  assign macro_enable = table_write || (read_issue && !read_index[8]);
  assign macro_addr = table_write ? table_addr : read_index[7:0];

  sram_256x32 u_column_id (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (macro_enable),
    .we        (table_write),
    .addr      (macro_addr),
    .wdata     (table_id_data),
    .rdata     (id_rdata)
  );

  sram_256x32 u_column_info (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (macro_enable),
    .we        (table_write),
    .addr      (macro_addr),
    .wdata     (table_info_data),
    .rdata     (info_rdata)
  );

  // ARRIVING ENTRY
  assign arrival_id = fetch_past_end ? 32'hFFFF_FFFF : id_rdata;
  assign arrival_pointer = info_rdata[10:0];
  assign arrival_count = info_rdata[22:11];
  assign arrival_limit = 13'(arrival_pointer) + 13'(arrival_count);
  assign arrival_bad = (arrival_count == 12'd0) || (arrival_limit > 13'd2048);
  assign unused_info_bits = info_rdata[31:23];

  assign head_from_next = advance && next_valid;
  assign head_from_arrival = fetch_pending && (!head_valid || (advance && !next_valid));
  assign next_from_arrival = fetch_pending && head_valid && (advance == next_valid);

  // BUFFER CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      fetch_pending <= 1'b0;
      read_index <= '0;
    end else begin
      head_valid <= (head_valid && !advance) || head_from_next || head_from_arrival;
      next_valid <= (next_valid && !advance) || next_from_arrival;
      fetch_pending <= read_issue;
      if (read_issue) begin
        read_index <= read_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch_past_end <= read_index[8];
  end

  // BUFFER DATA
  always_ff @(posedge clk) begin
    if (head_from_next) begin
      head_id <= next_id;
      head_pointer <= next_pointer;
      head_count <= next_count;
      head_bad <= next_bad;
    end else if (head_from_arrival) begin
      head_id <= arrival_id;
      head_pointer <= arrival_pointer;
      head_count <= arrival_count;
      head_bad <= arrival_bad;
    end
    if (next_from_arrival) begin
      next_id <= arrival_id;
      next_pointer <= arrival_pointer;
      next_count <= arrival_count;
      next_bad <= arrival_bad;
    end
  end

  // LEVEL STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_closing <= 1'b0;
      level_active <= 1'b0;
      refill_pending <= 1'b1;
      last_valid <= 1'b0;
    end else begin
      if (end_step) begin
        level_closing <= 1'b1;
      end else if (level_done) begin
        level_closing <= 1'b0;
      end

      if (fifo_pop) begin
        level_active <= 1'b1;
      end else if (level_done) begin
        level_active <= 1'b0;
      end

      if (table_write) begin
        refill_pending <= 1'b1;
      end else if (head_valid && next_valid) begin
        refill_pending <= 1'b0;
      end

      if (end_step) begin
        last_valid <= 1'b0;
      end else if (match_valid) begin
        last_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (match_valid) begin
      last_end <= 12'(head_pointer) + head_count;
    end
  end

  assign busy = level_active || refill_pending;

endmodule
