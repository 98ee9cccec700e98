// Load chain.
// Every chain word is registered at the west edge and again at the east edge
// and leaves unchanged two cycles after it arrived. Neither stage has a
// reset, so a core reset of this instance never cuts the chain for the ones
// to the east. The decoder follows the bursts for this stripe and for stripe
// 15 in the west register and turns their data words into writes one cycle
// later. Shot-table and window writes go to the units that own those SRAMs,
// and the directory, weights and correction table are flops here, each word
// behind a clock gate that opens only for a write into it.
module cax_chain (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [70:0]      chain_in,
  output logic [70:0]      chain_out,

  input  logic             cfg_landed,
  input  logic [3:0]       cfg_stripe,
  input  logic             core_busy,

  output logic [64*15-1:0] dir_table,
  output logic [4*9*8-1:0] weight_table,
  output logic [64*10-1:0] corr_table,
  output logic             tables_changed,

  output logic             density_load,
  output logic [7:0]       density_load_address,
  output logic [31:0]      density_load_data,
  output logic [1:0]       shot_load,
  output logic [7:0]       shot_load_address,
  output logic [63:0]      shot_load_data,

  output logic             error_busy_load,
  output logic             error_bad_table,
  output logic             error_chain_early
);

  localparam logic [2:0] TABLE_SHOT = 3'd0;
  localparam logic [2:0] TABLE_DIRECTORY = 3'd1;
  localparam logic [2:0] TABLE_DENSITY = 3'd2;
  localparam logic [2:0] TABLE_WEIGHTS = 3'd3;
  localparam logic [2:0] TABLE_CORRECTION = 3'd4;
  localparam logic [3:0] STRIPE_ALL = 4'd15;

  // Address mask of a table, which sets its size
  function automatic logic [8:0] table_mask(input logic [2:0] table_id);
    case (table_id)
      TABLE_SHOT: return 9'h1FF;
      TABLE_DENSITY: return 9'h0FF;
      default: return 9'h03F;
    endcase
  endfunction

  logic [70:0] chain_west;
  logic [70:0] chain_east;

  logic        word_valid;
  logic        word_header;
  logic        word_last;
  logic [3:0]  word_stripe;
  logic [63:0] word_payload;
  logic        word_taken;
  logic [3:0]  header_table;
  logic        header_good;
  logic        data_write;

  logic        burst_open;
  logic [2:0]  burst_table;
  logic [8:0]  burst_address;

  logic        directory_write;
  logic        weight_write;
  logic        correction_write;
  logic [8:0]  load_address;
  logic [63:0] load_data;

  // Chain registers, no reset
  always_ff @(posedge clk) begin
    chain_west <= chain_in;
    chain_east <= chain_west;
  end

  assign chain_out = chain_east;

  // Decoder
  assign word_valid = chain_west[70];
  assign word_header = chain_west[69];
  assign word_last = chain_west[68];
  assign word_stripe = chain_west[67:64];
  assign word_payload = chain_west[63:0];

  assign word_taken = word_valid & cfg_landed & ((word_stripe == cfg_stripe) | (word_stripe == STRIPE_ALL));
  assign header_table = word_payload[63:60];
  assign header_good = header_table <= {1'b0, TABLE_CORRECTION};
  assign data_write = word_taken & ~word_header & burst_open;

  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_landed) begin
      burst_open <= 1'b0;
    end else if (word_taken && word_header) begin
      burst_open <= header_good & ~word_last;
    end else if (data_write && word_last) begin
      burst_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_taken && word_header) begin
      burst_table <= header_table[2:0];
      burst_address <= word_payload[8:0] & table_mask(header_table[2:0]);
    end else if (data_write) begin
      burst_address <= (burst_address + 9'd1) & table_mask(burst_table);
    end
  end

  // Write requests, one cycle after the decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shot_load <= 2'b00;
      density_load <= 1'b0;
      directory_write <= 1'b0;
      weight_write <= 1'b0;
      correction_write <= 1'b0;
      tables_changed <= 1'b0;
      error_busy_load <= 1'b0;
      error_bad_table <= 1'b0;
      error_chain_early <= 1'b0;
    end else begin
      // An even word with pad_copy set also goes into the bank-1 slot behind it.
      if (data_write && burst_table == TABLE_SHOT) begin
        shot_load <= burst_address[0] ? 2'b10 : {word_payload[63], 1'b1};
      end else begin
        shot_load <= 2'b00;
      end
      density_load <= data_write & (burst_table == TABLE_DENSITY);
      directory_write <= data_write & (burst_table == TABLE_DIRECTORY);
      weight_write <= data_write & (burst_table == TABLE_WEIGHTS) & (burst_address[3:0] < 4'd9);
      correction_write <= data_write & (burst_table == TABLE_CORRECTION);
      // Weight words for taps 9 to 15 are dropped but still count as a change.
      tables_changed <= data_write & (burst_table != TABLE_DENSITY);
      error_busy_load <= data_write & core_busy;
      error_bad_table <= word_taken & word_header & ~header_good;
      error_chain_early <= word_valid & ~cfg_landed;
    end
  end

  always_ff @(posedge clk) begin
    if (data_write) begin
      load_address <= burst_address;
      load_data <= word_payload;
    end
  end

  assign shot_load_address = load_address[8:1];
  assign shot_load_data = load_data;
  assign density_load_address = load_address[7:0];
  assign density_load_data = load_data[31:0];

  // Directory, base bit 0 is not stored
  for (genvar k = 0; k < 64; k++) begin : g_directory
    logic        row_clock;
    logic [13:0] row;

    cax_clock_gate u_gate (
      .clk       (clk),
      .enable    (directory_write & (load_address[5:0] == 6'(k))),
      .scan_en   (scan_en),
      .gated_clk (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row <= {load_data[21:16], load_data[8:1]};
    end

    assign dir_table[15*k +: 15] = {row, 1'b0};
  end

  // Weights, class c and tap t at address 16c + t
  for (genvar k = 0; k < 36; k++) begin : g_weight
    logic       row_clock;
    logic [7:0] row;

    cax_clock_gate u_gate (
      .clk       (clk),
      .enable    (weight_write & (load_address[5:4] == 2'(k / 9)) & (load_address[3:0] == 4'(k % 9))),
      .scan_en   (scan_en),
      .gated_clk (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row <= load_data[7:0];
    end

    assign weight_table[8*k +: 8] = row;
  end

  // Correction table
  for (genvar k = 0; k < 64; k++) begin : g_correction
    logic       row_clock;
    logic [9:0] row;

    cax_clock_gate u_gate (
      .clk       (clk),
      .enable    (correction_write & (load_address[5:0] == 6'(k))),
      .scan_en   (scan_en),
      .gated_clk (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row <= load_data[9:0];
    end

    assign corr_table[10*k +: 10] = row;
  end

endmodule
