// Unit test of the engine top logic around the real slices.
`timescale 1ns / 1ps

module engine_tb;

  localparam logic [31:0] END_ID = 32'hFFFF_FFFF;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // CLOCK AND PORTS
  logic         core_clk = 1'b0;
  logic         lite_clk_out;
  logic         core_rst_n = 1'b0;
  logic         lite_rst_n = 1'b0;

  logic         fr_tvalid = 1'b0;
  logic         fr_tready;
  logic [63:0]  fr_tdata = '0;
  logic         fr_tlast = 1'b0;

  logic         tl_tvalid = 1'b0;
  logic         tl_tready;
  logic [255:0] tl_tdata = '0;
  logic         tl_tlast = 1'b0;
  logic [2:0]   tl_tdest = '0;
  logic [1:0]   tl_tuser = '0;

  logic         nf_tvalid;
  logic         nf_tready = 1'b1;
  logic [63:0]  nf_tdata;
  logic         nf_tlast;

  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [11:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  always #0.4715 core_clk = ~core_clk;

  spmv_engine dut (.*);

  // BOOKKEEPING
  int          errors = 0;
  logic [64:0] received [$];
  logic        level_open = 1'b0;      // from the first frontier beat to the END on nf_
  logic        packet_open = 1'b0;     // from the first tile beat to its last beat

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL at %t: %s", $realtime, message);
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #200000;
    $display("FAIL: watchdog");
    $fatal(1, "engine_tb timed out");
  end

  // NEXT-FRONTIER SINK AND PORT RULES
  always @(negedge core_clk) begin
    if (core_rst_n) begin
      check(!(fr_tready && tl_tready), "fr_tready and tl_tready high together");
      check(!(level_open && tl_tready), "tl_tready high while a level is in progress");
      check(!(packet_open && fr_tready), "fr_tready high while a tile packet is in progress");
    end
    if (nf_tvalid && nf_tready) begin
      received.push_back({nf_tlast, nf_tdata});
      if (nf_tlast) begin
        level_open = 1'b0;
      end
    end
  end

  // STREAM DRIVERS
  // Inputs change at falling edges of core_clk, so a ready seen there holds
  // until the rising edge that transfers the beat.
  task automatic send_frontier(input logic [31:0] id, input logic last);
    @(negedge core_clk);
    fr_tvalid = 1'b1;
    fr_tdata = {16'hA5A5, id[15:0], id};
    fr_tlast = last;
    while (!fr_tready) begin
      @(negedge core_clk);
    end
    level_open = 1'b1;
    @(posedge core_clk);
    #0.1;
    fr_tvalid = 1'b0;
  endtask

  task automatic send_tile(input logic [2:0] dest, input logic [1:0] user, input logic [255:0] beat, input logic last);
    @(negedge core_clk);
    tl_tvalid = 1'b1;
    tl_tdata = beat;
    tl_tdest = dest;
    tl_tuser = user;
    tl_tlast = last;
    while (!tl_tready) begin
      @(negedge core_clk);
    end
    packet_open = 1'b1;
    @(posedge core_clk);
    #0.1;
    tl_tvalid = 1'b0;
    if (last) begin
      packet_open = 1'b0;
    end
  endtask

  function automatic logic [63:0] column_entry(input logic [31:0] id, input logic [10:0] pointer, input logic [11:0] count);
    return {9'd0, count, pointer, id};
  endfunction

  // AXI4-LITE MASTER ON LITE_CLK_OUT
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           input int aw_delay, input int w_delay, output logic [1:0] resp);
    bit aw_done = 1'b0;
    bit w_done = 1'b0;
    bit aw_taken;
    bit w_taken;
    int cycle = 0;
    while (!(aw_done && w_done)) begin
      @(negedge lite_clk_out);
      if (!aw_done) begin
        axil_awvalid = cycle >= aw_delay;
        axil_awaddr = addr;
      end
      if (!w_done) begin
        axil_wvalid = cycle >= w_delay;
        axil_wdata = data;
        axil_wstrb = strobe;
      end
      aw_taken = axil_awvalid && axil_awready;
      w_taken = axil_wvalid && axil_wready;
      @(posedge lite_clk_out);
      #0.1;
      if (aw_taken) begin
        aw_done = 1'b1;
        axil_awvalid = 1'b0;
      end
      if (w_taken) begin
        w_done = 1'b1;
        axil_wvalid = 1'b0;
      end
      cycle++;
    end
    @(negedge lite_clk_out);
    axil_bready = 1'b1;
    while (!axil_bvalid) begin
      @(negedge lite_clk_out);
    end
    resp = axil_bresp;
    @(posedge lite_clk_out);
    #0.1;
    axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    @(negedge lite_clk_out);
    axil_arvalid = 1'b1;
    axil_araddr = addr;
    while (!axil_arready) begin
      @(negedge lite_clk_out);
    end
    @(posedge lite_clk_out);
    #0.1;
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
    @(negedge lite_clk_out);
    while (!axil_rvalid) begin
      @(negedge lite_clk_out);
    end
    data = axil_rdata;
    resp = axil_rresp;
    @(posedge lite_clk_out);
    #0.1;
    axil_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input logic [1:0] expected_resp, input string name);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    check(resp == expected_resp, $sformatf("%s read response %0d, expected %0d", name, resp, expected_resp));
    check(data == value, $sformatf("%s read 0x%08h, expected 0x%08h", name, data, value));
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] value, input logic [3:0] strobe,
                              input logic [1:0] expected_resp, input string name);
    logic [1:0] resp;
    axi_write(addr, value, strobe, 0, 0, resp);
    check(resp == expected_resp, $sformatf("%s write response %0d, expected %0d", name, resp, expected_resp));
  endtask

  // TILE CONTENTS
  // Slice 2: column 100 holds rows 5, 9, 200 and column 300 rows 9, 7, with
  // row 200 visited. Slice 5: column 300 holds rows 5, 1. Other slices hold
  // an empty table.
  task automatic load_tile();
    logic [255:0] beat;
    for (int slice = 0; slice < 8; slice++) begin
      beat = {4{column_entry(END_ID, 11'd0, 12'd0)}};
      if (slice == 2) begin
        beat[63:0] = column_entry(32'd100, 11'd0, 12'd3);
        beat[127:64] = column_entry(32'd300, 11'd3, 12'd2);
      end
      if (slice == 5) begin
        beat[63:0] = column_entry(32'd300, 11'd0, 12'd2);
      end
      send_tile(3'(slice), 2'd0, beat, 1'b1);
    end

    beat = '0;
    beat[15:0] = 16'd5;
    beat[31:16] = 16'd9;
    beat[47:32] = 16'd200;
    beat[63:48] = 16'd9;
    beat[79:64] = 16'd7;
    send_tile(3'd2, 2'd1, beat, 1'b1);

    beat = '0;
    beat[15:0] = 16'd5;
    beat[31:16] = 16'd1;
    send_tile(3'd5, 2'd1, beat, 1'b1);

    beat = '0;
    beat[200] = 1'b1;
    send_tile(3'd2, 2'd2, beat, 1'b0);
    send_tile(3'd2, 2'd2, '0, 1'b1);
  endtask

  task automatic send_level(input logic [31:0] ids [$]);
    foreach (ids[index]) begin
      send_frontier(ids[index], 1'b0);
    end
    send_frontier(END_ID, 1'b1);
  endtask

  task automatic wait_level_end();
    int cycles = 0;
    while (level_open && cycles < 2000) begin
      @(negedge core_clk);
      cycles++;
    end
    check(!level_open, "level did not end");
    repeat (4) @(negedge core_clk);
  endtask

  task automatic expect_stream(input logic [31:0] base, input logic [31:0] offsets [$], input logic [31:0] parents [$], input string name);
    logic [64:0] beat;
    check(received.size() == offsets.size() + 1, $sformatf("%s: %0d beats, expected %0d", name, received.size(), offsets.size() + 1));
    foreach (offsets[index]) begin
      if (received.size() != 0) begin
        beat = received.pop_front();
        check(beat == {1'b0, parents[index], base + offsets[index]},
              $sformatf("%s beat %0d: %h, expected vertex 0x%08h parent %0d", name, index, beat, base + offsets[index], parents[index]));
      end
    end
    if (received.size() != 0) begin
      beat = received.pop_front();
      check(beat == {1'b1, 32'd0, END_ID}, $sformatf("%s: last beat %h is not END", name, beat));
    end
    received.delete();
  endtask

  // FULL TILE
  // Every slice gets columns 10, 20 and 30 of eight rows each. Row m of the
  // slice's sequence is (17s + 61m) mod 512, and column c holds m = 4c to
  // 4c+7, so neighbouring columns share four rows and the lower ID wins.
  function automatic logic [8:0] sequence_row(input int slice, input int m);
    return 9'((17 * slice + 61 * m) % 512);
  endfunction

  task automatic load_full_tile();
    logic [255:0] beat;
    for (int slice = 0; slice < 8; slice++) begin
      beat = '0;
      for (int column = 0; column < 3; column++) begin
        beat[64*column +: 64] = column_entry(32'(10 * (column + 1)), 11'(8 * column), 12'd8);
      end
      beat[255:192] = column_entry(END_ID, 11'd0, 12'd0);
      send_tile(3'(slice), 2'd0, beat, 1'b1);

      for (int part = 0; part < 2; part++) begin
        beat = '0;
        for (int index = 0; index < 16; index++) begin
          if (16 * part + index < 24) begin
            beat[16*index +: 16] = {7'd0, sequence_row(slice, 4 * ((16 * part + index) / 8) + (16 * part + index) % 8)};
          end
        end
        send_tile(3'(slice), 2'd1, beat, part == 1);
      end
    end
  endtask

  task automatic expect_full_level(input logic [31:0] base);
    logic [63:0] expected [$];
    logic [31:0] parent;
    logic [64:0] beat;
    for (int slice = 0; slice < 8; slice++) begin
      for (int m = 0; m < 16; m++) begin
        parent = m < 8 ? 32'd10 : (m < 12 ? 32'd20 : 32'd30);
        expected.push_back({parent, base + 32'(8 * sequence_row(slice, m)) + 32'(slice)});
      end
    end
    expected.sort() with (item[31:0]);
    check(received.size() == expected.size() + 1, $sformatf("full level: %0d beats, expected %0d", received.size(), expected.size() + 1));
    foreach (expected[index]) begin
      if (received.size() != 0) begin
        beat = received.pop_front();
        check(beat == {1'b0, expected[index]}, $sformatf("full level beat %0d: %h, expected %h", index, beat, expected[index]));
      end
    end
    if (received.size() != 0) begin
      beat = received.pop_front();
      check(beat[64], "full level does not end with END");
    end
    received.delete();
  endtask

  // RESET CHECKS
  task automatic count_open_delay(output int edges);
    edges = 0;
    while (!(fr_tready || tl_tready) && edges < 100) begin
      @(posedge core_clk);
      #0.1;
      edges++;
    end
  endtask

  // SEQUENCE
  logic [31:0] data;
  logic [1:0]  resp;
  int          edges;
  int          fr_high;
  int          tl_high;
  int          alternations;
  int          stalls = 0;
  logic        fr_before;

  initial begin
    // Reset and port opening
    repeat (10) @(negedge core_clk);
    check(!fr_tready && !tl_tready && !nf_tvalid, "stream handshakes open in reset");
    check(!axil_awready && !axil_wready && !axil_arready, "AXI4-Lite handshakes open in reset");
    lite_rst_n = 1'b1;
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    count_open_delay(edges);
    $display("stream ports open %0d core_clk edges after the core reset release", edges);
    check(edges >= 7, "stream ports open before the last slice has left reset");
    check(edges <= 12, "stream ports stay closed too long");

    // Turn-taking while idle
    fr_high = 0;
    tl_high = 0;
    alternations = 0;
    @(negedge core_clk);
    fr_before = fr_tready;
    repeat (20) begin
      @(negedge core_clk);
      fr_high += int'(fr_tready);
      tl_high += int'(tl_tready);
      alternations += int'(fr_tready != fr_before);
      fr_before = fr_tready;
    end
    check(fr_high == 10 && tl_high == 10 && alternations == 20, "idle readies do not take turns each cycle");

    // Register file
    expect_read(12'h000, 32'h5350_4D56, OKAY, "ID");
    expect_read(12'h003, 32'h5350_4D56, OKAY, "ID with address bits 1:0 set");
    expect_read(12'h004, 32'h0000_0080 | spmv_pkg::LANES, OKAY, "CONFIG");
    expect_read(12'h008, 32'h0, OKAY, "CONTROL");
    expect_read(12'h00C, 32'h0, OKAY, "ROW_BASE after reset");
    expect_read(12'h010, 32'h0, OKAY, "STATUS when idle");
    expect_read(12'h014, 32'h0, OKAY, "ERROR after reset");
    expect_read(12'h024, 32'h0, SLVERR, "unmapped 0x024");
    expect_read(12'h108, 32'h0, SLVERR, "unmapped 0x108");
    expect_read(12'h180, 32'h0, SLVERR, "unmapped 0x180");
    expect_read(12'h174, 32'h0, OKAY, "SPAN[7]");

    expect_write(12'h00C, 32'h0001_0000, 4'hF, OKAY, "ROW_BASE");
    expect_read(12'h00C, 32'h0001_0000, OKAY, "ROW_BASE");
    expect_write(12'h00C, 32'hFFFF_F000, 4'hF, SLVERR, "ROW_BASE above 0xFFFF_E000");
    expect_write(12'h00C, 32'h0002_0001, 4'hF, SLVERR, "ROW_BASE with bits 11:0 set");
    expect_write(12'h00C, 32'h0002_0000, 4'h7, SLVERR, "ROW_BASE with a strobe low");
    expect_write(12'h000, 32'h0000_0000, 4'hF, SLVERR, "ID (read-only)");
    expect_write(12'h110, 32'h0000_0000, 4'hF, SLVERR, "PRODUCTS[1] (read-only)");
    expect_write(12'h02C, 32'h0000_0000, 4'hF, SLVERR, "unmapped 0x02C");
    expect_read(12'h00C, 32'h0001_0000, OKAY, "ROW_BASE after refused writes");
    expect_write(12'h00C, 32'hFFFF_E000, 4'hF, OKAY, "ROW_BASE at 0xFFFF_E000");
    axi_write(12'h00C, 32'h0001_0000, 4'hF, 3, 0, resp);
    check(resp == OKAY, "ROW_BASE write with W ahead of AW");
    axi_write(12'h00C, 32'h0001_0000, 4'hF, 0, 3, resp);
    check(resp == OKAY, "ROW_BASE write with AW ahead of W");
    expect_read(12'h00C, 32'h0001_0000, OKAY, "ROW_BASE after split writes");

    // Tile load with packet errors
    load_tile();
    send_tile(3'd1, 2'd3, '1, 1'b1);
    send_tile(3'd0, 2'd2, '0, 1'b0);
    send_tile(3'd0, 2'd2, '0, 1'b0);
    send_tile(3'd0, 2'd2, '1, 1'b1);
    expect_read(12'h014, 32'h0000_000C, OKAY, "ERROR after tuser 3 and a long bitmap packet");
    expect_write(12'h014, 32'h0000_0004, 4'hF, OKAY, "ERROR clear TL_TARGET");
    expect_read(12'h014, 32'h0000_0008, OKAY, "ERROR after clearing TL_TARGET");
    expect_write(12'h014, 32'h0000_0008, 4'hF, OKAY, "ERROR clear TL_LENGTH");

    // First level, with a lite reset and refused writes while it drains
    nf_tready = 1'b0;
    send_level('{32'd100, 32'd300});
    repeat (40) @(negedge core_clk);
    check(nf_tvalid, "no next-frontier beat offered");
    expect_read(12'h010, 32'h0000_0001, OKAY, "STATUS during a level");
    expect_write(12'h00C, 32'h0005_0000, 4'hF, SLVERR, "ROW_BASE while busy");
    expect_write(12'h008, 32'h0000_0001, 4'hF, SLVERR, "CONTROL while busy");
    @(negedge lite_clk_out);
    lite_rst_n = 1'b0;
    #0.05;
    check(!axil_awready && !axil_wready && !axil_arready, "AXI4-Lite handshakes open in a lite reset");
    repeat (3) @(negedge lite_clk_out);
    lite_rst_n = 1'b1;
    repeat (3) @(negedge lite_clk_out);
    expect_read(12'h00C, 32'h0, OKAY, "ROW_BASE after a lite reset");
    nf_tready = 1'b1;
    wait_level_end();
    expect_stream(32'h0001_0000, '{13, 42, 45, 58, 74}, '{300, 100, 300, 300, 100}, "first level");
    expect_read(12'h018, 32'h0001_0001, OKAY, "LEVELS after the first level");
    expect_read(12'h01C, 32'd5, OKAY, "VERTICES after the first level");
    expect_read(12'h120, 32'd5, OKAY, "PRODUCTS[2]");
    expect_read(12'h150, 32'd2, OKAY, "PRODUCTS[5]");
    axi_read(12'h124, data, resp);
    check(resp == OKAY && data >= 1 && data <= 8, $sformatf("SPAN[2] = %0d", data));
    axi_read(12'h020, data, resp);
    check(data[11:8] >= 4'd5 && data[11:8] <= 4'd6, $sformatf("FIRST_CYCLES of slice 2 = %0d", data[11:8]));

    // Second level sees every row visited
    send_level('{32'd100, 32'd300});
    wait_level_end();
    expect_stream(32'h0, '{}, '{}, "second level");

    // Clear and a new base, then the first level again
    expect_write(12'h00C, 32'h0002_0000, 4'hF, OKAY, "ROW_BASE when idle");
    expect_write(12'h008, 32'h0000_0001, 4'hF, OKAY, "CONTROL.CLEAR");
    send_level('{32'd100, 32'd300});
    wait_level_end();
    expect_stream(32'h0002_0000, '{13, 42, 45, 58, 74, 1602}, '{300, 100, 300, 300, 100, 100}, "level after CLEAR");

    // Order error still ends the level
    send_level('{32'd300, 32'd100});
    wait_level_end();
    check(received.size() >= 1 && received[$][64], "level with an order error did not end");
    received.delete();
    expect_read(12'h014, 32'h0000_0001, OKAY, "ERROR after a descending frontier");

    // Slice error and an END beat without tlast
    send_tile(3'd0, 2'd0, {{3{column_entry(END_ID, 11'd0, 12'd0)}}, column_entry(32'd500, 11'd0, 12'd0)}, 1'b1);
    send_level('{32'd500});
    wait_level_end();
    expect_stream(32'h0002_0000, '{}, '{}, "level on a column of count 0");
    send_frontier(END_ID, 1'b0);
    wait_level_end();
    expect_stream(32'h0002_0000, '{}, '{}, "END beat without tlast");
    expect_read(12'h014, 32'h0000_0013, OKAY, "ERROR after a slice error and a missing tlast");

    // Every slice busy, with a stalling sink
    expect_write(12'h008, 32'h0000_0001, 4'hF, OKAY, "CONTROL.CLEAR before the full tile");
    load_full_tile();
    fork
      send_level('{32'd10, 32'd20, 32'd30});
      begin
        wait (level_open);
        while (level_open) begin
          @(negedge core_clk);
          stalls += int'(!nf_tready);
          nf_tready = ($urandom % 3) != 0;
        end
        nf_tready = 1'b1;
      end
    join
    wait_level_end();
    $display("full level: %0d beats received, %0d sink stall cycles", received.size(), stalls);
    check(stalls > 20, "the sink did not stall");
    expect_full_level(32'h0002_0000);

    // Core reset in mid-level
    nf_tready = 1'b0;
    send_level('{32'd100});
    repeat (30) @(negedge core_clk);
    check(nf_tvalid, "no next-frontier beat offered before the core reset");
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    #0.01;
    check(!nf_tvalid && !fr_tready && !tl_tready, "stream handshakes not closed at once by the core reset");
    check(!axil_awready && !axil_wready && !axil_arready, "AXI4-Lite handshakes not closed at once by the core reset");
    level_open = 1'b0;
    repeat (8) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    nf_tready = 1'b1;
    count_open_delay(edges);
    check(edges >= 7 && edges <= 12, $sformatf("stream ports open %0d edges after a core reset", edges));
    expect_read(12'h00C, 32'h0002_0000, OKAY, "ROW_BASE kept through a core reset");
    expect_read(12'h014, 32'h0000_0013, OKAY, "ERROR kept through a core reset");
    expect_read(12'h018, 32'h0, OKAY, "LEVELS cleared by a core reset");
    check(received.size() == 0, "beats sent after a core reset");
    check(scan_out == 16'd0, "scan_out not 0 in functional mode");

    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "engine_tb failed");
    end
  end

endmodule
