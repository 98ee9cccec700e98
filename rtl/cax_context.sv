// Context unit.
// Each placement gets its tile in the density window, four window reads in
// consecutive cycles and a key made of its cell and the nine quantized taps
// around it, and the CRC-32C of the key picks the cache set. The first word
// read is the one that holds the placement's own tile, because its address
// comes straight out of the tile computation. A placement is taken only
// while the key register is empty, which makes sure that the key of the
// placement before is formed before the new read data overwrites its words.
module cax_context (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [23:0] cfg_window_x,
  input  logic [23:0] cfg_window_y,
  input  logic [3:0]  cfg_tile_shift,
  input  logic        tables_changed,

  input  logic        plc_valid,
  output logic        plc_ready,
  input  logic [23:0] plc_x,
  input  logic [23:0] plc_y,
  input  logic [5:0]  plc_cell,
  input  logic [8:0]  plc_base,
  input  logic [5:0]  plc_count,
  input  logic        plc_last,
  input  logic        plc_stale,

  input  logic        density_load,
  input  logic [7:0]  density_load_address,
  input  logic [31:0] density_load_data,

  output logic        density_enable,
  output logic        density_write_enable,
  output logic [7:0]  density_address,
  output logic [31:0] density_write_data,
  input  logic [31:0] density_read_data,

  output logic        key_valid,
  input  logic        key_ready,
  output logic [59:0] key_value,
  output logic [5:0]  key_set,
  output logic [23:0] key_x,
  output logic [23:0] key_y,
  output logic [8:0]  key_base,
  output logic [5:0]  key_count,
  output logic        key_last,
  output logic        key_stale,

  output logic        error_outside,
  output logic        context_busy
);

  // CRC-32C state after a 64-bit word, fed least significant bit first
  function automatic logic [31:0] crc32c_word(input logic [63:0] data, input logic [31:0] start);
    logic [31:0] crc;
    crc = start;
    for (int i = 0; i < 64; i++) begin
      if (crc[0] ^ data[i]) begin
        crc = (crc >> 1) ^ 32'h82F63B78;
      end else begin
        crc = crc >> 1;
      end
    end
    return crc;
  endfunction

  // Key bits that feed each set bit, set bit b in bits 60b+59:60b
  function automatic logic [6*60-1:0] set_masks();
    logic [31:0] column;
    for (int i = 0; i < 60; i++) begin
      column = crc32c_word(64'd1 << i, 32'h0);
      for (int b = 0; b < 6; b++) begin
        set_masks[60*b+i] = column[b];
      end
    end
  endfunction

  localparam logic [6*60-1:0] SET_MASK = set_masks();

  // CRC of the all-zero key, initial value and final inversion included
  localparam logic [31:0] SET_CONSTANT = crc32c_word(64'd0, 32'hFFFFFFFF) ^ 32'hFFFFFFFF;

  logic        accept;
  logic [24:0] column_offset;
  logic [24:0] row_offset;
  logic [24:0] column_first;
  logic [24:0] row_first;

  logic        tile_valid;
  logic [1:0]  tile_read;
  logic [23:0] tile_x;
  logic [23:0] tile_y;
  logic [5:0]  tile_cell;
  logic [8:0]  tile_base;
  logic [5:0]  tile_count;
  logic        tile_last;
  logic        tile_stale;
  logic [24:0] tile_column;
  logic [24:0] tile_row;

  logic        tile_issue;
  logic        tile_done;
  logic [23:0] own_column;
  logic [23:0] own_row;
  logic [23:0] neighbour_column;
  logic [23:0] neighbour_row;
  logic        own_column_inside;
  logic        own_row_inside;
  logic        neighbour_column_inside;
  logic        neighbour_row_inside;
  logic [7:0]  tile_address;

  logic        read_pending;
  logic [1:0]  read_index;
  logic [3:0]  capture_word;
  logic [31:0] word [4];

  logic        gather_valid;
  logic        gather_complete;
  logic [23:0] gather_x;
  logic [23:0] gather_y;
  logic [5:0]  gather_cell;
  logic [8:0]  gather_base;
  logic [5:0]  gather_count;
  logic        gather_last;
  logic        gather_stale;
  logic [3:0]  gather_inside;
  logic        gather_column_odd;
  logic        gather_row_odd;
  logic        gather_outside;

  logic        key_load;
  logic [31:0] masked_word [4];
  logic [5:0]  tap_density [9];
  logic [59:0] key_next;
  logic [5:0]  set_next;

  // Tile of the offered placement
  assign plc_ready = ~tile_valid & ~density_load & ~key_valid;
  assign accept = plc_valid & plc_ready;

  assign column_offset = {1'b0, plc_x} - {1'b0, cfg_window_x};
  assign row_offset = {1'b0, plc_y} - {1'b0, cfg_window_y};
  assign column_first = $signed(column_offset) >>> cfg_tile_shift;
  assign row_first = $signed(row_offset) >>> cfg_tile_shift;

  always_ff @(posedge clk) begin
    if (accept) begin
      tile_x <= plc_x;
      tile_y <= plc_y;
      tile_cell <= plc_cell;
      tile_base <= plc_base;
      tile_count <= plc_count;
      tile_last <= plc_last;
      tile_column <= column_first;
      tile_row <= row_first;
    end
  end

  // Remaining three reads
  assign tile_issue = tile_valid & ~density_load;
  assign tile_done = tile_issue & (tile_read == 2'd3);

  assign own_column = tile_column[24:1];
  assign own_row = tile_row[24:1];
  assign neighbour_column = tile_column[0] ? own_column + 24'd1 : own_column - 24'd1;
  assign neighbour_row = tile_row[0] ? own_row + 24'd1 : own_row - 24'd1;
  assign own_column_inside = own_column[23:4] == 20'd0;
  assign own_row_inside = own_row[23:4] == 20'd0;
  assign neighbour_column_inside = neighbour_column[23:4] == 20'd0;
  assign neighbour_row_inside = neighbour_row[23:4] == 20'd0;

  assign tile_address = {tile_read == 2'd1 ? own_row[3:0] : neighbour_row[3:0],
                         tile_read == 2'd2 ? own_column[3:0] : neighbour_column[3:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
      tile_read <= 2'd0;
    end else begin
      if (accept) begin
        tile_valid <= 1'b1;
        tile_read <= 2'd1;
      end else if (tile_issue) begin
        tile_valid <= ~tile_done;
        tile_read <= tile_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      tile_stale <= plc_stale | tables_changed;
    end else begin
      tile_stale <= tile_stale | tables_changed;
    end
  end

  // Window port. A chain write takes the port and the read waits a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      density_enable <= 1'b0;
      density_write_enable <= 1'b0;
      read_pending <= 1'b0;
      capture_word <= 4'd0;
    end else begin
      density_enable <= density_load | accept | tile_issue;
      density_write_enable <= density_load;
      read_pending <= accept | tile_issue;
      capture_word <= read_pending ? 4'd1 << read_index : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (density_load) begin
      density_address <= density_load_address;
      density_write_data <= density_load_data;
    end else if (accept) begin
      density_address <= {row_first[4:1], column_first[4:1]};
    end else if (tile_issue) begin
      density_address <= tile_address;
    end
    if (accept) begin
      read_index <= 2'd0;
    end else if (tile_issue) begin
      read_index <= tile_read;
    end
  end

  // Window words: own, column neighbour, row neighbour, diagonal
  for (genvar k = 0; k < 4; k++) begin : g_word
    always_ff @(posedge clk) begin
      if (capture_word[k]) begin
        word[k] <= density_read_data;
      end
    end
  end

  // Gather stage, holds the placement until its last word is in
  always_ff @(posedge clk) begin
    if (tile_done) begin
      gather_x <= tile_x;
      gather_y <= tile_y;
      gather_cell <= tile_cell;
      gather_base <= tile_base;
      gather_count <= tile_count;
      gather_last <= tile_last;
      gather_inside <= {neighbour_row_inside & neighbour_column_inside,
                        neighbour_row_inside & own_column_inside,
                        own_row_inside & neighbour_column_inside,
                        own_row_inside & own_column_inside};
      gather_column_odd <= tile_column[0];
      gather_row_odd <= tile_row[0];
      gather_outside <= ~(own_row_inside & own_column_inside);
    end
  end

  always_ff @(posedge clk) begin
    if (tile_done) begin
      gather_stale <= tile_stale | tables_changed;
    end else begin
      gather_stale <= gather_stale | tables_changed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
      gather_complete <= 1'b0;
    end else begin
      if (tile_done) begin
        gather_valid <= 1'b1;
      end else if (key_load) begin
        gather_valid <= 1'b0;
      end
      if (tile_done) begin
        gather_complete <= 1'b0;
      end else if (capture_word[3]) begin
        gather_complete <= 1'b1;
      end
    end
  end

  // Taps. Words outside the window read as zero. An odd tile column has its
  // left neighbour in its own word and its right one in the next word, an
  // even column the other way round, and rows likewise.
  for (genvar k = 0; k < 4; k++) begin : g_mask
    assign masked_word[k] = gather_inside[k] ? word[k] : 32'd0;
  end

  for (genvar t = 0; t < 9; t++) begin : g_tap
    localparam int DX = t % 3 - 1;
    localparam int DY = t / 3 - 1;
    logic        column_neighbour;
    logic        row_neighbour;
    logic        column_byte;
    logic        row_byte;
    logic [31:0] tap_word;

    assign column_neighbour = gather_column_odd ? DX == 1 : DX == -1;
    assign row_neighbour = gather_row_odd ? DY == 1 : DY == -1;
    assign column_byte = gather_column_odd ^ (DX != 0);
    assign row_byte = gather_row_odd ^ (DY != 0);
    assign tap_word = masked_word[{row_neighbour, column_neighbour}];
    assign tap_density[t] = tap_word[8*{row_byte, column_byte} + 2 +: 6];
  end

  // Key and set
  assign key_next = {gather_cell,
                     tap_density[0], tap_density[1], tap_density[2],
                     tap_density[3], tap_density[4], tap_density[5],
                     tap_density[6], tap_density[7], tap_density[8]};

  for (genvar b = 0; b < 6; b++) begin : g_set
    assign set_next[b] = ^(key_next & SET_MASK[60*b +: 60]) ^ SET_CONSTANT[b];
  end

  assign key_load = gather_valid & gather_complete & ~key_valid;

  always_ff @(posedge clk) begin
    if (key_load) begin
      key_value <= key_next;
      key_set <= set_next;
      key_x <= gather_x;
      key_y <= gather_y;
      key_base <= gather_base;
      key_count <= gather_count;
      key_last <= gather_last;
    end
  end

  always_ff @(posedge clk) begin
    if (key_load) begin
      key_stale <= gather_stale | tables_changed;
    end else begin
      key_stale <= key_stale | tables_changed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
      error_outside <= 1'b0;
    end else begin
      if (key_load) begin
        key_valid <= 1'b1;
      end else if (key_ready) begin
        key_valid <= 1'b0;
      end
      error_outside <= key_load & gather_outside;
    end
  end

  assign context_busy = tile_valid | gather_valid | key_valid;

endmodule
