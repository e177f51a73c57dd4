module spmv_engine_tb;

  // CASE FILES
  localparam int TILE_DEPTH = 4096;
  localparam int FRONTIER_DEPTH = 8192;
  localparam int EXPECT_DEPTH = 16384;
  localparam int INDEX_DEPTH = 8192;
  localparam int OP_WORDS = 24;

  localparam int OP_LOAD = 1;
  localparam int OP_LEVEL = 2;
  localparam int OP_CLEAR = 3;
  localparam int OP_BASE = 4;
  localparam int OP_WAIT = 5;
  localparam int OP_ERRORS = 6;
  localparam int OP_HOOK = 7;
  localparam int OP_TOGETHER = 8;
  localparam int OP_RACE_CLEAR = 9;
  localparam int OP_RACE_BASE = 10;
  localparam int OP_CLEAR_ERRORS = 11;

  localparam int RETURN_AT_FIRST = 1;
  localparam int SATURATE = 2;
  localparam int UNCHECKED = 4;
  localparam int NO_GAPS = 8;

  localparam int HOOK_SINK_HOLD = 1;
  localparam int HOOK_SINK_RELEASE = 2;
  localparam int HOOK_COUNTER_SNAPSHOT = 3;
  localparam int HOOK_LANE_RATE = 4;
  localparam int HOOK_PROBE = 5;
  localparam int HOOK_FIRST_CYCLES_ZERO = 6;
  localparam int HOOK_REGISTERS = 7;
  localparam int HOOK_BUSY_WRITES = 8;
  localparam int HOOK_LOADING_WRITES = 9;
  localparam int HOOK_LITE_RESET_MID_DRAIN = 10;
  localparam int HOOK_LITE_RESET = 11;
  localparam int HOOK_PORT_RESETS = 12;
  localparam int HOOK_RESET_TRAFFIC = 13;
  localparam int HOOK_RESET_TRANSFERS = 14;
  localparam int HOOK_SINK_RANDOM = 15;
  localparam int HOOK_FEEDBACK = 16;
  localparam int HOOK_FIRST_CYCLES_SATURATED = 17;
  localparam int HOOK_SPAN_PAUSE = 18;
  localparam int HOOK_HELD_READS = 19;
  localparam int HOOK_FIRST_CYCLES_SLICES = 20;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h008;
  localparam logic [11:0] REG_ROW_BASE = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_ERROR = 12'h014;
  localparam logic [11:0] REG_LEVELS = 12'h018;
  localparam logic [11:0] REG_VERTICES = 12'h01C;
  localparam logic [11:0] REG_FIRST_CYCLES = 12'h020;
  localparam logic [11:0] REG_PRODUCTS = 12'h100;
  localparam logic [11:0] REG_SPAN = 12'h104;

  localparam logic [31:0] ID_VALUE = 32'h5350_4D56;
  localparam logic [31:0] END_ID = 32'hFFFF_FFFF;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int RESET_CORE = 1;
  localparam int RESET_LITE = 2;
  localparam int RESET_BOTH = 3;
  localparam int CORE_RESET_CYCLES = 8;       // minimum lengths in core_clk cycles
  localparam int LITE_RESET_CYCLES = 4;

  localparam int STALL_CYCLES = 20000;
  localparam int QUEUED_LEVELS = 12;
  localparam int WATCHDOG_CYCLES = 2000000;

  // PORTS
  logic         core_clk;
  logic         lite_clk_out;
  logic         core_rst_n;
  logic         lite_rst_n;

  logic         fr_tvalid;
  logic         fr_tready;
  logic [63:0]  fr_tdata;
  logic         fr_tlast;

  logic         tl_tvalid;
  logic         tl_tready;
  logic [255:0] tl_tdata;
  logic         tl_tlast;
  logic [2:0]   tl_tdest;
  logic [1:0]   tl_tuser;

  logic         nf_tvalid;
  logic         nf_tready;
  logic [63:0]  nf_tdata;
  logic         nf_tlast;

  logic         axil_awvalid;
  logic         axil_awready;
  logic [11:0]  axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [11:0]  axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  spmv_engine dut (
    .core_clk     (core_clk),
    .lite_clk_out (lite_clk_out),
    .core_rst_n   (core_rst_n),
    .lite_rst_n   (lite_rst_n),
    .fr_tvalid    (fr_tvalid),
    .fr_tready    (fr_tready),
    .fr_tdata     (fr_tdata),
    .fr_tlast     (fr_tlast),
    .tl_tvalid    (tl_tvalid),
    .tl_tready    (tl_tready),
    .tl_tdata     (tl_tdata),
    .tl_tlast     (tl_tlast),
    .tl_tdest     (tl_tdest),
    .tl_tuser     (tl_tuser),
    .nf_tvalid    (nf_tvalid),
    .nf_tready    (nf_tready),
    .nf_tdata     (nf_tdata),
    .nf_tlast     (nf_tlast),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RUN STATE
  string       test_name;
  string       case_name;
  int          seed;
  int          period_ps;
  int          high_ps;
  int          low_ps;
  int          lanes;
  int          failures;
  int          cycle;
  int          last_progress;
  bit          checks_on;
  bit          abort;
  int unsigned random_state;

  logic [263:0] tile_mem [0:TILE_DEPTH-1];
  logic [63:0]  frontier_mem [0:FRONTIER_DEPTH-1];
  logic [63:0]  expect_mem [0:EXPECT_DEPTH-1];
  logic [31:0]  index_mem [0:INDEX_DEPTH-1];
  int           op_count;

  // RANDOM NUMBERS
  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic bit random_percent(input int percent);
    return random_below(100) < percent;
  endfunction

  // FAILURES
  function automatic void finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    $display("FAIL at cycle %0d (%0t): %s", cycle, $realtime, message);
    failures++;
    if (failures >= 10) begin
      $display("too many failures, run stopped");
      finish_run();
    end
  endfunction

  function automatic void fatal(input string message);
    fail(message);
    finish_run();
  endfunction

  // CLOCK
  initial begin
    real period_ns;
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    forever begin
      #(low_ps * 1ps);
      core_clk = 1'b1;
      #(high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  // CASE LOADING
  function automatic int op_word(input int op, input int word);
    return int'(index_mem[1 + op * OP_WORDS + word]);
  endfunction

  task automatic load_case(input string name);
    index_mem[0] = 32'hFFFF_FFFF;
    $readmemh({"tests/cases/", name, "/index.hex"}, index_mem);
    $readmemh({"tests/cases/", name, "/tile.hex"}, tile_mem);
    $readmemh({"tests/cases/", name, "/frontier.hex"}, frontier_mem);
    $readmemh({"tests/cases/", name, "/expect.hex"}, expect_mem);
    op_count = int'(index_mem[0]);
    if (index_mem[0] === 32'hFFFF_FFFF || op_count <= 0 || 1 + op_count * OP_WORDS > INDEX_DEPTH) begin
      fatal($sformatf("case %s cannot be read from tests/cases", name));
    end
    $display("case %s, %0d operations", name, op_count);
  endtask

  // STREAM STATE
  logic [65:0]  fr_queue [$];         // no gap, tlast, tdata
  logic [264:0] tl_queue [$];         // no gap, tlast, tuser, tdest, tdata
  int           fr_pushed;
  int           fr_sent;
  int           tl_pushed;
  int           tl_sent;
  int           tl_accept_cycle;      // cycle of the latest tile beat taken
  int           fr_gap;
  int           tl_gap;
  int           fr_gap_percent;
  int           tl_gap_percent;
  bit           fr_pause;
  bit           tl_pause;
  bit           fr_flush;
  bit           tl_flush;
  bit           tl_next_first;

  int           sink_mode;            // 0 ready, 1 random, 2 held, 3 pass a count
  int           sink_saved_mode;
  int           sink_percent;
  int           sink_pass;

  bit           fr_in_level;
  int           level_start_cycle;    // acceptance of the first beat of the latest level
  bit           resume_watch;
  int           resume_cycle;         // acceptance of the first beat after a pause
  int           levels_started;
  int           levels_accepted;
  int           levels_done;
  int           vertices_sent;
  bit           tl_packet_open;
  bit           saturate_arm;
  bit           saturate_active;
  int           race_winner;          // 0 none yet, 1 frontier, 2 tile
  int           together_count;
  bit           race_watch;
  int           core_edges_after_release;
  bit           nf_waiting;
  logic [64:0]  nf_waiting_beat;
  bit           nf_in_level;          // a level's first beat has been taken and its END has not
  bit           nf_level_held;        // nf_tready was low inside that level
  bit           nf_gap_seen;
  int           nf_level_first;
  int           nf_level_beats;
  real          nf_rate_lowest;
  bit           burst_watch;          // queued levels leaving after the sink is released
  bit           burst_gap_seen;
  int           burst_target;
  int           burst_first;
  int           burst_last;
  int           burst_beats;

  // SCOREBOARD
  typedef struct packed {
    logic [31:0] serial;
    logic [31:0] a_first;
    logic [31:0] a_count;
    logic [31:0] b_first;
    logic [31:0] b_count;
    logic        a_allowed;
    logic        b_allowed;
    logic        unchecked;
    logic        end_only;
  } level_record_t;

  level_record_t expect_queue [$];
  int           level_serial;
  int           beat_index;
  bit           a_alive;
  bit           b_alive;
  logic [31:0]  previous_id;

  logic [31:0]  expected_products [0:7];
  bit           products_known;
  logic [31:0]  snapshot_products [0:7];
  logic [31:0]  snapshot_span [0:7];
  logic [31:0]  rate_products [0:7];     // counters at the start of a measured level
  logic [31:0]  rate_span [0:7];
  int           snapshot_cycle;
  bit           snapshot_valid;
  bit [7:0]     error_column_slices;
  int           feedback_first;
  bit           feedback_active;

  function automatic int push_level(input int a_first, input int a_count, input int b_first, input int b_count,
                                    input bit unchecked, input bit end_only, input bit a_allowed,
                                    input bit b_allowed);
    level_record_t record;
    level_serial++;
    record.serial = level_serial;
    record.a_first = a_first;
    record.a_count = a_count;
    record.b_first = b_first;
    record.b_count = b_count;
    record.a_allowed = a_allowed;
    record.b_allowed = b_allowed;
    record.unchecked = unchecked;
    record.end_only = end_only;
    expect_queue.push_back(record);
    return level_serial;
  endfunction

  function automatic void allow_level(input int serial, input bit a_allowed, input bit b_allowed);
    foreach (expect_queue[i]) begin
      if (expect_queue[i].serial == serial) begin
        expect_queue[i].a_allowed = a_allowed;
        expect_queue[i].b_allowed = b_allowed;
      end
    end
  endfunction

  function automatic void restart_scoreboard_level();
    beat_index = 0;
    a_alive = 1'b1;
    b_alive = 1'b1;
    previous_id = 32'h0;
  endfunction

  function automatic void check_beat(input logic [63:0] data, input logic last);
    level_record_t head;
    logic [31:0] id;
    logic [31:0] parent;
    logic [63:0] want;
    id = data[31:0];
    parent = data[63:32];

    // every beat of every level
    if (!last && parent == END_ID) begin
      fail($sformatf("R2: next-frontier vertex %h carries parent END", id));
    end
    if (last != (id == END_ID)) begin
      fail($sformatf("tlast %0d on a beat with vertex %h", last, id));
    end
    if (last && parent != 32'h0) begin
      fail($sformatf("END beat carries %h in bits 63:32", parent));
    end
    if (!last && beat_index > 0 && id <= previous_id) begin
      fail($sformatf("vertex %h does not ascend after %h", id, previous_id));
    end
    if (expect_queue.size() == 0) begin
      fail($sformatf("next-frontier beat %h with no level expected", data));
      return;
    end
    head = expect_queue[0];

    if (head.end_only) begin
      if (!last) begin
        fail($sformatf("vertex %h sent in a level whose frontier was END alone", id));
      end
    end else if (!head.unchecked) begin
      if (a_alive && !(beat_index < head.a_count && expect_mem[head.a_first + beat_index] == data)) begin
        a_alive = 1'b0;
      end
      if (b_alive && !(head.b_count > 0 && beat_index < head.b_count
                       && expect_mem[head.b_first + beat_index] == data)) begin
        b_alive = 1'b0;
      end
      if (!a_alive && !b_alive) begin
        if (head.b_allowed && !head.a_allowed) begin
          want = beat_index < head.b_count ? expect_mem[head.b_first + beat_index] : 64'h0;
        end else begin
          want = beat_index < head.a_count ? expect_mem[head.a_first + beat_index] : 64'h0;
        end
        fail($sformatf("level %0d beat %0d: got %h, expected %h", head.serial, beat_index, data, want));
        a_alive = 1'b1;
        b_alive = head.b_count > 0;
        head.unchecked = 1'b1;
        expect_queue[0].unchecked = 1'b1;
      end
    end

    if (!last) begin
      vertices_sent++;
      previous_id = id;
      beat_index++;
      return;
    end

    if (!head.unchecked && !head.end_only) begin
      if (!((a_alive && head.a_allowed) || (b_alive && head.b_allowed))) begin
        fail($sformatf("level %0d matched an outcome that the handshakes rule out", head.serial));
      end
    end
    void'(expect_queue.pop_front());
    levels_done++;
    restart_scoreboard_level();
  endfunction

  // STREAM DRIVERS, SINK AND PORT RULES
  // Outputs are taken at the core_clk edge and inputs change 1 ps later, so that no clock derived inside
  // the engine can see a new input at the edge that launched it.
  always begin : streams
    bit fr_fire;
    bit tl_fire;
    bit nf_fire;
    logic [65:0] fr_entry;
    logic [264:0] tl_entry;
    @(posedge core_clk);
    fr_fire = fr_tvalid && fr_tready;
    tl_fire = tl_tvalid && tl_tready;
    nf_fire = nf_tvalid && nf_tready;
    cycle++;

    // port rules
    if (checks_on) begin
      if ((fr_fire || tl_fire || nf_fire) && (!core_rst_n || core_edges_after_release < 2)) begin
        fail("R7: stream transfer while the core is in reset");
      end
      if (core_rst_n && fr_tready && tl_tready) begin
        fail("fr_tready and tl_tready are high in one cycle");
      end
      if (tl_fire && levels_started != levels_done) begin
        fail("tile beat accepted while a level is in progress");
      end
      if (fr_fire && tl_packet_open) begin
        fail("frontier beat accepted while a tile packet is in progress");
      end
      if (saturate_active && fr_tvalid && !fr_tready) begin
        fail("R5: fr_tready low inside the saturated window");
        saturate_active = 1'b0;
      end
      if (nf_waiting && core_rst_n && !(nf_tvalid && {nf_tlast, nf_tdata} == nf_waiting_beat)) begin
        fail("nf_tvalid fell or nf_tdata changed before the beat was taken");
      end
      if (nf_in_level && core_rst_n && !nf_tvalid && !nf_gap_seen) begin
        fail($sformatf("nf_tvalid low inside a level, %0d beats after the level's first beat", nf_level_beats));
        nf_gap_seen = 1'b1;
      end
    end
    if (nf_in_level && !nf_tready) begin
      nf_level_held = 1'b1;
    end
    nf_waiting = core_rst_n && nf_tvalid && !nf_tready;
    nf_waiting_beat = {nf_tlast, nf_tdata};
    if (core_rst_n && core_edges_after_release < 1000) begin
      core_edges_after_release++;
    end

    // transfers
    if (race_watch && race_winner == 0 && (fr_fire || tl_fire)) begin
      if (fr_fire && tl_fire) begin
        fail("a frontier beat and a tile beat transferred together");
      end
      race_winner = fr_fire ? 1 : 2;
    end
    if (fr_fire) begin
      fr_sent++;
      if (resume_watch) begin
        resume_watch = 1'b0;
        resume_cycle = cycle;
      end
      if (!fr_in_level) begin
        fr_in_level = 1'b1;
        levels_started++;
        level_start_cycle = cycle;
        if (saturate_arm) begin
          saturate_arm = 1'b0;
          saturate_active = 1'b1;
        end
      end
      if (fr_tdata[31:0] == END_ID) begin
        fr_in_level = 1'b0;
        levels_accepted++;
        saturate_active = 1'b0;
      end
    end
    if (tl_fire) begin
      tl_sent++;
      tl_accept_cycle = cycle;
      tl_packet_open = !tl_tlast;
    end
    if (nf_fire) begin
      check_beat(nf_tdata, nf_tlast);
      nf_level_beat(nf_tlast);
    end
    if (burst_watch && nf_tready) begin
      if (burst_beats == 0 && !burst_gap_seen) begin
        burst_first = cycle;
      end
      if (nf_fire) begin
        burst_beats++;
      end else if (!burst_gap_seen) begin
        fail($sformatf("queued levels: no next-frontier beat %0d cycles after nf_tready rose, %0d of %0d levels sent",
                       cycle - burst_first, levels_done - (burst_target - QUEUED_LEVELS), QUEUED_LEVELS));
        burst_gap_seen = 1'b1;
      end
      if (levels_done >= burst_target) begin
        burst_watch = 1'b0;
        burst_last = cycle;
      end
    end
    if (fr_fire || tl_fire || nf_fire) begin
      last_progress = cycle;
    end
    #(1ps);

    // frontier driver
    if (fr_flush) begin
      fr_tvalid = 1'b0;
      fr_flush = 1'b0;
    end else if (!fr_tvalid || fr_fire) begin
      if (fr_gap > 0) begin
        fr_gap--;
      end
      if (fr_queue.size() > 0 && !fr_pause && (fr_gap == 0 || fr_queue[0][65])) begin
        fr_entry = fr_queue.pop_front();
        fr_tvalid = 1'b1;
        fr_tdata = fr_entry[63:0];
        fr_tlast = fr_entry[64];
        fr_gap = (!fr_entry[65] && random_percent(fr_gap_percent)) ? 1 + random_below(4) : 0;
      end else begin
        fr_tvalid = 1'b0;
        fr_tdata = {random_next(), random_next()};
        fr_tlast = random_next() % 2 == 0;
      end
    end

    // tile driver
    if (tl_flush) begin
      tl_tvalid = 1'b0;
      tl_flush = 1'b0;
      tl_next_first = 1'b1;
    end else if (!tl_tvalid || tl_fire) begin
      if (tl_gap > 0) begin
        tl_gap--;
      end
      if (tl_queue.size() > 0 && !tl_pause && (tl_gap == 0 || tl_queue[0][264])) begin
        tl_entry = tl_queue.pop_front();
        present_tile(tl_entry);
        tl_gap = (!tl_entry[264] && random_percent(tl_gap_percent)) ? 1 + random_below(4) : 0;
      end else begin
        tl_tvalid = 1'b0;
        tl_tdata = {8{random_next()}};
        tl_tlast = random_next() % 2 == 0;
        tl_tdest = 3'(random_next());
        tl_tuser = 2'(random_next());
      end
    end

    // sink
    case (sink_mode)
      0: nf_tready = 1'b1;
      1: nf_tready = random_percent(sink_percent);
      2: nf_tready = 1'b0;
      default: begin
        if (nf_fire && sink_pass > 0) begin
          sink_pass--;
        end
        nf_tready = sink_pass > 0;
      end
    endcase

    if (cycle - last_progress > STALL_CYCLES && (expect_queue.size() > 0 || fr_queue.size() > 0
                                                  || tl_queue.size() > 0)) begin
      fatal("no stream transfer for 20000 cycles with work outstanding");
    end
    if (cycle > WATCHDOG_CYCLES) begin
      fatal("watchdog: run too long");
    end
  end

  // Later beats of a packet get random tdest and tuser, because only the first beat's count.
  task automatic present_tile(input logic [264:0] entry);
    tl_tvalid = 1'b1;
    tl_tdata = entry[255:0];
    tl_tlast = entry[261];
    tl_tdest = tl_next_first ? entry[258:256] : 3'(random_next());
    tl_tuser = tl_next_first ? entry[260:259] : 2'(random_next());
    tl_next_first = entry[261];
  endtask

  // LITE CLOCK MONITOR
  realtime core_rise_time;
  realtime lite_rise_time;
  realtime core_reset_time;
  int      lite_edges_after_release;     // lite_clk_out edges since lite_rst_n was last released
  int      lite_open_cycle;              // cycle of the third of those edges

  always @(posedge core_clk) begin
    core_rise_time = $realtime;
  end

  // Times are reals, so they are compared to within half a picosecond.
  function automatic bit differs(input realtime measured, input realtime expected);
    return measured - expected > 0.5ps || expected - measured > 0.5ps;
  endfunction

  always @(posedge lite_clk_out) begin
    if (checks_on) begin
      if (differs($realtime, core_rise_time)) begin
        fail("lite_clk_out rises away from a core_clk rising edge");
      end
      // The divider has a synchronous reset, so one more edge may come at the first core_clk edge.
      if (!core_rst_n && $realtime - core_reset_time > period_ps * 1ps) begin
        fail($sformatf("lite_clk_out rises %0t after core_rst_n is asserted", $realtime - core_reset_time));
      end
      if (lite_rise_time > 0 && differs($realtime - lite_rise_time, 2 * period_ps * 1ps)) begin
        fail($sformatf("lite_clk_out period %0t", $realtime - lite_rise_time));
      end
    end
    lite_rise_time = $realtime;
  end

  always @(negedge lite_clk_out) begin
    if (checks_on && lite_rise_time > 0 && differs($realtime - lite_rise_time, high_ps * 1ps)) begin
      fail($sformatf("lite_clk_out high for %0t", $realtime - lite_rise_time));
    end
  end

  always @(negedge core_rst_n) begin
    lite_rise_time = 0;
    core_edges_after_release = 0;
    core_reset_time = $realtime;
  end

  always @(posedge core_rst_n) begin
    lite_rise_time = 0;
  end

  // AXI4-LITE SAMPLES
  logic        s_awvalid;
  logic        s_awready;
  logic        s_wvalid;
  logic        s_wready;
  logic        s_bvalid;
  logic        s_bready;
  logic [1:0]  s_bresp;
  logic        s_arvalid;
  logic        s_arready;
  logic        s_rvalid;
  logic        s_rready;
  logic [31:0] s_rdata;
  logic [1:0]  s_rresp;
  int          lite_reset_count;

  // Returns 1 ps after the next lite_clk_out rising edge, with the ports as they were at the edge.
  task automatic lite_step();
    do begin
      @(posedge core_clk);
      s_awvalid = axil_awvalid;
      s_awready = axil_awready;
      s_wvalid = axil_wvalid;
      s_wready = axil_wready;
      s_bvalid = axil_bvalid;
      s_bready = axil_bready;
      s_bresp = axil_bresp;
      s_arvalid = axil_arvalid;
      s_arready = axil_arready;
      s_rvalid = axil_rvalid;
      s_rready = axil_rready;
      s_rdata = axil_rdata;
      s_rresp = axil_rresp;
      #(1ps);
    end while (!lite_clk_out);
  endtask

  // AXI4-LITE PORT RULES
  always begin : lite_rules
    bit fire;
    bit in_reset;
    bit r_waiting;                    // a response waited for its ready at the last lite edge
    bit b_waiting;
    logic [33:0] r_waiting_beat;
    logic [1:0] b_waiting_resp;
    bit rvalid;
    bit rready;
    logic [33:0] r_beat;
    bit bvalid;
    bit bready;
    logic [1:0] bresp;
    logic [4:0] port_outputs;         // awready, wready, bvalid, arready, rvalid
    logic [4:0] previous_outputs;     // at the core edge before
    bit lite_rose;                    // lite_clk_out rose at that edge
    @(posedge core_clk);
    fire = (axil_awvalid && axil_awready) || (axil_wvalid && axil_wready) || (axil_bvalid && axil_bready)
           || (axil_arvalid && axil_arready) || (axil_rvalid && axil_rready);
    port_outputs = {axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid};
    in_reset = !lite_rst_n;
    rvalid = axil_rvalid;
    rready = axil_rready;
    r_beat = {axil_rresp, axil_rdata};
    bvalid = axil_bvalid;
    bready = axil_bready;
    bresp = axil_bresp;
    #(1ps);
    if (in_reset) begin
      r_waiting = 1'b0;
      b_waiting = 1'b0;
    end

    // The port is closed by lite_rst_n alone, up to and including the second lite edge after its release.
    // lite_clk_out stops in a core reset, so the outputs are checked at every core edge until then.
    if (checks_on && port_outputs != 5'b0 && (!lite_rst_n || lite_edges_after_release < 2)) begin
      if (!lite_rst_n) begin
        fail($sformatf("R7: AXI4-Lite ready or valid high while lite_rst_n is asserted (%b)", port_outputs));
      end else begin
        fail($sformatf("R7: AXI4-Lite ready or valid high before lite edge %0d after lite_rst_n is released (%b)",
                       lite_edges_after_release + 1, port_outputs));
      end
    end

    // A core reset alone leaves the outputs as they are. A change between two core edges without a lite
    // edge would reach the slave's own flops and a master behind a wire delay differently at the extra edge.
    if (checks_on && !core_rst_n && lite_rst_n && !lite_rose && port_outputs != previous_outputs) begin
      fail($sformatf("R7: AXI4-Lite ready or valid changed from %b to %b in a core reset", previous_outputs,
                     port_outputs));
    end
    previous_outputs = port_outputs;
    lite_rose = lite_clk_out;

    if (lite_clk_out) begin
      if (checks_on && fire && (!lite_rst_n || lite_edges_after_release < 2)) begin
        fail("R7: AXI4-Lite transfer while the register file is in reset");
      end

      // A response that waits for its ready must hold, also through a core reset, unless a lite reset has
      // closed the port since.
      if (checks_on && r_waiting && (!rvalid || r_beat != r_waiting_beat)) begin
        fail($sformatf("AXI4-Lite read response changed from %h to %h (rvalid %0d) before rready", r_waiting_beat,
                       r_beat, rvalid));
      end
      if (checks_on && b_waiting && (!bvalid || bresp != b_waiting_resp)) begin
        fail("AXI4-Lite write response changed before bready");
      end
      r_waiting = rvalid && !rready && !in_reset;
      r_waiting_beat = r_beat;
      b_waiting = bvalid && !bready && !in_reset;
      b_waiting_resp = bresp;
      if (fire) begin
        last_progress = cycle;
      end
      if (lite_rst_n && lite_edges_after_release < 1000) begin
        lite_edges_after_release++;
        if (lite_edges_after_release == 3) begin
          lite_open_cycle = cycle;
        end
      end
    end
  end

  always @(negedge lite_rst_n) begin
    lite_edges_after_release = 0;
    lite_reset_count++;
  end

  // AXI4-LITE MASTER
  bit write_busy;
  bit read_busy;
  realtime transfer_start;
  int force_order;                    // -1 random, 0 together, 1 address first, 2 data first
  int read_hold;                      // lite edges that a read response waits for rready

  task automatic wait_lite_edge();
    do begin
      lite_step();
    end while (!lite_rst_n);
  endtask

  // A lite reset drops the transfer on both sides, so the master lets it go.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit done);
    int order;
    int guard;
    int resets;
    bit address_done;
    bit data_done;
    while (write_busy) begin
      @(posedge core_clk);
    end
    write_busy = 1'b1;
    done = 1'b0;
    response = 2'b11;
    order = force_order >= 0 ? force_order : random_below(3);
    wait_lite_edge();
    resets = lite_reset_count;
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = strobe;
    axil_awvalid = order != 2;
    axil_wvalid = order != 1;
    transfer_start = $realtime;
    address_done = 1'b0;
    data_done = 1'b0;
    guard = 0;

    // address and data
    while (!(address_done && data_done)) begin
      lite_step();
      if (resets != lite_reset_count) begin
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        write_busy = 1'b0;
        return;
      end
      if (s_awvalid && s_awready) begin
        address_done = 1'b1;
        axil_awvalid = 1'b0;
      end
      if (s_wvalid && s_wready) begin
        data_done = 1'b1;
        axil_wvalid = 1'b0;
      end
      if (address_done && !data_done && !axil_wvalid) begin
        axil_wvalid = 1'b1;
      end
      if (data_done && !address_done && !axil_awvalid) begin
        axil_awvalid = 1'b1;
      end
      guard++;
      if (guard > 200) begin
        fatal($sformatf("AXI4-Lite write to %h is never taken", address));
      end
    end

    // response
    axil_bready = random_percent(60);
    guard = 0;
    while (!done) begin
      lite_step();
      if (resets != lite_reset_count) begin
        axil_bready = 1'b0;
        write_busy = 1'b0;
        return;
      end
      if (s_bvalid && s_bready) begin
        response = s_bresp;
        done = 1'b1;
        axil_bready = 1'b0;
      end else begin
        axil_bready = axil_bready || random_percent(60);
      end
      guard++;
      if (guard > 200) begin
        fatal($sformatf("AXI4-Lite write to %h gets no response", address));
      end
    end
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit done);
    int guard;
    int resets;
    int held;
    bit address_done;
    while (read_busy) begin
      @(posedge core_clk);
    end
    read_busy = 1'b1;
    done = 1'b0;
    data = 32'h0;
    response = 2'b11;
    wait_lite_edge();
    resets = lite_reset_count;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = read_hold == 0 && random_percent(60);
    transfer_start = $realtime;
    address_done = 1'b0;
    held = 0;
    guard = 0;
    while (!done) begin
      lite_step();
      if (resets != lite_reset_count) begin
        axil_arvalid = 1'b0;
        axil_rready = 1'b0;
        read_busy = 1'b0;
        return;
      end
      if (s_rvalid && s_rready) begin
        if (!address_done) begin
          fail($sformatf("AXI4-Lite read data before the address of %h was taken", address));
        end
        data = s_rdata;
        response = s_rresp;
        done = 1'b1;
        axil_rready = 1'b0;
      end else begin
        if (s_rvalid) begin
          held++;
        end
        axil_rready = axil_rready || (held >= read_hold && random_percent(60));
      end
      if (s_arvalid && s_arready) begin
        address_done = 1'b1;
        axil_arvalid = 1'b0;
      end
      guard++;
      if (guard > 200) begin
        fatal($sformatf("AXI4-Lite read of %h is never answered", address));
      end
    end
    read_busy = 1'b0;
  endtask

  // Retries after a lite reset has dropped the transfer.
  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit done;
    done = 1'b0;
    while (!done) begin
      axi_read(address, data, response, done);
      if (!done) begin
        wait (lite_rst_n);
      end
    end
    if (response != OKAY) begin
      fail($sformatf("read of %h answered %b", address, response));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [1:0] expected);
    logic [1:0] response;
    bit done;
    axi_write(address, data, 4'hF, response, done);
    if (!done) begin
      fail($sformatf("write of %h to %h was lost", data, address));
    end else if (response != expected) begin
      fail($sformatf("write of %h to %h answered %b, expected %b", data, address, response, expected));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data != expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  task automatic expect_refused_read(input logic [11:0] address);
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    axi_read(address, data, response, done);
    if (!done || response != SLVERR || data != 32'h0) begin
      fail($sformatf("read of unmapped %h answered %b with %h", address, response, data));
    end
  endtask

  // RESETS
  task automatic core_reset_bookkeeping(input bit flush);
    abort = flush;
    if (flush) begin
      fr_queue.delete();
      tl_queue.delete();
      fr_flush = 1'b1;
      tl_flush = 1'b1;
      fr_pushed = fr_sent;
      tl_pushed = tl_sent;
    end
    expect_queue.delete();
    restart_scoreboard_level();
    fr_in_level = 1'b0;
    tl_packet_open = 1'b0;
    levels_started = 0;
    levels_accepted = 0;
    levels_done = 0;
    vertices_sent = 0;
    saturate_arm = 1'b0;
    saturate_active = 1'b0;
    nf_waiting = 1'b0;
    nf_in_level = 1'b0;
    burst_watch = 1'b0;
    products_known = 1'b1;
    error_column_slices = 8'h0;
    snapshot_valid = 1'b0;
    for (int s = 0; s < 8; s++) begin
      expected_products[s] = 32'h0;
    end
  endtask

  task automatic assert_resets(input int kind);
    if ((kind & RESET_CORE) != 0) begin
      core_rst_n = 1'b0;
    end
    if ((kind & RESET_LITE) != 0) begin
      lite_rst_n = 1'b0;
    end
  endtask

  task automatic random_phase();
    #((1 + random_below(period_ps - 2)) * 1ps);
  endtask

  // Holds the resets for their minimum length. Order 1 releases the core first, order 2 the lite side first.
  task automatic pulse_resets(input int kind, input int order, input bit flush);
    int core_cycles;
    int lite_cycles;
    core_cycles = CORE_RESET_CYCLES;
    lite_cycles = kind == RESET_LITE ? LITE_RESET_CYCLES : CORE_RESET_CYCLES;
    if (kind == RESET_BOTH && order == 1) begin
      lite_cycles = CORE_RESET_CYCLES + 3;
    end
    if (kind == RESET_BOTH && order == 2) begin
      core_cycles = CORE_RESET_CYCLES + 3;
    end
    assert_resets(kind);
    if ((kind & RESET_CORE) != 0) begin
      core_reset_bookkeeping(flush);
    end
    check_outputs_closed(kind);
    fork
      begin
        if ((kind & RESET_CORE) != 0) begin
          #((core_cycles * period_ps - 1) * 1ps);
          core_rst_n = 1'b1;
        end
      end
      begin
        if ((kind & RESET_LITE) != 0) begin
          #((lite_cycles * period_ps - 1) * 1ps);
          lite_rst_n = 1'b1;
        end
      end
    join
  endtask

  task automatic check_outputs_closed(input int kind);
    #(1ps);
    if ((kind & RESET_CORE) != 0 && (fr_tready || tl_tready || nf_tvalid)) begin
      fail("R7: a stream ready or valid output stays high after core_rst_n is asserted");
    end
    if ((kind & RESET_LITE) != 0
        && (axil_awready || axil_wready || axil_bvalid || axil_arready || axil_rvalid)) begin
      fail($sformatf("R7: an AXI4-Lite ready or valid output stays high after lite_rst_n is asserted (reset %0d)",
                     kind));
    end
  endtask

  // OPERATIONS
  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_streams_idle(input string what);
    while (!abort && (fr_queue.size() > 0 || fr_tvalid || tl_queue.size() > 0 || tl_tvalid
                      || expect_queue.size() > 0)) begin
      @(posedge core_clk);
      if (cycle - last_progress > STALL_CYCLES) begin
        fatal($sformatf("%s: the engine made no progress for %0d cycles", what, STALL_CYCLES));
      end
    end
  endtask

  task automatic push_frontier(input int first, input int count, input bit no_gaps);
    logic [31:0] upper;
    for (int i = 0; i < count; i++) begin
      upper = feedback_active ? expect_mem[feedback_first + i][63:32] : random_next();
      fr_queue.push_back({no_gaps, frontier_mem[first + i][32], upper, frontier_mem[first + i][31:0]});
      fr_pushed++;
    end
    feedback_active = 1'b0;
  endtask

  task automatic push_tile(input int first, input int count, input bit no_gaps);
    for (int i = 0; i < count; i++) begin
      tl_queue.push_back({no_gaps, tile_mem[first + i]});
      tl_pushed++;
    end
  endtask

  task automatic add_products(input int op, input bit known);
    for (int s = 0; s < 8; s++) begin
      expected_products[s] += op_word(op, 16 + s);
    end
    if (!known) begin
      products_known = 1'b0;
    end
  endtask

  task automatic wait_sent(input int target_fr, input int target_tl, input string what);
    while (!abort && (fr_sent < target_fr || tl_sent < target_tl)) begin
      @(posedge core_clk);
      if (cycle - last_progress > STALL_CYCLES) begin
        fatal($sformatf("%s: beats are not accepted", what));
      end
    end
  endtask

  task automatic do_load(input int op);
    int start;
    start = tl_pushed;
    push_tile(op_word(op, 1), op_word(op, 2), 1'b0);
    wait_sent(0, (op_word(op, 3) & RETURN_AT_FIRST) != 0 ? start + 1 : tl_pushed, "tile load");
  endtask

  task automatic do_level(input int op);
    int flags;
    int start;
    int pause_at;
    int pause_cycles;
    flags = op_word(op, 5);
    void'(push_level(op_word(op, 3), op_word(op, 4), 0, 0, (flags & UNCHECKED) != 0, 1'b0, 1'b1, 1'b0));
    add_products(op, (flags & UNCHECKED) == 0);
    error_column_slices |= 8'(op_word(op, 7));
    if ((flags & SATURATE) != 0) begin
      saturate_arm = 1'b1;
    end
    start = fr_pushed;
    pause_at = op_word(op, 8);
    pause_cycles = op_word(op, 9);
    if (pause_cycles > 0) begin
      push_frontier(op_word(op, 1), pause_at, 1'b1);
      wait_sent(fr_pushed, 0, "frontier ahead of a pause");
      wait_cycles(pause_cycles);
      resume_watch = 1'b1;
      push_frontier(op_word(op, 1) + pause_at, op_word(op, 2) - pause_at, 1'b1);
    end else begin
      push_frontier(op_word(op, 1), op_word(op, 2), (flags & (SATURATE | NO_GAPS)) != 0);
    end
    wait_sent((flags & RETURN_AT_FIRST) != 0 ? start + 1 : fr_pushed, 0, "frontier");
  endtask

  task automatic do_together(input int op);
    int serial;
    string winner;
    serial = push_level(op_word(op, 3), op_word(op, 4), op_word(op, 5), op_word(op, 6), 1'b0, 1'b0, 1'b0, 1'b0);
    add_products(op, 1'b1);
    error_column_slices |= 8'(op_word(op, 9));
    // Alternate the start cycle, so that each port gets to go first against the turn-taking readies.
    together_count++;
    wait_cycles(together_count % 2);
    @(negedge core_clk);
    race_winner = 0;
    race_watch = 1'b1;
    fr_gap = 0;
    tl_gap = 0;
    push_frontier(op_word(op, 1), op_word(op, 2), 1'b1);
    push_tile(op_word(op, 7), op_word(op, 8), 1'b0);
    while (!abort && race_winner == 0) begin
      @(posedge core_clk);
    end
    race_watch = 1'b0;
    allow_level(serial, race_winner == 1, race_winner == 2);
    winner = race_winner == 1 ? "frontier" : "tile packet";
    $display("frontier and tile packet offered together: the %s went first", winner);
    wait_sent(fr_pushed, tl_pushed, "frontier and tile offered together");
  endtask

  task automatic do_race(input int op, input bit clear);
    int serial;
    string register;
    string outcome;
    logic [1:0] response;
    bit done;
    sink_saved_mode = sink_mode;
    sink_mode = 2;
    serial = push_level(op_word(op, 3), op_word(op, 4), op_word(op, 5), op_word(op, 6), 1'b0, 1'b0, 1'b0, 1'b0);
    add_products(op, 1'b1);
    fork
      begin
        if (clear) begin
          axi_write(REG_CONTROL, 32'h1, 4'hF, response, done);
        end else begin
          axi_write(REG_ROW_BASE, op_word(op, 7), 4'hF, response, done);
        end
      end
      begin
        @(posedge core_clk);
        wait_cycles(op_word(op, 8));
        push_frontier(op_word(op, 1), op_word(op, 2), 1'b1);
      end
    join
    if (!done || (response != OKAY && response != SLVERR)) begin
      fail($sformatf("write racing the first frontier beat answered %b", response));
    end
    register = clear ? "CONTROL.CLEAR" : "ROW_BASE";
    outcome = response == OKAY ? "OKAY" : "SLVERR";
    $display("%s written %0d cycles ahead of the first frontier beat: %s", register, op_word(op, 8), outcome);
    if (clear) begin
      allow_level(serial, response == OKAY, response == SLVERR);
    end else begin
      allow_level(serial, 1'b1, response == OKAY);
      expect_register(REG_ROW_BASE, response == OKAY ? op_word(op, 7) : op_word(op, 9), "ROW_BASE after a race");
    end
    wait_sent(fr_pushed, 0, "frontier racing a write");
    sink_mode = sink_saved_mode;
  endtask

  // A core reset in the middle of the reads leaves nothing to compare.
  task automatic check_counters(input string what);
    logic [31:0] products [0:7];
    logic [31:0] span [0:7];
    logic [31:0] products_delta;
    logic [31:0] span_delta;
    logic [31:0] levels;
    logic [31:0] vertices;
    int elapsed;

    read_register(REG_LEVELS, levels);
    read_register(REG_VERTICES, vertices);
    for (int s = 0; s < 8; s++) begin
      read_register(REG_PRODUCTS + 12'(16 * s), products[s]);
      read_register(REG_SPAN + 12'(16 * s), span[s]);
    end
    if (abort) begin
      return;
    end

    if (levels != {16'(levels_done), 16'(levels_accepted)}) begin
      fail($sformatf("%s: LEVELS reads %h, the bench counts %0d accepted and %0d completed",
                     what, levels, levels_accepted, levels_done));
    end
    if (vertices != vertices_sent) begin
      fail($sformatf("%s: VERTICES reads %0d, the bench counts %0d", what, vertices, vertices_sent));
    end
    elapsed = cycle - snapshot_cycle;
    for (int s = 0; s < 8; s++) begin
      if (products_known && products[s] != expected_products[s]) begin
        fail($sformatf("%s: PRODUCTS[%0d] reads %0d, expected %0d", what, s, products[s], expected_products[s]));
      end
      expected_products[s] = products[s];
      if (snapshot_valid) begin
        products_delta = products[s] - snapshot_products[s];
        span_delta = span[s] - snapshot_span[s];
        if (span_delta * lanes < products_delta) begin
          fail($sformatf("%s: slice %0d took %0d products in a span of %0d cycles", what, s, products_delta,
                         span_delta));
        end
        if (span_delta > elapsed) begin
          fail($sformatf("%s: SPAN[%0d] grew by %0d in %0d cycles", what, s, span_delta, elapsed));
        end
        if (products_delta == 0 && span_delta != 0 && !error_column_slices[s]) begin
          fail($sformatf("%s: SPAN[%0d] grew with no product", what, s));
        end
      end
      snapshot_products[s] = products[s];
      snapshot_span[s] = span[s];
    end
    snapshot_cycle = cycle;
    snapshot_valid = 1'b1;
    products_known = 1'b1;
    error_column_slices = 8'h0;
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;
    int polls;
    wait_streams_idle(what);
    if (abort) begin
      return;
    end
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
      if (polls > 100) begin
        fatal($sformatf("%s: STATUS stays %h with the streams idle", what, status));
      end
    end while (!abort && (status[1:0] != 2'b00 || status[15:8] != 8'h00));
  endtask

  task automatic do_wait(input int op);
    wait_idle("level");
    if (abort) begin
      return;
    end
    check_counters("after the level");
    if (!abort && op_word(op, 2) != 0) begin
      expect_register(REG_ROW_BASE, op_word(op, 1), "ROW_BASE");
    end
  endtask

  task automatic do_errors(input int op);
    expect_register(REG_ERROR, op_word(op, 1), "ERROR");
    write_register(REG_ERROR, op_word(op, 1), OKAY);
    expect_register(REG_ERROR, 32'h0, "ERROR after its flags are written with 1");
  endtask

  task automatic do_clear_errors(input int op);
    write_register(REG_ERROR, op_word(op, 1), OKAY);
    expect_register(REG_ERROR, op_word(op, 2), "ERROR after some flags are written with 1");
  endtask

  // Replays run from inside a hook, so they use play_step, which takes no hook. Verilator cannot
  // build a task that reaches itself again.
  task automatic play_step(input int op);
    case (op_word(op, 0))
      OP_LOAD: do_load(op);
      OP_LEVEL: do_level(op);
      OP_CLEAR: write_register(REG_CONTROL, 32'h1, OKAY);
      OP_BASE: write_register(REG_ROW_BASE, op_word(op, 1), OKAY);
      OP_WAIT: do_wait(op);
      OP_ERRORS: do_errors(op);
      OP_TOGETHER: do_together(op);
      OP_RACE_CLEAR: do_race(op, 1'b1);
      OP_RACE_BASE: do_race(op, 1'b0);
      OP_CLEAR_ERRORS: do_clear_errors(op);
      OP_HOOK: fatal($sformatf("operation %0d is a hook inside a replay", op));
      default: fatal($sformatf("operation %0d has unknown code %0d", op, op_word(op, 0)));
    endcase
  endtask

  task automatic play_steps(input int first, input int count);
    for (int op = first; op < first + count && !abort; op++) begin
      play_step(op);
    end
  endtask

  task automatic play(input int first, input int count);
    for (int op = first; op < first + count && !abort; op++) begin
      if (op_word(op, 0) == OP_HOOK) begin
        do_hook(op);
      end else begin
        play_step(op);
      end
    end
  endtask

  // HOOKS
  task automatic do_hook(input int op);
    case (op_word(op, 1))
      HOOK_SINK_HOLD: begin
        sink_saved_mode = sink_mode;
        sink_mode = 2;
      end
      HOOK_SINK_RELEASE: sink_mode = sink_saved_mode;
      HOOK_SINK_RANDOM: begin
        sink_mode = 1;
        sink_percent = op_word(op, 2);
      end
      HOOK_COUNTER_SNAPSHOT: begin
        for (int s = 0; s < 8; s++) begin
          read_register(REG_PRODUCTS + 12'(16 * s), rate_products[s]);
          read_register(REG_SPAN + 12'(16 * s), rate_span[s]);
        end
      end
      HOOK_LANE_RATE: lane_rate(op_word(op, 2));
      HOOK_PROBE: probe();
      HOOK_FIRST_CYCLES_ZERO: expect_register(REG_FIRST_CYCLES, 32'h0, "FIRST_CYCLES after a level with no group");
      HOOK_FIRST_CYCLES_SATURATED: expect_register(REG_FIRST_CYCLES, 32'hFFFF_FFFF, "FIRST_CYCLES past 15 cycles");
      HOOK_FIRST_CYCLES_SLICES: first_cycles_slices(op_word(op, 2), op_word(op, 3));
      HOOK_SPAN_PAUSE: span_pause(op_word(op, 2));
      HOOK_HELD_READS: held_reads();
      HOOK_REGISTERS: register_rules();
      HOOK_BUSY_WRITES: busy_writes();
      HOOK_LOADING_WRITES: loading_writes();
      HOOK_LITE_RESET_MID_DRAIN: lite_reset_mid_drain(op_word(op, 2));
      HOOK_LITE_RESET: lite_reset_between_levels();
      HOOK_PORT_RESETS: port_resets(op_word(op, 2), op_word(op, 3), op_word(op, 4), op_word(op, 5));
      HOOK_RESET_TRAFFIC: reset_traffic(op_word(op, 2), op_word(op, 3), op_word(op, 4), op_word(op, 5),
                                        op_word(op, 6), op_word(op, 7));
      HOOK_RESET_TRANSFERS: reset_transfers(op_word(op, 2), op_word(op, 3), op_word(op, 4), op_word(op, 5));
      HOOK_FEEDBACK: begin
        feedback_first = op_word(op, 2);
        feedback_active = 1'b1;
      end
      default: fatal($sformatf("hook %0d is unknown", op_word(op, 1)));
    endcase
  endtask

  // THROUGHPUT FIGURES
  task automatic lane_rate(input int kind);
    logic [31:0] products;
    logic [31:0] span;
    real rate;
    real lowest;
    lowest = 1.0e9;
    for (int s = 0; s < 8; s++) begin
      read_register(REG_PRODUCTS + 12'(16 * s), products);
      read_register(REG_SPAN + 12'(16 * s), span);
      if (span == rate_span[s]) begin
        fail($sformatf("slice %0d: SPAN did not grow over the level", s));
        rate = 0.0;
      end else begin
        rate = real'(products - rate_products[s]) / (real'(lanes) * real'(span - rate_span[s]));
      end
      $display("slice %0d: %0d products in %0d cycles", s, products - rate_products[s], span - rate_span[s]);
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    if (kind == 0) begin
      $display("FIGURE lane_rate %0.3f", lowest);
    end else begin
      $display("FIGURE lane_rate_new_rows %0.3f", lowest);
    end
  endtask

  function automatic void nf_rate_window(input int beats, input int cycles);
    real rate;
    rate = real'(beats) / real'(cycles);
    if (rate < nf_rate_lowest) begin
      nf_rate_lowest = rate;
    end
  endfunction

  // A level counts toward nf_rate when nf_tready stayed high from its first beat to its END.
  function automatic void nf_level_beat(input logic last);
    if (!nf_in_level) begin
      nf_level_first = cycle;
      nf_level_beats = 0;
      nf_level_held = 1'b0;
      nf_gap_seen = 1'b0;
    end
    nf_level_beats++;
    nf_in_level = !last;
    if (last && nf_level_beats > 1 && !nf_level_held) begin
      $display("next frontier: %0d beats in %0d cycles", nf_level_beats, cycle - nf_level_first + 1);
      nf_rate_window(nf_level_beats, cycle - nf_level_first + 1);
    end
  endfunction

  // Empty frontiers queue up behind a held sink until every slice has passed its END beats to the
  // merge tree. After the release they must leave at one beat per cycle, from the first edge with
  // nf_tready high, across every level boundary.
  task automatic queued_levels();
    logic [31:0] status;
    int polls;
    sink_saved_mode = sink_mode;
    sink_mode = 2;
    burst_target = levels_done + QUEUED_LEVELS;
    for (int level = 0; level < QUEUED_LEVELS; level++) begin
      void'(push_level(0, 0, 0, 0, 1'b0, 1'b1, 1'b1, 1'b0));
      fr_queue.push_back({1'b1, 1'b1, 32'h0, END_ID});
      fr_pushed++;
    end
    wait_sent(fr_pushed, 0, "queued empty frontiers");
    wait_cycles(12);                          // the busy flags show a new beat up to 11 cycles late

    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
      if (polls > 100) begin
        fatal($sformatf("queued levels: STATUS stays %h, a slice stays busy behind the held sink", status));
      end
    end while (!abort && status[15:8] != 8'h00);

    @(negedge core_clk);
    burst_beats = 0;
    burst_gap_seen = 1'b0;
    burst_watch = 1'b1;
    sink_mode = sink_saved_mode;
    wait_streams_idle("queued levels");
    if (abort) begin
      return;
    end
    $display("queued levels: %0d beats in %0d cycles after nf_tready rose", burst_beats, burst_last - burst_first + 1);
    nf_rate_window(burst_beats, burst_last - burst_first + 1);
  endtask

  task automatic nf_rate();
    $display("FIGURE nf_rate %0.3f", nf_rate_lowest);
    if (nf_rate_lowest < 1.0) begin
      fail($sformatf("next-frontier rate %0.3f, one beat per cycle required", nf_rate_lowest));
    end
  endtask

  task automatic probe();
    logic [31:0] first_cycles;
    int count;
    read_register(REG_FIRST_CYCLES, first_cycles);
    for (int s = 0; s < 8; s++) begin
      count = int'(first_cycles[4 * s +: 4]);
      $display("FIGURE first_product_cycles %0d", count);
      if (count > 6) begin
        fail($sformatf("slice %0d: first product after %0d cycles", s, count));
      end
      if (count == 0) begin
        fail($sformatf("slice %0d: FIRST_CYCLES is 0 after a level whose first entry matched", s));
      end
    end
  endtask

  // A group reaches the sort network at least five cycles after its own entry, and a level that starts
  // in an idle slice with a matching entry meets the six-cycle bound. The other slices must read 0.
  task automatic first_cycles_slices(input int grouped, input int prompt);
    logic [31:0] first_cycles;
    int count;
    int most;
    read_register(REG_FIRST_CYCLES, first_cycles);
    $display("FIRST_CYCLES reads %h, slices %b had a group in the latest level", first_cycles, grouped[7:0]);
    for (int s = 0; s < 8; s++) begin
      count = int'(first_cycles[4 * s +: 4]);
      most = prompt[s] ? 6 : 15;
      if (!grouped[s] && count != 0) begin
        fail($sformatf("FIRST_CYCLES slice %0d reads %0d, expected 0 with no group in the latest level (register %h)",
                       s, count, first_cycles));
      end
      if (grouped[s] && (count < 5 || count > most)) begin
        fail($sformatf("FIRST_CYCLES slice %0d reads %0d, expected 5 to %0d (register %h)", s, count, most,
                       first_cycles));
      end
    end
  endtask

  // The level's first group enters FIRST_CYCLES after its first entry, and its last group no earlier than
  // the first entry after the pause, which reaches the slice at least as late as it was accepted.
  task automatic span_pause(input int slices);
    logic [31:0] first_cycles;
    logic [31:0] span;
    int gap;
    int least;
    read_register(REG_FIRST_CYCLES, first_cycles);
    gap = resume_cycle - level_start_cycle;
    for (int s = 0; s < 8; s++) begin
      if (slices[s]) begin
        read_register(REG_SPAN + 12'(16 * s), span);
        least = gap - int'(first_cycles[4 * s +: 4]) + 1;
        $display("slice %0d: SPAN grew by %0d over a level paused for %0d cycles", s, span - rate_span[s], gap);
        if (first_cycles[4 * s +: 4] == 4'd0) begin
          fail($sformatf("slice %0d: FIRST_CYCLES is 0 after a level whose first entry matched", s));
        end
        if (int'(span - rate_span[s]) < least) begin
          fail($sformatf("slice %0d: SPAN grew by %0d, at least %0d expected", s, span - rate_span[s], least));
        end
      end
    end
  endtask

  // Counters read while the level runs, each response held for 24 lite edges before rready
  task automatic held_reads();
    logic [31:0] data;
    read_hold = 24;
    for (int s = 0; s < 8; s++) begin
      read_register(REG_PRODUCTS + 12'(16 * s), data);
    end
    read_register(REG_SPAN, data);
    read_register(REG_VERTICES, data);
    read_register(REG_LEVELS, data);
    read_register(REG_STATUS, data);
    read_hold = 0;
  endtask

  // REGISTER RULES
  task automatic register_rules();
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0] response;
    logic [1:0] read_response;
    bit done;
    bit read_done;
    logic [11:0] read_only [0:8];

    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_ID | 12'h3, ID_VALUE, "ID with address bits 1:0 set");
    read_register(REG_CONFIG, data);
    if (data[7:4] != 4'd8 || data[3:0] != 4'(lanes)) begin
      fail($sformatf("CONFIG reads %h", data));
    end
    expect_register(REG_CONTROL, 32'h0, "CONTROL");

    // read-only and unmapped
    read_only = '{REG_ID, REG_CONFIG, REG_STATUS, REG_LEVELS, REG_VERTICES, REG_FIRST_CYCLES,
                  REG_PRODUCTS + 12'h030, REG_SPAN + 12'h060, 12'h024};
    foreach (read_only[i]) begin
      write_register(read_only[i], 32'h0000_1000, SLVERR);
    end
    write_register(12'hFFC, 32'h0, SLVERR);
    expect_register(REG_ID, ID_VALUE, "ID after a refused write");
    expect_refused_read(12'h024);
    expect_refused_read(12'h0FC);
    expect_refused_read(12'h108);
    expect_refused_read(12'h10C);
    expect_refused_read(12'h180);
    expect_refused_read(12'hFFC);

    // ROW_BASE values
    for (int order = 0; order < 3; order++) begin
      force_order = order;
      write_register(REG_ROW_BASE, 32'h0001_2000 + 32'(order) * 32'h1000, OKAY);
      expect_register(REG_ROW_BASE, 32'h0001_2000 + 32'(order) * 32'h1000, "ROW_BASE");
    end
    force_order = -1;
    write_register(REG_ROW_BASE, 32'h0001_2000, OKAY);
    write_register(REG_ROW_BASE, 32'h0003_4001, SLVERR);
    write_register(REG_ROW_BASE, 32'h0003_4800, SLVERR);
    write_register(REG_ROW_BASE, 32'hFFFF_F000, SLVERR);
    write_register(REG_ROW_BASE, 32'hFFFF_FFFF, SLVERR);
    expect_register(REG_ROW_BASE, 32'h0001_2000, "R8: ROW_BASE after refused writes");
    write_register(REG_ROW_BASE, 32'hFFFF_E000, OKAY);
    expect_register(REG_ROW_BASE, 32'hFFFF_E000, "ROW_BASE at its highest value");
    axi_write(REG_ROW_BASE, 32'h0005_6000, 4'b0111, response, done);
    if (!done || response != SLVERR) begin
      fail("ROW_BASE write with a strobe low is not refused");
    end
    axi_write(REG_CONTROL, 32'h1, 4'b1110, response, done);
    if (!done || response != SLVERR) begin
      fail("CONTROL write with a strobe low is not refused");
    end
    expect_register(REG_ROW_BASE, 32'hFFFF_E000, "ROW_BASE after a partial-strobe write");
    write_register(REG_ROW_BASE | 12'h2, 32'h0007_8000, OKAY);
    expect_register(REG_ROW_BASE, 32'h0007_8000, "ROW_BASE written with address bits 1:0 set");

    // a read and a write together
    fork
      axi_write(REG_ROW_BASE, 32'h0009_A000, 4'hF, response, done);
      axi_read(REG_ROW_BASE, read_data, read_response, read_done);
    join
    if (!done || !read_done || response != OKAY || read_response != OKAY
        || (read_data != 32'h0007_8000 && read_data != 32'h0009_A000)) begin
      fail($sformatf("ROW_BASE read during a write returned %h", read_data));
    end
    fork
      axi_write(REG_ERROR, 32'h0, 4'hF, response, done);
      axi_read(REG_ID, read_data, read_response, read_done);
    join
    if (!done || !read_done || response != OKAY || read_data != ID_VALUE) begin
      fail("a read of ID and a write of ERROR together fail");
    end
    expect_register(REG_ROW_BASE, 32'h0009_A000, "ROW_BASE after a write that met a read");
    write_register(REG_ROW_BASE, 32'h0, OKAY);
  endtask

  task automatic busy_writes();
    logic [31:0] status;
    logic [31:0] base;
    read_register(REG_ROW_BASE, base);
    read_register(REG_STATUS, status);
    if (!status[0] || status[15:8] != 8'hFF) begin
      fail($sformatf("STATUS %h while every slice holds rows of a level stopped at the sink", status));
    end
    write_register(REG_CONTROL, 32'h1, SLVERR);
    write_register(REG_ROW_BASE, 32'h0F00_0000, SLVERR);
    expect_register(REG_ROW_BASE, base, "R6: ROW_BASE after a write during a level");
    sink_mode = sink_saved_mode;
  endtask

  task automatic loading_writes();
    logic [31:0] status;
    logic [31:0] base;
    read_register(REG_ROW_BASE, base);
    read_register(REG_STATUS, status);
    if (!status[1]) begin
      fail($sformatf("STATUS.LOADING low while a tile packet is in progress (STATUS %h)", status));
    end
    write_register(REG_CONTROL, 32'h1, SLVERR);
    write_register(REG_ROW_BASE, 32'h0F00_0000, SLVERR);
    expect_register(REG_ROW_BASE, base, "ROW_BASE after a write during a tile packet");
  endtask

  task automatic lite_reset_mid_drain(input int beats);
    int start;
    start = vertices_sent;
    sink_pass = beats;
    sink_mode = 3;
    while (vertices_sent < start + beats) begin
      @(posedge core_clk);
      if (cycle - last_progress > STALL_CYCLES) begin
        fatal("the held level does not drain");
      end
    end
    wait_cycles(3);
    random_phase();
    pulse_resets(RESET_LITE, 0, 1'b0);
    expect_register(REG_ROW_BASE, 32'h0, "ROW_BASE after a lite reset");
    expect_register(REG_ERROR, 32'h0, "ERROR after a lite reset");
    sink_mode = sink_saved_mode;
  endtask

  task automatic lite_reset_between_levels();
    wait_cycles(5);
    random_phase();
    pulse_resets(RESET_LITE, 0, 1'b0);
    expect_register(REG_ROW_BASE, 32'h0, "ROW_BASE after a lite reset");
  endtask

  // RESETS AGAINST THE PORTS
  task automatic replay(input int setup_first, input int setup_count, input int check_first,
                        input int check_count);
    play_steps(setup_first, setup_count);
    play_steps(check_first, check_count);
  endtask

  // The counters of every slice are read when one is negative, else those of slice one alone.
  task automatic after_core_reset_checks(input logic [31:0] base, input logic [31:0] error,
                                         input int kind, input int one);
    expect_register(REG_LEVELS, 32'h0, "LEVELS after a core reset");
    expect_register(REG_VERTICES, 32'h0, "VERTICES after a core reset");
    expect_register(REG_FIRST_CYCLES, 32'h0, "FIRST_CYCLES after a core reset");
    for (int s = 0; s < 8; s++) begin
      if (one < 0 || one > 7 || s == one) begin
        expect_register(REG_PRODUCTS + 12'(16 * s), 32'h0, "PRODUCTS after a core reset");
        expect_register(REG_SPAN + 12'(16 * s), 32'h0, "SPAN after a core reset");
      end
    end
    expect_register(REG_ROW_BASE, kind == RESET_CORE ? base : 32'h0, "ROW_BASE after a reset");
    expect_register(REG_ERROR, kind == RESET_CORE ? error : 32'h0, "ERROR after a reset");
    snapshot_valid = 1'b0;
  endtask

  // Raises a request on one AXI4-Lite channel and asserts the reset while the slave is about to take it.
  task automatic reset_during_axi(input int kind, input int channel);
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    bit address_done;
    bit data_done;
    int guard;

    write_register(REG_ROW_BASE, 32'h0042_0000, OKAY);
    wait_lite_edge();
    if (channel == 0 || channel == 3) begin
      axil_araddr = REG_ID;
      axil_arvalid = 1'b1;
      axil_rready = 1'b0;
    end else begin
      axil_awaddr = REG_ROW_BASE;
      axil_wdata = 32'h0043_0000;
      axil_wstrb = 4'hF;
      axil_awvalid = 1'b1;
      axil_wvalid = 1'b1;
      axil_bready = 1'b0;
    end
    address_done = 1'b0;
    data_done = 1'b0;
    guard = 0;
    forever begin
      #(period_ps / 4 * 1ps);
      if (channel == 0 && axil_arready && axil_arvalid) begin
        break;
      end
      if (channel == 1 && ((axil_awready && axil_awvalid) || (axil_wready && axil_wvalid))) begin
        break;
      end
      if (channel == 2 && address_done && data_done && axil_bvalid) begin
        break;
      end
      if (channel == 3 && address_done && axil_rvalid) begin
        break;
      end
      lite_step();
      if (s_arvalid && s_arready) begin
        address_done = 1'b1;
        axil_arvalid = 1'b0;
      end
      if (s_awvalid && s_awready) begin
        address_done = 1'b1;
        axil_awvalid = 1'b0;
      end
      if (s_wvalid && s_wready) begin
        data_done = 1'b1;
        axil_wvalid = 1'b0;
      end
      guard++;
      if (guard > 50) begin
        fatal($sformatf("AXI4-Lite channel %0d never shows ready or valid", channel));
      end
    end

    assert_resets(kind);
    if ((kind & RESET_CORE) != 0) begin
      core_reset_bookkeeping(1'b1);
    end
    check_outputs_closed(kind);

    // A lite reset loses the transfer, so the master drops it and starts again after the reset.
    if ((kind & RESET_LITE) != 0) begin
      axil_arvalid = 1'b0;
      axil_awvalid = 1'b0;
      axil_wvalid = 1'b0;
    end
    #(((kind == RESET_LITE ? LITE_RESET_CYCLES : CORE_RESET_CYCLES) * period_ps - 1) * 1ps);
    lite_rst_n = 1'b1;
    core_rst_n = 1'b1;

    if (kind == RESET_CORE) begin
      // the transfer goes on once lite_clk_out runs again
      axil_rready = channel == 0 || channel == 3;
      axil_bready = channel == 1 || channel == 2;
      done = 1'b0;
      guard = 0;
      while (!done) begin
        lite_step();
        if (s_arvalid && s_arready) begin
          axil_arvalid = 1'b0;
        end
        if (s_awvalid && s_awready) begin
          axil_awvalid = 1'b0;
        end
        if (s_wvalid && s_wready) begin
          axil_wvalid = 1'b0;
        end
        if (s_rvalid && s_rready) begin
          done = 1'b1;
          axil_rready = 1'b0;
          if (s_rdata != ID_VALUE || s_rresp != OKAY) begin
            fail($sformatf("R7: read of ID across a core reset returned %h", s_rdata));
          end
        end
        if (s_bvalid && s_bready) begin
          done = 1'b1;
          axil_bready = 1'b0;
          if (s_bresp != OKAY) begin
            fail($sformatf("R7: write of ROW_BASE across a core reset answered %b", s_bresp));
          end
        end
        guard++;
        if (guard > 100) begin
          fatal($sformatf("R7: request on channel %0d is not finished after a core reset", channel));
        end
      end
    end else begin
      axil_rready = 1'b0;
      axil_bready = 1'b0;
      if (channel == 1 || channel == 2) begin
        write_register(REG_ROW_BASE, 32'h0043_0000, OKAY);
      end
    end

    // an access in the first cycle after the reset
    axi_read(REG_ID, data, response, done);
    if (!done || data != ID_VALUE || response != OKAY) begin
      fail($sformatf("R7: first read after reset %0d returned %h", kind, data));
    end
    if (channel == 1 || channel == 2) begin
      expect_register(REG_ROW_BASE, 32'h0043_0000, "ROW_BASE after a reset during its write");
    end else begin
      expect_register(REG_ROW_BASE, kind == RESET_CORE ? 32'h0042_0000 : 32'h0, "ROW_BASE after a reset");
    end
  endtask

  // Offers a beat on every stream port and asserts the reset while one of them is ready.
  task automatic reset_during_streams(input int kind, input int scenario, input int check_first);
    int guard;

    if (scenario == 0) begin
      sink_saved_mode = sink_mode;
      sink_mode = 2;
      play_step(check_first);
      while (!nf_tvalid) begin
        @(posedge core_clk);
      end
    end
    fr_pause = 1'b1;
    tl_pause = 1'b1;
    push_visited_packet();
    guard = 0;
    forever begin
      @(posedge core_clk);
      #(period_ps / 4 * 1ps);
      if (scenario != 1 && fr_tready) begin
        break;
      end
      if (scenario == 1 && tl_tready) begin
        break;
      end
      guard++;
      if (guard > 200) begin
        fatal($sformatf("stream reset scenario %0d: the port never shows ready", scenario));
      end
    end

    // every port offered, then the reset
    fr_tvalid = 1'b1;
    fr_tdata = {random_next(), END_ID};
    fr_tlast = 1'b1;
    present_tile(tl_queue.pop_front());
    #(period_ps / 8 * 1ps);
    assert_resets(kind);
    core_reset_bookkeeping(1'b0);
    fr_pushed = fr_sent + 1;
    tl_pushed = tl_sent + 1 + tl_queue.size();
    check_outputs_closed(kind);

    // The END beat still offered is the first beat after the reset, a level of its own.
    void'(push_level(0, 0, 0, 0, 1'b0, 1'b1, 1'b1, 1'b0));
    #((CORE_RESET_CYCLES * period_ps - 1) * 1ps);
    core_rst_n = 1'b1;
    lite_rst_n = 1'b1;
    if (scenario == 0) begin
      sink_mode = sink_saved_mode;
    end
    fr_pause = 1'b0;
    tl_pause = 1'b0;
    wait_streams_idle("first beats after a core reset");
  endtask

  task automatic push_visited_packet();
    logic [263:0] beat;
    for (int half = 0; half < 2; half++) begin
      beat = {2'b00, half == 1, 2'd2, 3'd0, {8{random_next()}}};
      tl_queue.push_back({1'b1, beat});
      tl_pushed++;
    end
  endtask

  task automatic port_resets(input int setup_first, input int setup_count, input int check_first,
                             input int check_count);
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
      for (int channel = 0; channel < 4; channel++) begin
        reset_during_axi(kind, channel);
        abort = 1'b0;
        replay(setup_first, setup_count, check_first, check_count);
      end
    end
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind += 2) begin
      for (int scenario = 0; scenario < 3; scenario++) begin
        reset_during_streams(kind, scenario, check_first);
        check_counters("after the first beats following a reset");
        replay(setup_first, setup_count, check_first, check_count);
      end
    end
  endtask

  // RESETS FROM A RANDOM STATE
  bit player_done;

  task automatic reset_traffic(input int setup_first, input int setup_count, input int check_first,
                               input int check_count, input int traffic_first, input int traffic_count);
    int kinds [0:4];
    int orders [0:4];
    int kind;
    logic [31:0] error;
    logic [31:0] base;
    kinds = '{RESET_CORE, RESET_LITE, RESET_BOTH, RESET_BOTH, RESET_BOTH};
    orders = '{0, 0, 0, 1, 2};
    for (int round = 0; round < 10; round++) begin
      kind = kinds[round % 5];
      read_register(REG_ERROR, error);
      read_register(REG_ROW_BASE, base);
      player_done = 1'b0;
      fork
        begin
          play_steps(traffic_first, traffic_count);
          player_done = 1'b1;
        end
      join_none
      wait_cycles(20 + random_below(1500));
      random_phase();
      pulse_resets(kind, orders[round % 5], 1'b1);
      while (!player_done) begin
        @(posedge core_clk);
      end
      abort = 1'b0;
      if (kind == RESET_LITE) begin
        expect_register(REG_ROW_BASE, 32'h0, "ROW_BASE after a lite reset in traffic");
        expect_register(REG_ERROR, 32'h0, "ERROR after a lite reset in traffic");
        wait_idle("traffic after a lite reset");
        check_counters("traffic after a lite reset");
      end else begin
        wait_streams_idle("after a core reset");
        after_core_reset_checks(base, error, kind, -1);
      end
      replay(setup_first, setup_count, check_first, check_count);
    end
  endtask

  // RESETS IN EACH CYCLE OF A TRANSFER BETWEEN THE CLOCKS
  task automatic reset_transfers(input int setup_first, input int setup_count, input int check_first,
                                 input int check_count);
    logic [31:0] error;
    logic [31:0] base;
    logic [31:0] levels;
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    int length;

    for (int transfer = 0; transfer < 3; transfer++) begin
      // length of an undisturbed transfer, in core_clk cycles
      transfer_once(transfer, data, response, done);
      length = int'(($realtime - transfer_start) / (period_ps * 1ps)) + 4;
      $display("transfer %0d takes %0d core_clk cycles with its response, reset in each of %0d cycles",
               transfer, length - 4, length);
      replay(setup_first, setup_count, check_first, check_count);

      for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
        for (int offset = 0; offset < length; offset++) begin
          read_register(REG_ERROR, error);
          read_register(REG_ROW_BASE, base);
          read_register(REG_LEVELS, levels);
          fork
            transfer_once(transfer, data, response, done);
            begin
              do begin
                @(posedge core_clk);
                #(1ps);
              end while (transfer_start < 0);
              #((transfer_start + offset * period_ps * 1ps + (2 + random_below(period_ps - 4)) * 1ps) - $realtime);
              pulse_resets(kind, 0, 1'b1);
            end
          join
          abort = 1'b0;
          transfer_outcome(transfer, kind, levels, data, response, done);
          if (kind != RESET_LITE) begin
            wait_streams_idle("after a reset during a transfer");
            after_core_reset_checks(transfer == 0 && kind == RESET_CORE ? 32'h0044_4000 : base, error, kind,
                                    offset % 8);
          end else begin
            expect_register(REG_ROW_BASE, 32'h0, "ROW_BASE after a lite reset");
            expect_register(REG_ERROR, 32'h0, "ERROR after a lite reset");
            expect_register(REG_LEVELS, levels, "LEVELS after a lite reset");
          end
          replay(setup_first, setup_count, check_first, check_count);
        end
      end
    end
  endtask

  task automatic transfer_once(input int transfer, output logic [31:0] data, output logic [1:0] response,
                               output bit done);
    data = 32'h0;
    transfer_start = -1;
    case (transfer)
      0: axi_write(REG_ROW_BASE, 32'h0044_4000, 4'hF, response, done);
      1: axi_write(REG_CONTROL, 32'h1, 4'hF, response, done);
      default: axi_read(REG_LEVELS, data, response, done);
    endcase
  endtask

  task automatic transfer_outcome(input int transfer, input int kind, input logic [31:0] levels,
                                  input logic [31:0] data, input logic [1:0] response, input bit done);
    if (kind == RESET_CORE && !done) begin
      fail($sformatf("transfer %0d is lost across a core reset", transfer));
    end
    if (done && response != OKAY) begin
      fail($sformatf("transfer %0d across reset %0d answered %b", transfer, kind, response));
    end
    if (done && transfer == 2 && data != levels && data != 32'h0) begin
      fail($sformatf("LEVELS read across reset %0d returned %h, neither %h nor 0", kind, data, levels));
    end
  endtask

  // HELD REQUESTS
  // Raised after the first lite edge that follows the release, so that both wait through the second one.
  task automatic held_requests(input logic [11:0] address, input logic [31:0] data);
    bit read_done;
    bit write_done;
    int guard;
    lite_step();
    axil_araddr = REG_ID;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    read_done = 1'b0;
    write_done = 1'b0;
    guard = 0;
    while (!(read_done && write_done)) begin
      lite_step();
      if (s_arvalid && s_arready) begin
        axil_arvalid = 1'b0;
      end
      if (s_awvalid && s_awready) begin
        axil_awvalid = 1'b0;
      end
      if (s_wvalid && s_wready) begin
        axil_wvalid = 1'b0;
      end
      if (s_rvalid && s_rready) begin
        read_done = 1'b1;
        axil_rready = 1'b0;
        if (s_rdata != ID_VALUE || s_rresp != OKAY) begin
          fail($sformatf("read of ID held across a reset release returned %h (%b)", s_rdata, s_rresp));
        end
      end
      if (s_bvalid && s_bready) begin
        write_done = 1'b1;
        axil_bready = 1'b0;
        if (s_bresp != OKAY) begin
          fail($sformatf("write to %h held across a reset release answered %b", address, s_bresp));
        end
      end
      guard++;
      if (guard > 20) begin
        fatal("requests held across a reset release are not answered within 20 lite edges");
      end
    end
    if (address == REG_ROW_BASE) begin
      expect_register(REG_ROW_BASE, data, "ROW_BASE written across a reset release");
    end
  endtask

  // ERROR AROUND A LITE RESET RELEASE
  // A TL_TARGET event is placed at each offset from a clear of ERROR and from a lite reset release. The
  // clear is performed on the edge that raises bvalid, and a flag set in that edge's cycle stays set. The
  // register file leaves reset on the third lite edge after release, the first that can take a transfer, so
  // an event must be kept or lost at the same distance from that edge as from the clear.
  localparam int WINDOW_OFFSETS = 12;

  task automatic error_window_trial(input bit reset, input int offset, output int distance, output bit kept);
    logic [31:0] error;
    logic [263:0] beat;
    int reference;
    int guard;

    write_register(REG_ERROR, 32'h1F, OKAY);
    wait_lite_edge();
    reference = -1;
    fork
      begin
        wait_cycles(offset + 1);
        beat = {2'b00, 1'b1, 2'd3, 3'(random_next()), {8{random_next()}}};
        tl_queue.push_back({1'b1, beat});
        tl_pushed++;
      end
      begin
        if (reset) begin
          @(posedge core_clk);
          random_phase();
          pulse_resets(RESET_LITE, 0, 1'b0);
          // The TL_TARGET packet counts as loading and would refuse ROW_BASE, so the held write goes to
          // ERROR with no flag set.
          held_requests(REG_ERROR, 32'h0);
          reference = lite_open_cycle;
        end else begin
          // clear two lite edges later
          lite_step();
          lite_step();
          axil_awaddr = REG_ERROR;
          axil_wdata = 32'h1F;
          axil_wstrb = 4'hF;
          axil_awvalid = 1'b1;
          axil_wvalid = 1'b1;
          axil_bready = 1'b1;
          guard = 0;
          while (axil_bready) begin
            lite_step();
            if (s_awvalid && s_awready) begin
              axil_awvalid = 1'b0;
            end
            if (s_wvalid && s_wready) begin
              axil_wvalid = 1'b0;
            end
            // edge that raised bvalid
            if (axil_bvalid && reference < 0) begin
              reference = cycle;
            end
            if (s_bvalid && s_bready) begin
              axil_bready = 1'b0;
              if (s_bresp != OKAY) begin
                fail($sformatf("clear of ERROR answered %b", s_bresp));
              end
            end
            guard++;
            if (guard > 20) begin
              fatal("clear of ERROR is not answered within 20 lite edges");
            end
          end
        end
      end
    join
    wait_sent(0, tl_pushed, "tile packet with tl_tuser 3");
    wait_cycles(8);
    read_register(REG_ERROR, error);
    if (error != 32'h0 && error != 32'h4) begin
      fail($sformatf("ERROR reads %h after one TL_TARGET event", error));
    end
    kept = error[2];
    distance = tl_accept_cycle - reference;
  endtask

  task automatic error_window();
    int distance;
    bit kept;
    int last_lost [0:1];
    int first_kept [0:1];
    string reference [0:1];
    reference = '{"the clear", "the third lite edge after the release"};
    for (int side = 0; side < 2; side++) begin
      last_lost[side] = -1000;
      first_kept[side] = 1000;
    end

    // clear and reset trials alternate
    for (int trial = 0; trial < 2 * WINDOW_OFFSETS; trial++) begin
      error_window_trial(trial % 2 == 1, trial / 2, distance, kept);
      if (kept && distance < first_kept[trial % 2]) begin
        first_kept[trial % 2] = distance;
      end
      if (!kept && distance > last_lost[trial % 2]) begin
        last_lost[trial % 2] = distance;
      end
    end

    for (int side = 0; side < 2; side++) begin
      $display("TL_TARGET taken %0d cycles from %s is lost, %0d cycles from it is kept", last_lost[side],
               reference[side], first_kept[side]);
      if (last_lost[side] == -1000 || first_kept[side] == 1000) begin
        fail($sformatf("TL_TARGET events around %s were all kept or all lost", reference[side]));
      end else if (last_lost[side] > first_kept[side]) begin
        fail($sformatf("TL_TARGET events around %s are kept and lost out of order", reference[side]));
      end
    end
    if (last_lost[0] != last_lost[1] || first_kept[0] != first_kept[1]) begin
      fail($sformatf("ERROR after a lite reset release loses an event at %0d, keeps one at %0d, expected %0d and %0d",
                     last_lost[1], first_kept[1], last_lost[0], first_kept[0]));
    end
  endtask

  // CORE RESET AT THE EXTRA LITE EDGE
  localparam int WIRE_DELAY_PS = 600;          // inside the 850 ps AXI4-Lite output budget
  localparam int RESET_LEAD_PS = 300;          // core_rst_n falls this long before the extra edge
  localparam int RACE_EDGES = 32;
  localparam int QUIET_EDGES = 8;
  localparam int RACE_NONE = 0;
  localparam int RACE_REQUEST = 1;
  localparam int RACE_RESPONSE = 2;

  logic [40:0] slave_outputs;
  realtime     slave_change_time [$];
  logic [40:0] slave_change_value [$];
  logic        seen_awready;                   // slave outputs as the master samples them
  logic        seen_wready;
  logic        seen_bvalid;
  logic [1:0]  seen_bresp;
  logic        seen_arready;
  logic        seen_rvalid;
  logic [31:0] seen_rdata;
  logic [1:0]  seen_rresp;
  bit          race_armed;

  assign slave_outputs = {axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rdata,
                          axil_rresp};

  // The wire is a list of changes, because Verilator gives a delayed nonblocking assignment the value at
  // the end of its delay, which is not a transport delay.
  function automatic void drop_old_changes();
    while (slave_change_time.size() > 1 && slave_change_time[1] <= $realtime - WIRE_DELAY_PS * 1ps) begin
      void'(slave_change_time.pop_front());
      void'(slave_change_value.pop_front());
    end
  endfunction

  always @(slave_outputs) begin
    slave_change_time.push_back($realtime);
    slave_change_value.push_back(slave_outputs);
    drop_old_changes();
  end

  // Returns 1 ps after the next lite_clk_out rising edge, with the slave outputs as they were one wire
  // delay before it.
  task automatic late_step(input string label);
    int guard;
    guard = 0;
    do begin
      @(posedge core_clk);
      drop_old_changes();
      {seen_awready, seen_wready, seen_bvalid, seen_bresp, seen_arready, seen_rvalid, seen_rdata, seen_rresp}
        = slave_change_value[0];
      #(1ps);
      guard++;
      if (guard > 64) begin
        fatal($sformatf("%s: lite_clk_out stays low for 64 core_clk cycles", label));
      end
    end while (!lite_clk_out);
  endtask

  // Called 1 ps after lite edge L-1, so that core_rst_n falls RESET_LEAD_PS ahead of edge L.
  task automatic arm_core_reset();
    race_armed = 1'b1;
    fork
      begin
        #((2 * period_ps - RESET_LEAD_PS - 1) * 1ps);
        pulse_resets(RESET_CORE, 0, 1'b0);
      end
    join_none
  endtask

  task automatic check_race_edge(input string label, input bit master_fire);
    if (!race_armed) begin
      return;
    end
    race_armed = 1'b0;
    if (core_rst_n || differs($realtime - 1ps - core_reset_time, RESET_LEAD_PS * 1ps)) begin
      fatal($sformatf("%s: the lite edge is not the extra edge %0d ps after core_rst_n falls", label,
                      RESET_LEAD_PS));
    end
    if (!master_fire) begin
      fatal($sformatf("%s: the master sees no handshake at the extra edge", label));
    end
  endtask

  task automatic race_write(input string label, input logic [11:0] address, input logic [31:0] data,
                            input int race, output logic [1:0] response, output bit done);
    bit address_done;
    bit data_done;
    bit address_fire;
    bit data_fire;
    bit response_fire;
    int edges;

    late_step(label);
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_bready = 1'b0;
    if (race == RACE_REQUEST) begin
      if (!axil_awready || !axil_wready) begin
        fatal($sformatf("%s: awready and wready are not both high at lite edge L-1", label));
      end
      arm_core_reset();
    end
    address_done = 1'b0;
    data_done = 1'b0;
    done = 1'b0;
    response = 2'b11;
    edges = 0;

    while (!done) begin
      late_step(label);
      address_fire = axil_awvalid && seen_awready;
      data_fire = axil_wvalid && seen_wready;
      response_fire = axil_bready && seen_bvalid;
      check_race_edge(label, race == RACE_REQUEST ? address_fire && data_fire : response_fire);
      if (response_fire) begin
        if (!address_done || !data_done) begin
          fail($sformatf("%s: write response before the address and data of %h were taken", label, address));
        end
        response = seen_bresp;
        done = 1'b1;
      end
      if (address_fire) begin
        address_done = 1'b1;
        axil_awvalid = 1'b0;
      end
      if (data_fire) begin
        data_done = 1'b1;
        axil_wvalid = 1'b0;
      end

      // bready goes up with bvalid already seen when the B handshake is the one to race
      if (!done && address_done && data_done && !axil_bready && (race != RACE_RESPONSE || seen_bvalid)) begin
        axil_bready = 1'b1;
        if (race == RACE_RESPONSE) begin
          arm_core_reset();
        end
      end

      edges++;
      if (!done && edges >= RACE_EDGES) begin
        fail($sformatf("%s: write of %h to %h gets no response within %0d lite edges (AW taken %0d, W taken %0d)",
                       label, data, address, RACE_EDGES, address_done, data_done));
        break;
      end
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
  endtask

  task automatic race_read(input string label, input logic [11:0] address, input int race,
                           output logic [31:0] data, output logic [1:0] response, output bit done);
    bit address_done;
    bit address_fire;
    bit response_fire;
    int edges;

    late_step(label);
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = race != RACE_RESPONSE;
    if (race == RACE_REQUEST) begin
      if (!axil_arready) begin
        fatal($sformatf("%s: arready is not high at lite edge L-1", label));
      end
      arm_core_reset();
    end
    address_done = 1'b0;
    done = 1'b0;
    data = 32'h0;
    response = 2'b11;
    edges = 0;

    while (!done) begin
      late_step(label);
      address_fire = axil_arvalid && seen_arready;
      response_fire = axil_rready && seen_rvalid;
      check_race_edge(label, race == RACE_REQUEST ? address_fire : response_fire);
      if (response_fire) begin
        if (!address_done) begin
          fail($sformatf("%s: read data %h before the address %h was taken", label, seen_rdata, address));
        end
        data = seen_rdata;
        response = seen_rresp;
        done = 1'b1;
      end
      if (address_fire) begin
        address_done = 1'b1;
        axil_arvalid = 1'b0;
      end
      if (!done && address_done && !axil_rready && seen_rvalid) begin
        axil_rready = 1'b1;
        arm_core_reset();
      end

      edges++;
      if (!done && edges >= RACE_EDGES) begin
        fail($sformatf("%s: read of %h gets no data within %0d lite edges (address taken %0d)", label, address,
                       RACE_EDGES, address_done));
        break;
      end
    end
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
  endtask

  // Both readies stay high, so a response that the slave still holds after the reset shows up here.
  task automatic race_quiet(input string label);
    axil_bready = 1'b1;
    axil_rready = 1'b1;
    for (int step = 0; step < QUIET_EDGES; step++) begin
      late_step(label);
      if (seen_bvalid) begin
        fail($sformatf("%s: a second write response (%b) after the one taken", label, seen_bresp));
      end
      if (seen_rvalid) begin
        fail($sformatf("%s: a second read response (%h) after the one taken", label, seen_rdata));
      end
    end
    axil_bready = 1'b0;
    axil_rready = 1'b0;
  endtask

  // Three registers with different values, so that a response one behind its request cannot pass.
  task automatic race_reads(input string label, input logic [31:0] base);
    logic [11:0] addresses [0:2];
    logic [31:0] values [0:2];
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    addresses = '{REG_ROW_BASE, REG_ID, REG_CONFIG};
    values = '{base, ID_VALUE, {24'h0, 4'd8, 4'(lanes)}};
    foreach (addresses[i]) begin
      race_read(label, addresses[i], RACE_NONE, data, response, done);
      if (done && (data != values[i] || response != OKAY)) begin
        fail($sformatf("%s: later read of %h returns %h (%b), expected %h", label, addresses[i], data, response,
                       values[i]));
      end
    end
  endtask

  task automatic race_check_write(input string label, input logic [1:0] response, input bit done);
    if (done && response != OKAY) begin
      fail($sformatf("%s: write answered %b", label, response));
    end
  endtask

  task automatic race_check_read(input string label, input logic [11:0] address, input logic [31:0] data,
                                 input logic [1:0] response, input bit done, input logic [31:0] expected);
    if (done && (data != expected || response != OKAY)) begin
      fail($sformatf("%s: read of %h returns %h (%b), expected %h", label, address, data, response, expected));
    end
  endtask

  function automatic void race_result(input string label, input int failures_before);
    if (failures == failures_before) begin
      $display("%s: answered once, later reads match", label);
    end else begin
      $display("%s: %0d failures", label, failures - failures_before);
    end
  endfunction

  task automatic lite_reset_race();
    string label;
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    int failures_before;
    $display("master sees the AXI4-Lite outputs %0d ps late, core_rst_n falls %0d ps before the extra edge",
             WIRE_DELAY_PS, RESET_LEAD_PS);

    // AW and W
    label = "(a) AW and W at the extra edge";
    race_write(label, REG_ROW_BASE, 32'h0000_3000, RACE_NONE, response, done);
    race_check_write(label, response, done);
    failures_before = failures;
    race_write(label, REG_ROW_BASE, 32'h0000_5000, RACE_REQUEST, response, done);
    race_check_write(label, response, done);
    race_quiet(label);
    race_reads(label, 32'h0000_5000);
    race_result(label, failures_before);

    // B
    label = "(b) B at the extra edge";
    failures_before = failures;
    race_write(label, REG_ROW_BASE, 32'h0000_6000, RACE_RESPONSE, response, done);
    race_check_write(label, response, done);
    race_quiet(label);
    race_reads(label, 32'h0000_6000);
    race_result(label, failures_before);

    // AR
    label = "(c) AR at the extra edge";
    failures_before = failures;
    race_read(label, REG_ROW_BASE, RACE_REQUEST, data, response, done);
    race_check_read(label, REG_ROW_BASE, data, response, done, 32'h0000_6000);
    race_quiet(label);
    race_reads(label, 32'h0000_6000);
    race_result(label, failures_before);

    // R
    label = "(d) R at the extra edge";
    failures_before = failures;
    race_read(label, REG_ID, RACE_RESPONSE, data, response, done);
    race_check_read(label, REG_ID, data, response, done, ID_VALUE);
    race_quiet(label);
    race_reads(label, 32'h0000_6000);
    race_result(label, failures_before);
  endtask

  // SCAN SHIFT
  localparam int SHIFT_PERIOD_PS = 5000;       // 200 MHz
  localparam int SHIFT_CYCLES = 64;

  int shift_edges;                    // core_clk edges in test mode

  task automatic set_period(input int period);
    period_ps = period;
    high_ps = period / 2;
    low_ps = period - high_ps;
  endtask

  // Shift scrambles every chain flop of a netlist, so both resets follow and the tile is loaded again. The
  // reset hooks of the case name the operations that load it and check a level.
  task automatic scan_shift();
    int functional_period;
    int words [0:3];
    bit found;

    found = 1'b0;
    for (int op = 0; op < op_count; op++) begin
      if (op_word(op, 0) == OP_HOOK && (op_word(op, 1) == HOOK_PORT_RESETS || op_word(op, 1) == HOOK_RESET_TRAFFIC
                                        || op_word(op, 1) == HOOK_RESET_TRANSFERS)) begin
        for (int i = 0; i < 4; i++) begin
          words[i] = op_word(op, 2 + i);
        end
        found = 1'b1;
      end
    end
    if (!found) begin
      fatal($sformatf("case %s has no reset hook to take a tile load and a level from", case_name));
    end

    // into shift
    wait_idle("ahead of scan shift");
    checks_on = 1'b0;
    sink_saved_mode = sink_mode;
    sink_mode = 2;
    functional_period = period_ps;
    @(posedge core_clk);
    #(1ps);
    set_period(SHIFT_PERIOD_PS);
    wait_cycles(2);
    #(1ps);
    shift_edges = 0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (SHIFT_CYCLES) begin
      scan_in = 16'(random_next());
      @(posedge core_clk);
      shift_edges++;
      #(1ps);
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'h0;
    $display("%0d shift cycles of %0d ps", shift_edges, SHIFT_PERIOD_PS);

    // The lite reset is released first, while lite_clk_out is stopped by the core reset.
    wait_cycles(1);
    #(1ps);
    set_period(functional_period);
    wait_cycles(2);
    random_phase();
    assert_resets(RESET_BOTH);
    #(1ps);
    checks_on = 1'b1;
    pulse_resets(RESET_BOTH, 2, 1'b1);
    abort = 1'b0;
    sink_mode = sink_saved_mode;
    held_requests(REG_ROW_BASE, 32'h0060_0000);
    replay(words[0], words[1], words[2], words[3]);
  endtask

  // MAIN
  initial begin
    core_rst_n = 1'b0;
    lite_rst_n = 1'b0;
    fr_tvalid = 1'b0;
    fr_tdata = 64'h0;
    fr_tlast = 1'b0;
    tl_tvalid = 1'b0;
    tl_tdata = 256'h0;
    tl_tlast = 1'b0;
    tl_tdest = 3'h0;
    tl_tuser = 2'h0;
    nf_tready = 1'b0;
    axil_awvalid = 1'b0;
    axil_awaddr = 12'h0;
    axil_wvalid = 1'b0;
    axil_wdata = 32'h0;
    axil_wstrb = 4'h0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = 12'h0;
    axil_rready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;

    failures = 0;
    cycle = 0;
    last_progress = 0;
    checks_on = 1'b0;
    abort = 1'b0;
    lanes = 4;
    fr_pushed = 0;
    fr_sent = 0;
    tl_pushed = 0;
    tl_sent = 0;
    fr_gap = 0;
    tl_gap = 0;
    fr_pause = 1'b0;
    tl_pause = 1'b0;
    fr_flush = 1'b0;
    tl_flush = 1'b0;
    tl_next_first = 1'b1;
    sink_mode = 0;
    sink_saved_mode = 0;
    sink_percent = 100;
    sink_pass = 0;
    level_serial = 0;
    race_winner = 0;
    race_watch = 1'b0;
    together_count = 0;
    feedback_first = 0;
    feedback_active = 1'b0;
    write_busy = 1'b0;
    read_busy = 1'b0;
    transfer_start = -1;
    force_order = -1;
    read_hold = 0;
    resume_watch = 1'b0;
    resume_cycle = 0;
    nf_rate_lowest = 1.0e9;
    burst_first = 0;
    burst_last = 0;
    level_start_cycle = 0;
    core_rise_time = 0;
    lite_rise_time = 0;
    lite_edges_after_release = 0;
    lite_open_cycle = 0;
    core_edges_after_release = 0;
    tl_accept_cycle = 0;
    shift_edges = 0;
    snapshot_cycle = 0;
    player_done = 1'b0;
    lite_reset_count = 0;
    core_reset_bookkeeping(1'b0);
    abort = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9);
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = (random_state ^ 32'(test_name[i])) * 32'h0100_0193;
    end
    if (random_state == 0) begin
      random_state = 1;
    end

    // power-on reset, both released
    wait_cycles(3);
    #(period_ps / 3 * 1ps);
    wait_cycles(CORE_RESET_CYCLES + 2);
    lite_rst_n = 1'b1;
    #(period_ps / 2 * 1ps);
    core_rst_n = 1'b1;
    wait_cycles(2);
    checks_on = 1'b1;

    read_register(REG_CONFIG, lanes);
    lanes = lanes & 32'hF;
    if (lanes < 3 || lanes > 6) begin
      fatal($sformatf("CONFIG.LANES is %0d, outside 3 to 6", lanes));
    end
    $display("LANES %0d, test %s, seed %0d, core_clk %0d ps", lanes, test_name, seed, period_ps);

    case (test_name)
      "workload": begin
        case_name = $sformatf("workload_l%0d", lanes);
        fr_gap_percent = 0;
        tl_gap_percent = 0;
      end
      "random": begin
        case_name = $sformatf("random_%0d", seed);
        fr_gap_percent = 10 + random_below(40);
        tl_gap_percent = 10 + random_below(40);
        sink_mode = 1;
        sink_percent = 40 + random_below(61);
      end
      "resets": begin
        case_name = "resets";
        fr_gap_percent = 20;
        tl_gap_percent = 20;
        sink_mode = 1;
        sink_percent = 70;
      end
      "lite_reset_race": case_name = "";
      "probe", "overlap", "review_levels", "review_control", "review_resets", "errors", "stalls": begin
        case_name = test_name;
        fr_gap_percent = test_name == "probe" || test_name == "overlap" ? 0 : 15;
        tl_gap_percent = test_name == "probe" || test_name == "overlap" ? 0 : 15;
      end
      default: fatal($sformatf("unknown test %s", test_name));
    endcase

    if (test_name == "lite_reset_race") begin
      lite_reset_race();
    end else begin
      load_case(case_name);
      play(0, op_count);
    end
    if (test_name == "resets") begin
      error_window();
      scan_shift();
    end
    if (test_name == "workload") begin
      queued_levels();
      nf_rate();
    end
    wait_idle("end of the run");
    check_counters("end of the run");
    $display("%0d levels and %0d next-frontier vertices since the last core reset", levels_done, vertices_sent);
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
