// Tile FIFO and the writes of tile-load packets into the slice memories.
module slice_tile_load (
  input  logic             clk,
  input  logic             rst_n,

  // TILE BEATS
  input  logic             in_valid,
  input  logic [255:0]     in_data,
  input  logic [1:0]       in_target,
  input  logic             in_last,
  output logic             credit,

  // COLUMN TABLE
  output logic             table_write,
  output logic [7:0]       table_addr,
  output logic [31:0]      table_id_data,
  output logic [31:0]      table_info_data,

  // ROW-INDEX STORE
  output logic             row_write,
  output logic [6:0]       row_addr,
  output logic [3:0][63:0] row_data,

  // VISITED BITMAP
  output logic             bm_load_valid,
  output logic             bm_load_half,
  output logic [255:0]     bm_load_data,

  output logic             busy
);

  localparam logic [1:0] TARGET_TABLE = 2'd0;
  localparam logic [1:0] TARGET_ROWS = 2'd1;
  localparam logic [1:0] TARGET_BITMAP = 2'd2;

  logic         head_valid;
  logic [258:0] head_data;
  logic [255:0] beat_data;
  logic [1:0]   beat_target;
  logic         beat_last;
  logic         pop;
  logic [7:0]   beat;            // beat number in the packet, stops at 128
  logic [1:0]   part;            // table entry within the beat
  logic [63:0]  table_entry;
  logic [8:0]   unused_entry_bits;

  // TILE FIFO
  slice_fifo #(
    .WIDTH (259),
    .DEPTH (4)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (in_valid),
    .push_data  ({in_last, in_target, in_data}),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  assign beat_last = head_data[258];
  assign beat_target = head_data[257:256];
  assign beat_data = head_data[255:0];

  // WRITE ENABLES
  // Beats past the end of a memory are popped without a write.
  assign table_write = head_valid && (beat_target == TARGET_TABLE) && (beat < 8'd64);
  assign row_write = head_valid && (beat_target == TARGET_ROWS) && !beat[7];
  assign bm_load_valid = head_valid && (beat_target == TARGET_BITMAP) && (beat < 8'd2);

  // A table beat is written one entry a cycle and popped with its fourth entry
  assign pop = head_valid && (!table_write || (part == 2'd3));

  // COLUMN TABLE
  assign table_entry = beat_data[64 * part +: 64];
  assign table_addr = {beat[5:0], part};
  assign table_id_data = table_entry[31:0];
  assign table_info_data = {9'd0, table_entry[54:32]};
  assign unused_entry_bits = table_entry[63:55];

  // ROW-INDEX STORE
  assign row_addr = beat[6:0];
  assign row_data = beat_data;

  // VISITED BITMAP
  assign bm_load_half = beat[0];
  assign bm_load_data = beat_data;

  // PACKET POSITION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      part <= '0;
    end else begin
      if (pop) begin
        part <= '0;
      end else if (table_write) begin
        part <= part + 1'b1;
      end

      if (pop && beat_last) begin
        beat <= '0;
      end else if (pop && !beat[7]) begin
        beat <= beat + 1'b1;
      end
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

  assign busy = head_valid;

endmodule
