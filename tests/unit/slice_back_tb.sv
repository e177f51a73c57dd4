module slice_back_tb;

  parameter int LANES = 4;

  localparam int LEVELS = 48;
  localparam int NF_CREDITS = 8;
  localparam int LEVEL_TIMEOUT = 20000;
  localparam int RESET_LEVEL = 29;

  typedef struct packed {
    logic [LANES-1:0]       mask;
    logic [LANES-1:0][8:0]  row;
    logic [LANES-1:0][31:0] parent;
    logic                   is_end;
  } group_t;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // SORT-MERGE INPUT
  logic                   in_valid;
  logic                   in_ready;
  logic [LANES-1:0]       in_mask;
  logic [LANES-1:0][8:0]  in_row;
  logic [LANES-1:0][31:0] in_parent;
  logic                   in_end;

  // LINK BETWEEN THE UNITS
  logic                   link_open;
  logic                   sort_valid;
  logic                   sort_ready;
  logic                   accumulate_valid;
  logic                   accumulate_ready;
  logic [LANES-1:0]       link_mask;
  logic [LANES-1:0][8:0]  link_row;
  logic [LANES-1:0][31:0] link_parent;
  logic                   link_end;

  // ACCUMULATE CONTROL AND OUTPUT
  logic         cfg_clear = 1'b0;
  logic         bm_load_valid = 1'b0;
  logic         bm_load_half = 1'b0;
  logic [255:0] bm_load_data = '0;
  logic         nf_valid;
  logic [8:0]   nf_row;
  logic [31:0]  nf_parent;
  logic         nf_end;
  logic         nf_credit;
  logic         level_done;
  logic         busy;

  slice_sort_merge #(.LANES(LANES)) u_sort_merge (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_mask    (in_mask),
    .in_row     (in_row),
    .in_parent  (in_parent),
    .in_end     (in_end),
    .out_valid  (sort_valid),
    .out_ready  (sort_ready),
    .out_mask   (link_mask),
    .out_row    (link_row),
    .out_parent (link_parent),
    .out_end    (link_end)
  );

  // The bench closes the link at random to add stalls between the units.
  assign accumulate_valid = sort_valid && link_open;
  assign sort_ready = accumulate_ready && link_open;

  slice_accumulate #(.LANES(LANES)) u_accumulate (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .in_valid      (accumulate_valid),
    .in_ready      (accumulate_ready),
    .in_mask       (link_mask),
    .in_row        (link_row),
    .in_parent     (link_parent),
    .in_end        (link_end),
    .cfg_clear     (cfg_clear),
    .bm_load_valid (bm_load_valid),
    .bm_load_half  (bm_load_half),
    .bm_load_data  (bm_load_data),
    .nf_valid      (nf_valid),
    .nf_row        (nf_row),
    .nf_parent     (nf_parent),
    .nf_end        (nf_end),
    .nf_credit     (nf_credit),
    .level_done    (level_done),
    .busy          (busy)
  );

  // BENCH STATE
  group_t      pending [$];
  int          input_rate;
  int          link_rate;
  int          credit_rate;
  bit          visited_model [512];
  int unsigned expected_parent [int];
  bit [8:0]    beat_row [$];
  bit [31:0]   beat_parent [$];
  longint      beat_cycle [$];
  bit          level_finished;
  longint      end_cycle;
  longint      cycle = 0;
  int          outstanding;
  int          credit_due;
  bit          accepted_last;
  int unsigned parent_floor;
  group_t      previous_group;
  int          window_base;
  int          total_rows;
  int          total_groups;
  bit          bank_stress;
  int          stress_bank;
  int          stall_cycles = 0;
  int          refused_cycles = 0;
  int          repeated_in_group;
  int          repeated_from_previous;
  int          already_visited;

  task automatic fail(input string message);
    $display("SLICE_BACK FAIL (LANES=%0d, cycle %0d): %s", LANES, cycle, message);
    $fatal(1, "slice back-end unit test failed");
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // INPUT DRIVER
  always @(posedge clk) begin
    bit holding;
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      holding = in_valid && !in_ready;
      if (in_valid && in_ready) begin
        void'(pending.pop_front());
      end
      if (!holding) begin
        if (pending.size() != 0 && $urandom_range(99) < input_rate) begin
          in_valid <= 1'b1;
          in_mask <= pending[0].mask;
          in_row <= pending[0].row;
          in_parent <= pending[0].parent;
          in_end <= pending[0].is_end;
        end else begin
          in_valid <= 1'b0;
        end
      end
    end
  end

  // LINK STALLS
  always @(posedge clk) begin
    link_open <= $urandom_range(99) < link_rate;
  end

  // LINK CHECKS
  always @(posedge clk) begin
    int last_row;
    if (!rst_n) begin
      accepted_last <= 1'b0;
    end else begin
      if (accepted_last && !busy) begin
        fail("busy is low in the cycle after the accumulate unit took a group");
      end
      if (sort_valid && !link_open) begin
        stall_cycles <= stall_cycles + 1;
      end
      if (accumulate_valid && !accumulate_ready) begin
        refused_cycles <= refused_cycles + 1;
      end
      accepted_last <= accumulate_valid && accumulate_ready;
      if (accumulate_valid && accumulate_ready) begin
        if (link_end && link_mask != '0) begin
          fail("END token leaves sort-merge with products");
        end
        last_row = -1;
        for (int lane = 0; lane < LANES; lane++) begin
          if (link_mask[lane]) begin
            if (int'(link_row[lane]) <= last_row) begin
              fail($sformatf("sort-merge output not strictly ascending: row %0d after %0d", link_row[lane], last_row));
            end
            last_row = int'(link_row[lane]);
          end
        end
      end
    end
  end

  // NEXT-FRONTIER MONITOR AND CREDIT RETURN
  always @(posedge clk) begin
    if (!rst_n) begin
      nf_credit <= 1'b0;
      outstanding = 0;
      credit_due = 0;
    end else begin
      if (level_done != (nf_valid && nf_end)) begin
        fail("level_done does not match the END beat");
      end
      if (nf_valid) begin
        outstanding = outstanding + 1;
        credit_due = credit_due + 1;
        if (outstanding > NF_CREDITS) begin
          fail($sformatf("%0d next-frontier beats outstanding, more than the %0d credits", outstanding, NF_CREDITS));
        end
        if (nf_end) begin
          if (nf_row != 9'd0 || nf_parent != 32'd0) begin
            fail("END beat carries a row or parent");
          end
          if (level_finished) begin
            fail("second END beat in one level");
          end
          level_finished = 1'b1;
          end_cycle = cycle;
        end else begin
          if (level_finished) begin
            fail("row beat after the END beat");
          end
          beat_row.push_back(nf_row);
          beat_parent.push_back(nf_parent);
          beat_cycle.push_back(cycle);
        end
      end
      nf_credit <= 1'b0;
      if (credit_due != 0 && $urandom_range(99) < credit_rate) begin
        nf_credit <= 1'b1;
        credit_due = credit_due - 1;
        outstanding = outstanding - 1;
      end
    end
  end

  // STIMULUS
  function automatic int unsigned next_parent(input int unsigned base);
    case ($urandom_range(3))
      0: return base;
      1: return base + 1;
      2: return base + $urandom_range(2, 100);
      default: return base + (32'd1 << $urandom_range(8, 24));
    endcase
  endfunction

  function automatic group_t make_group();
    group_t group;
    int unsigned first_parent;
    int unsigned second_parent;
    int mode;
    int bank;
    first_parent = next_parent(parent_floor);
    second_parent = next_parent(first_parent);
    parent_floor = second_parent;
    mode = $urandom_range(99);
    bank = $urandom_range(3);
    group.is_end = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      group.mask[lane] = $urandom_range(99) < 85;
      group.parent[lane] = $urandom_range(1) == 0 ? first_parent : second_parent;
      if (mode < 30) begin
        group.row[lane] = 9'(window_base + $urandom_range(11));
      end else if (mode < 50) begin
        group.row[lane] = 9'(4 * $urandom_range(127) + bank);
      end else if (mode < 65) begin
        group.row[lane] = $urandom_range(1) == 0 ? previous_group.row[$urandom_range(LANES - 1)] : 9'(window_base + $urandom_range(11));
      end else begin
        group.row[lane] = 9'($urandom_range(511));
      end
    end
    if (bank_stress) begin
      for (int lane = 0; lane < LANES; lane++) begin
        group.row[lane] = 9'(4 * $urandom_range(127) + stress_bank);
      end
      group.mask = '1;
      return group;
    end
    if ($urandom_range(99) < 3) begin
      group.mask = '0;
    end
    if ($urandom_range(99) < 20) begin
      group.mask = '1;
    end
    return group;
  endfunction

  function automatic group_t make_end();
    group_t group;
    group.is_end = 1'b1;
    group.mask = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      group.row[lane] = 9'($urandom_range(511));
      group.parent[lane] = $urandom();
    end
    return group;
  endfunction

  task automatic add_group(input group_t group);
    pending.push_back(group);
    if (!group.is_end) begin
      total_groups = total_groups + 1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        if (other != lane && group.mask[lane] && group.mask[other] && group.row[other] == group.row[lane]) begin
          repeated_in_group = repeated_in_group + 1;
        end
        if (group.mask[lane] && previous_group.mask[other] && previous_group.row[other] == group.row[lane]) begin
          repeated_from_previous = repeated_from_previous + 1;
        end
      end
      if (group.mask[lane] && visited_model[group.row[lane]]) begin
        already_visited = already_visited + 1;
      end
      if (group.mask[lane] && !visited_model[group.row[lane]]) begin
        if (!expected_parent.exists(int'(group.row[lane])) || group.parent[lane] < expected_parent[int'(group.row[lane])]) begin
          expected_parent[int'(group.row[lane])] = group.parent[lane];
        end
      end
    end
    previous_group = group;
  endtask

  task automatic clear_bitmaps();
    @(negedge clk);
    cfg_clear = 1'b1;
    @(negedge clk);
    cfg_clear = 1'b0;
    for (int row = 0; row < 512; row++) begin
      visited_model[row] = 1'b0;
    end
  endtask

  task automatic load_bitmap(input int density);
    bit [511:0] pattern;
    for (int row = 0; row < 512; row++) begin
      pattern[row] = $urandom_range(99) < density;
      visited_model[row] = pattern[row];
    end
    @(negedge clk);
    bm_load_valid = 1'b1;
    bm_load_half = 1'b0;
    bm_load_data = pattern[255:0];
    @(negedge clk);
    bm_load_half = 1'b1;
    bm_load_data = pattern[511:256];
    @(negedge clk);
    bm_load_valid = 1'b0;
  endtask

  task automatic check_level(input int level);
    int index;
    if (beat_row.size() != expected_parent.size()) begin
      fail($sformatf("level %0d drained %0d rows, expected %0d", level, beat_row.size(), expected_parent.size()));
    end
    index = 0;
    foreach (expected_parent[row]) begin
      if (int'(beat_row[index]) != row || beat_parent[index] != expected_parent[row]) begin
        fail($sformatf("level %0d beat %0d is row %0d parent %0h, expected row %0d parent %0h",
                       level, index, beat_row[index], beat_parent[index], row, expected_parent[row]));
      end
      visited_model[row] = 1'b1;
      index = index + 1;
    end
    if (credit_rate == 100) begin
      for (int beat = 1; beat < beat_cycle.size(); beat++) begin
        if (beat_cycle[beat] != beat_cycle[beat - 1] + 1) begin
          fail($sformatf("level %0d drain left a gap with credits available", level));
        end
      end
      if (beat_cycle.size() != 0 && end_cycle != beat_cycle[beat_cycle.size() - 1] + 1) begin
        fail($sformatf("level %0d END beat did not follow the last row", level));
      end
    end
    total_rows = total_rows + beat_row.size();
  endtask

  task automatic wait_level_end(input int level);
    int waited;
    waited = 0;
    while (!level_finished) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > LEVEL_TIMEOUT) begin
        fail($sformatf("level %0d did not finish", level));
      end
    end
  endtask

  task automatic start_level();
    expected_parent.delete();
    beat_row.delete();
    beat_parent.delete();
    beat_cycle.delete();
    level_finished = 1'b0;
    parent_floor = $urandom_range(32'h7FFF_FFFF);
    window_base = $urandom_range(500);
    input_rate = $urandom_range(1) == 0 ? 100 : $urandom_range(30, 100);
    link_rate = $urandom_range(2) == 0 ? 100 : $urandom_range(20, 100);
    case ($urandom_range(3))
      0: credit_rate = 100;
      1: credit_rate = 50;
      2: credit_rate = 10;
      default: credit_rate = $urandom_range(1, 100);
    endcase
  endtask

  // LEVELS
  initial begin
    int groups;
    int setup;
    group_t last_group;
    bit repeat_last;

    total_rows = 0;
    total_groups = 0;
    repeated_in_group = 0;
    repeated_from_previous = 0;
    already_visited = 0;
    input_rate = 100;
    link_rate = 100;
    credit_rate = 100;
    level_finished = 1'b0;
    previous_group = make_end();
    for (int row = 0; row < 512; row++) begin
      visited_model[row] = 1'b0;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    for (int level = 0; level < LEVELS; level++) begin
      start_level();

      // Every fourth level opens after a clear with the last group of the level before.
      repeat_last = level % 4 == 3;

      // Every sixth level sends new rows of one bank at full rate to fill that bank's FIFO.
      bank_stress = level % 6 == 1;
      stress_bank = $urandom_range(3);
      if (bank_stress) begin
        input_rate = 100;
        link_rate = 100;
      end

      setup = repeat_last || bank_stress ? 1 : $urandom_range(5);
      if (setup == 1) begin
        clear_bitmaps();
      end else if (setup == 2) begin
        load_bitmap($urandom_range(3) * 30);
      end

      if (repeat_last || level == RESET_LEVEL + 1) begin
        last_group.parent = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          last_group.parent[lane] = parent_floor;
        end
        add_group(last_group);
      end

      groups = $urandom_range(5, 60);
      for (int group = 0; group < groups; group++) begin
        add_group(make_group());
        if (previous_group.mask != '0) begin
          last_group = previous_group;
        end
      end
      add_group(make_end());

      if (level == RESET_LEVEL) begin
        // Reset in mid-level, then check that nothing of this level survives.
        repeat ($urandom_range(5, 60)) @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        pending.delete();
        repeat (2) @(negedge clk);
        for (int row = 0; row < 512; row++) begin
          visited_model[row] = 1'b0;
        end
        rst_n = 1'b1;
        @(negedge clk);
        if (nf_valid || busy || !in_ready) begin
          fail("state left over after reset");
        end
        beat_row.delete();
        beat_parent.delete();
        beat_cycle.delete();
        level_finished = 1'b0;
        continue;
      end

      wait_level_end(level);
      check_level(level);
      repeat (3) @(posedge clk);
      if (busy) begin
        fail($sformatf("busy still high after level %0d", level));
      end
      if (outstanding != credit_due) begin
        fail("credit bookkeeping of the bench is off");
      end
    end

    // Return every credit and check that the unit is idle.
    credit_rate = 100;
    repeat (20) @(posedge clk);
    if (busy || nf_valid || outstanding != 0) begin
      fail("unit not idle at the end");
    end
    $display("levels %0d, groups %0d, rows drained %0d, cycles %0d", LEVELS, total_groups, total_rows, cycle);
    $display("products repeated in their group %0d, repeated from the group ahead %0d, already visited %0d",
             repeated_in_group, repeated_from_previous, already_visited);
    $display("link stall cycles %0d, cycles refused by the accumulate unit %0d", stall_cycles, refused_cycles);
    $display("SLICE_BACK PASS (LANES=%0d)", LANES);
    $finish;
  end

  // WATCHDOG
  initial begin
    #2000000;
    fail("watchdog");
  end

endmodule
