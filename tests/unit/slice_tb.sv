// Self-checking unit test of spmv_slice against a behavioural BFS model.
/* verilator lint_off INITIALDLY */
module slice_tb #(
  parameter int LANES = 4
);

  localparam logic [31:0] END_ID = 32'hFFFF_FFFF;
  localparam int FRONTIER_CREDITS = 16;
  localparam int TILE_CREDITS = 4;
  localparam int NF_CREDITS = 8;
  localparam int LEVEL_TIMEOUT = 20000;

  typedef struct packed {
    logic [255:0] data;
    logic [1:0]   target;
    logic         last;
  } tile_beat_t;

  typedef struct packed {
    logic        is_end;
    logic [8:0]  row;
    logic [31:0] parent;
  } nf_beat_t;

  typedef int unsigned id_list_t [$];

  // DUT PORTS
  logic         core_clk = 1'b0;
  logic         rst_n;
  logic         fr_valid;
  logic [31:0]  fr_id;
  logic         fr_credit;
  logic         tl_valid;
  logic [255:0] tl_data;
  logic [1:0]   tl_target;
  logic         tl_last;
  logic         tl_credit;
  logic         nf_valid;
  logic [8:0]   nf_row;
  logic [31:0]  nf_parent;
  logic         nf_end;
  logic         nf_credit;
  logic         cfg_clear;
  logic         st_busy;
  logic         st_error;
  logic [2:0]   pm_products;
  logic [3:0]   pm_first_cycles;
  logic [3:0]   scan_out;

  spmv_slice #(
    .LANES (LANES)
  ) dut (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .fr_valid        (fr_valid),
    .fr_id           (fr_id),
    .fr_credit       (fr_credit),
    .tl_valid        (tl_valid),
    .tl_data         (tl_data),
    .tl_target       (tl_target),
    .tl_last         (tl_last),
    .tl_credit       (tl_credit),
    .nf_valid        (nf_valid),
    .nf_row          (nf_row),
    .nf_parent       (nf_parent),
    .nf_end          (nf_end),
    .nf_credit       (nf_credit),
    .cfg_clear       (cfg_clear),
    .st_busy         (st_busy),
    .st_error        (st_error),
    .pm_products     (pm_products),
    .pm_first_cycles (pm_first_cycles),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out)
  );

  // CLOCK
  always begin
    #471;
    core_clk = 1'b1;
    #472;
    core_clk = 1'b0;
  end

  int unsigned cycle = 0;
  int          failures = 0;
  logic        running = 1'b0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    failures++;
    $display("[%0d] ERROR %s", cycle, message);
  endtask

  // MEMORY IMAGES
  logic [63:0]  table_image [256];
  logic [8:0]   row_image [2048];
  logic [511:0] visited_model;

  // FRONTIER SENDER
  int unsigned frontier_queue [$];
  int          frontier_credits = FRONTIER_CREDITS;
  int          frontier_sent = 0;
  int          frontier_returned = 0;

  always @(posedge core_clk) begin
    automatic int sent = 0;
    fr_valid <= 1'b0;
    if (running && frontier_credits > 0 && frontier_queue.size() > 0) begin
      fr_valid <= 1'b1;
      fr_id <= frontier_queue.pop_front();
      sent = 1;
      frontier_sent++;
    end
    if (fr_credit) begin
      frontier_returned++;
    end
    frontier_credits = frontier_credits - sent + int'(fr_credit);
    if (frontier_credits > FRONTIER_CREDITS) begin
      fail("frontier credits returned beyond the FIFO depth");
    end
  end

  // TILE SENDER
  tile_beat_t tile_queue [$];
  int         tile_credits = TILE_CREDITS;
  int         tile_sent = 0;
  int         tile_returned = 0;

  always @(posedge core_clk) begin
    automatic int sent = 0;
    automatic tile_beat_t beat;
    tl_valid <= 1'b0;
    if (running && tile_credits > 0 && tile_queue.size() > 0) begin
      beat = tile_queue.pop_front();
      tl_valid <= 1'b1;
      tl_data <= beat.data;
      tl_target <= beat.target;
      tl_last <= beat.last;
      sent = 1;
      tile_sent++;
    end
    if (tl_credit) begin
      tile_returned++;
    end
    tile_credits = tile_credits - sent + int'(tl_credit);
    if (tile_credits > TILE_CREDITS) begin
      fail("tile credits returned beyond the FIFO depth");
    end
  end

  // NEXT-FRONTIER RECEIVER
  // Credits go back after a random delay so that the drain also runs out of credit.
  nf_beat_t nf_seen [$];
  int       nf_owed = 0;
  int       nf_outstanding = 0;
  int       credit_percent = 100;

  always @(posedge core_clk) begin
    nf_credit <= 1'b0;
    if (nf_valid) begin
      nf_seen.push_back({nf_end, nf_row, nf_parent});
      nf_owed++;
      nf_outstanding++;
    end
    if (nf_outstanding > NF_CREDITS) begin
      fail("next-frontier beat sent without a credit");
    end
    if (nf_owed > 0 && int'($urandom_range(99)) < credit_percent) begin
      nf_credit <= 1'b1;
      nf_owed--;
    end
    if (nf_credit) begin
      nf_outstanding--;
    end
  end

  // LEVEL MONITOR
  int level_products = 0;
  int level_errors = 0;
  int level_first_group = -1;
  int level_last_group = -1;
  int done_products [$];
  int done_errors [$];
  int done_first_group [$];
  int done_last_group [$];
  int done_probe [$];

  always @(posedge core_clk) begin
    if (pm_products != 3'd0) begin
      if (int'(pm_products) > LANES) begin
        fail($sformatf("pm_products %0d above LANES", pm_products));
      end
      level_products += int'(pm_products);
      if (level_first_group < 0) begin
        level_first_group = int'(cycle);
      end
      level_last_group = int'(cycle);
    end
    if (st_error) begin
      level_errors++;
    end
    if (nf_valid && nf_end) begin
      done_products.push_back(level_products);
      done_errors.push_back(level_errors);
      done_first_group.push_back(level_first_group);
      done_last_group.push_back(level_last_group);
      done_probe.push_back(int'(pm_first_cycles));
      level_products = 0;
      level_errors = 0;
      level_first_group = -1;
      level_last_group = -1;
    end
  end

  // BFS MODEL
  nf_beat_t expected_nf [$];
  int       expected_products [$];
  int       expected_errors [$];

  function automatic int model_level(input id_list_t frontier);
    automatic int          columns = 0;
    automatic int          products = 0;
    automatic int          errors = 0;
    automatic logic [511:0] next_rows = '0;
    automatic logic [31:0] parents [512];

    while (columns < 256 && table_image[columns][31:0] != END_ID) begin
      columns++;
    end

    foreach (frontier[position]) begin
      for (int column = 0; column < columns; column++) begin
        if (table_image[column][31:0] == frontier[position]) begin
          automatic int pointer = int'(table_image[column][42:32]);
          automatic int count = int'(table_image[column][54:43]);
          if (count == 0 || pointer + count > 2048) begin
            errors++;
          end else begin
            products += count;
            for (int index = pointer; index < pointer + count; index++) begin
              automatic int row = int'(row_image[index]);
              if (!visited_model[row]) begin
                visited_model[row] = 1'b1;
                next_rows[row] = 1'b1;
                parents[row] = frontier[position];
              end
            end
          end
        end
      end
    end

    for (int row = 0; row < 512; row++) begin
      if (next_rows[row]) begin
        expected_nf.push_back({1'b0, 9'(row), parents[row]});
      end
    end
    expected_nf.push_back({1'b1, 9'd0, 32'd0});
    expected_products.push_back(products);
    expected_errors.push_back(errors);
    return products;
  endfunction

  // STIMULUS HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_tile_idle(input string what);
    automatic int waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while ((tile_queue.size() != 0 || tile_credits != TILE_CREDITS || st_busy) && waited < LEVEL_TIMEOUT);
    if (waited >= LEVEL_TIMEOUT) begin
      fail($sformatf("%s load did not finish", what));
    end
    if (tile_returned != tile_sent) begin
      fail($sformatf("%s load: %0d tile credits for %0d beats", what, tile_returned, tile_sent));
    end
  endtask

  function automatic logic [255:0] random_beat();
    automatic logic [255:0] data;
    for (int word = 0; word < 8; word++) begin
      data[32 * word +: 32] = $urandom();
    end
    return data;
  endfunction

  // Beats past the end of a memory carry random data and must be dropped
  task automatic send_extra_beats(input logic [1:0] target, input int extra);
    for (int beat = 0; beat < extra; beat++) begin
      tile_queue.push_back({random_beat(), target, beat == extra - 1});
    end
  endtask

  task automatic load_table(input int beats, input int extra = 0);
    for (int beat = 0; beat < beats; beat++) begin
      tile_queue.push_back({table_image[4 * beat + 3], table_image[4 * beat + 2],
                            table_image[4 * beat + 1], table_image[4 * beat], 2'd0, beat == beats - 1 && extra == 0});
    end
    send_extra_beats(2'd0, extra);
    wait_tile_idle("column table");
  endtask

  task automatic load_rows(input int extra = 0);
    for (int beat = 0; beat < 128; beat++) begin
      automatic logic [255:0] data = '0;
      for (int index = 0; index < 16; index++) begin
        data[16 * index +: 16] = {7'd0, row_image[16 * beat + index]};
      end
      tile_queue.push_back({data, 2'd1, beat == 127 && extra == 0});
    end
    send_extra_beats(2'd1, extra);
    wait_tile_idle("row-index");
  endtask

  task automatic load_visited(input logic [511:0] bitmap, input int extra = 0);
    tile_queue.push_back({bitmap[255:0], 2'd2, 1'b0});
    tile_queue.push_back({bitmap[511:256], 2'd2, extra == 0});
    send_extra_beats(2'd2, extra);
    visited_model = bitmap;
    wait_tile_idle("visited bitmap");
  endtask

  task automatic clear_bitmaps();
    @(posedge core_clk);
    cfg_clear <= 1'b1;
    @(posedge core_clk);
    cfg_clear <= 1'b0;
    visited_model = '0;
    wait_cycles(4);
  endtask

  task automatic send_level(input id_list_t frontier);
    void'(model_level(frontier));
    foreach (frontier[position]) begin
      frontier_queue.push_back(frontier[position]);
    end
    frontier_queue.push_back(END_ID);
  endtask

  // The parents of an unordered frontier are undefined, so only completion is checked.
  task automatic send_unchecked_level(input id_list_t frontier, input string name);
    automatic int waited = 0;
    automatic int kept = nf_seen.size();
    foreach (frontier[position]) begin
      frontier_queue.push_back(frontier[position]);
    end
    frontier_queue.push_back(END_ID);
    while (done_products.size() <= expected_products.size() && waited < LEVEL_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= LEVEL_TIMEOUT) begin
      fail($sformatf("%s: slice hung", name));
      return;
    end
    while (nf_seen.size() > kept) begin
      void'(nf_seen.pop_back());
    end
    expected_products.push_back(done_products[last_level()]);
    expected_errors.push_back(done_errors[last_level()]);
    clear_bitmaps();
  endtask

  // Waits for every level sent so far and compares all next-frontier beats.
  task automatic check_levels(input string name);
    automatic int waited = 0;
    while (done_products.size() < expected_products.size() && waited < LEVEL_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= LEVEL_TIMEOUT) begin
      fail($sformatf("%s: slice hung with %0d of %0d levels done", name, done_products.size(), expected_products.size()));
      return;
    end
    wait_cycles(3);

    if (nf_seen.size() != expected_nf.size()) begin
      fail($sformatf("%s: %0d next-frontier beats, model has %0d", name, nf_seen.size(), expected_nf.size()));
    end
    for (int beat = 0; beat < nf_seen.size() && beat < expected_nf.size(); beat++) begin
      if (nf_seen[beat] != expected_nf[beat]) begin
        fail($sformatf("%s: beat %0d end %0d row %0d parent %h, model end %0d row %0d parent %h", name, beat,
                       nf_seen[beat].is_end, nf_seen[beat].row, nf_seen[beat].parent,
                       expected_nf[beat].is_end, expected_nf[beat].row, expected_nf[beat].parent));
        break;
      end
    end
    foreach (nf_seen[beat]) begin
      if (nf_seen[beat].parent == END_ID) begin
        fail($sformatf("%s: next-frontier parent is END", name));
      end
    end
    for (int level = 0; level < expected_products.size() && level < done_products.size(); level++) begin
      if (done_products[level] != expected_products[level]) begin
        fail($sformatf("%s: level %0d took %0d products, model %0d", name, level, done_products[level], expected_products[level]));
      end
      if (done_errors[level] != expected_errors[level]) begin
        fail($sformatf("%s: level %0d gave %0d errors, model %0d", name, level, done_errors[level], expected_errors[level]));
      end
    end
    if (frontier_queue.size() == 0 && frontier_returned != frontier_sent) begin
      fail($sformatf("%s: %0d frontier credits for %0d entries", name, frontier_returned, frontier_sent));
    end
    if (st_busy) begin
      fail($sformatf("%s: st_busy still high after the level", name));
    end
  endtask

  function automatic int last_level();
    return done_products.size() - 1;
  endfunction

  task automatic check_probe(input string name);
    automatic int value = done_probe[last_level()];
    $display("%s: first_product_cycles %0d", name, value);
    if (value == 0 || value > 6) begin
      fail($sformatf("%s: first product after %0d cycles, bound 6", name, value));
    end
  endtask

  task automatic check_lane_rate(input string name);
    automatic int level = last_level();
    automatic int window = done_last_group[level] - done_first_group[level] + 1;
    automatic real rate = real'(done_products[level]) / real'(LANES * window);
    $display("%s: lane_rate %0.3f (%0d products in %0d cycles)", name, rate, done_products[level], window);
    if (done_products[level] != LANES * window) begin
      fail($sformatf("%s: lanes not full, rate %0.3f", name, rate));
    end
  endtask

  // TABLE BUILDERS
  function automatic logic [63:0] column_entry(input logic [31:0] id, input int pointer, input int count);
    return {9'd0, 12'(count), 11'(pointer), id};
  endfunction

  function automatic void pad_table(input int from);
    for (int column = from; column < 256; column++) begin
      table_image[column] = '1;
    end
  endfunction

  function automatic void random_rows();
    foreach (row_image[index]) begin
      row_image[index] = 9'($urandom_range(511));
    end
  endfunction

  function automatic logic [511:0] random_bitmap(input int percent);
    automatic logic [511:0] bitmap;
    for (int row = 0; row < 512; row++) begin
      bitmap[row] = int'($urandom_range(99)) < percent;
    end
    return bitmap;
  endfunction

  // Random columns, mostly adjacent in the store, with two bad entries
  function automatic int random_table(input int columns);
    automatic int unsigned id = $urandom_range(20);
    automatic int pointer = 0;
    for (int column = 0; column < columns; column++) begin
      automatic int count = $urandom_range(3 * LANES, 1);
      id += $urandom_range(6, 1);
      if ($urandom_range(3) == 0) begin
        pointer += $urandom_range(5);
      end
      if (column == columns / 3) begin
        table_image[column] = column_entry(id, pointer, 0);
      end else if (column == columns / 2) begin
        table_image[column] = column_entry(id, 2040, 9);
      end else begin
        table_image[column] = column_entry(id, pointer, count);
        pointer += count;
      end
    end
    pad_table(columns);
    return columns;
  endfunction

  // Column IDs picked at random, mixed with IDs that match no column
  function automatic id_list_t random_frontier(input int columns, input int percent, input logic take_first);
    automatic id_list_t frontier;
    for (int column = 0; column < columns; column++) begin
      automatic int unsigned id = table_image[column][31:0];
      if ($urandom_range(4) == 0 && (column > 0 || !take_first)) begin
        frontier.push_back(id - 1);
      end
      if ((column == 0 && take_first) || int'($urandom_range(99)) < percent) begin
        frontier.push_back(id);
      end
    end
    frontier.push_back(table_image[columns - 1][31:0] + 5);
    for (int position = 1; position < frontier.size(); position++) begin
      if (frontier[position] <= frontier[position - 1]) begin
        frontier.delete(position);
        position--;
      end
    end
    return frontier;
  endfunction

  function automatic id_list_t all_columns(input int columns);
    automatic id_list_t frontier;
    for (int column = 0; column < columns; column++) begin
      frontier.push_back(table_image[column][31:0]);
    end
    return frontier;
  endfunction

  // SCENARIOS
  task automatic random_levels();
    automatic int columns = random_table(48);
    automatic id_list_t frontier;
    random_rows();
    load_table(13);
    load_rows();
    load_visited(random_bitmap(25));

    frontier = random_frontier(columns, 50, 1'b1);
    send_level(frontier);
    check_levels("random level");
    check_probe("random level");

    // Next level queued behind this one in the FIFO
    send_level(random_frontier(columns, 40, 1'b0));
    send_level(random_frontier(columns, 60, 1'b0));
    check_levels("back-to-back levels");

    clear_bitmaps();
    send_level(all_columns(columns));
    check_levels("level after clear");

    frontier.delete();
    send_level(frontier);
    check_levels("empty level");

    // Every row in bank 0, so bank FIFO admission stalls the pipeline back to the fetch
    foreach (row_image[index]) begin
      row_image[index] = 9'(4 * $urandom_range(127));
    end
    load_rows();
    clear_bitmaps();
    send_level(all_columns(columns));
    check_levels("bank hot spot");

    frontier = all_columns(columns);
    frontier.reverse();
    frontier.push_front(table_image[columns / 4][31:0]);
    send_unchecked_level(frontier, "unordered frontier");
    send_level(random_frontier(columns, 50, 1'b0));
    check_levels("level after unordered frontier");
  endtask

  // Adjacent columns of at least LANES rows, nearly every row already visited
  task automatic saturated_level();
    automatic int pointer = 0;
    automatic int unsigned id = 100;
    automatic int columns = 0;
    automatic logic [511:0] bitmap = '1;
    while (pointer < 2048 - 4 * LANES && columns < 64) begin
      automatic int count = ($urandom_range(2) == 0) ? LANES : int'($urandom_range(3 * LANES, LANES + 1));
      table_image[columns] = column_entry(id, pointer, count);
      pointer += count;
      id += 3;
      columns++;
    end
    if (pointer % LANES != 0) begin
      automatic int extra = LANES - pointer % LANES;
      table_image[columns - 1] = column_entry(table_image[columns - 1][31:0], int'(table_image[columns - 1][42:32]),
                                              int'(table_image[columns - 1][54:43]) + extra);
    end
    pad_table(columns);
    random_rows();
    for (int row = 0; row < 512; row += 61) begin
      bitmap[row] = 1'b0;
    end
    load_table(64);
    load_rows();
    load_visited(bitmap);

    send_level(all_columns(columns));
    check_levels("saturated level");
    check_probe("saturated level");
    check_lane_rate("saturated level");
  endtask

  // 256 columns and no END entry, with a frontier running past the last column
  task automatic full_table();
    automatic id_list_t frontier;
    for (int column = 0; column < 256; column++) begin
      table_image[column] = column_entry(32'(10 * column + 10), 4 * column, 1 + column % 3);
    end
    random_rows();
    load_table(64, 2);
    load_rows(1);
    load_visited('0, 1);
    frontier = '{10, 20, 1000, 2550, 2560, 2561, 5000, 32'hFFFF_FFFE};
    send_level(frontier);
    check_levels("full table");
    check_probe("full table");
  endtask

  // The frontier END meets an all-ones padding entry
  task automatic padded_table();
    for (int column = 0; column < 10; column++) begin
      table_image[column] = column_entry(32'(1000 + column), 7 * column, 1 + column % 5);
    end
    pad_table(10);
    load_table(4);
    clear_bitmaps();
    send_level('{1000, 1003, 1009});
    check_levels("padded table");
    send_level('{1001, 1009, 1200});
    check_levels("padded table past end");
  endtask

  // MAIN
  initial begin
    automatic int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    rst_n = 1'b0;
    fr_valid = 1'b0;
    tl_valid = 1'b0;
    nf_credit = 1'b0;
    cfg_clear = 1'b0;
    wait_cycles(5);
    rst_n <= 1'b1;
    wait_cycles(5);
    running = 1'b1;

    credit_percent = 100;
    saturated_level();
    credit_percent = 30;
    random_levels();
    credit_percent = 70;
    full_table();
    padded_table();

    if (tile_returned != tile_sent) begin
      fail($sformatf("%0d tile credits for %0d beats", tile_returned, tile_sent));
    end
    if (frontier_returned != frontier_sent) begin
      fail($sformatf("%0d frontier credits for %0d entries", frontier_returned, frontier_sent));
    end
    $display("LANES %0d: %0d levels, %0d frontier entries, %0d tile beats, %0d cycles",
             LANES, done_products.size(), frontier_sent, tile_sent, cycle);
    if (failures == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL (%0d errors)", failures);
      $fatal(1, "slice_tb failed");
    end
  end

  // WATCHDOG
  initial begin
    #(200_000_000);
    $display("FAIL (watchdog)");
    $fatal(1, "slice_tb watchdog");
  end

endmodule
