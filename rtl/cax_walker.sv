// Reference walker.
// Reference beats wait in a two-entry skid buffer, and each one is expanded
// into its placements, row by row with x fastest, by adding the pitch. The
// first placement of a reference is offered straight from the head of the
// skid buffer, with its directory entry read in the same cycle, so the
// context unit can start on it one cycle after the beat was accepted. The
// later placements come from the current-reference register, which always
// holds the position of the next placement to offer.
module cax_walker (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,

  // Reserved bits of the beat are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]     ref_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             ref_tvalid,
  output logic             ref_tready,

  input  logic             cfg_enable,
  input  logic             cfg_landed,

  input  logic [64*15-1:0] dir_table,
  input  logic             tables_changed,

  output logic             plc_valid,
  input  logic             plc_ready,
  output logic [23:0]      plc_x,
  output logic [23:0]      plc_y,
  output logic [5:0]       plc_cell,
  output logic [8:0]       plc_base,
  output logic [5:0]       plc_count,
  output logic             plc_last,
  output logic             plc_stale,

  output logic             walker_busy
);

  typedef struct packed {
    logic [7:0]  count_y;
    logic [7:0]  count_x;
    logic [15:0] pitch_y;
    logic [15:0] pitch_x;
    logic [23:0] origin_y;
    logic [23:0] origin_x;
    logic [5:0]  cell_id;
  } reference_t;

  reference_t incoming;
  reference_t head;
  reference_t tail;
  logic [1:0] entry_valid;
  logic       push;
  logic       pop;
  logic       head_load;
  logic       tail_load;
  logic       head_valid_next;
  logic       tail_valid_next;

  logic        current_active;
  logic [5:0]  current_cell;
  logic [8:0]  current_base;
  logic [5:0]  current_count;
  logic [15:0] current_pitch_x;
  logic [15:0] current_pitch_y;
  logic [7:0]  current_count_x;
  logic [23:0] current_row_x;
  logic [23:0] current_x;
  logic [23:0] current_y;
  logic [7:0]  columns_left;
  logic [7:0]  rows_left;
  logic        current_stale;

  logic [14:0] directory_entry;
  logic        advance;
  logic [15:0] offer_pitch_x;
  logic [15:0] offer_pitch_y;
  logic [7:0]  offer_count_x;
  logic [23:0] offer_row_x;
  logic [7:0]  offer_columns_left;
  logic [7:0]  offer_rows_left;
  logic [23:0] stepped_x;
  logic [23:0] stepped_y;

  // Skid buffer, head always in the first entry
  assign incoming = {ref_tdata[103:8], ref_tdata[5:0]};
  assign push = ref_tvalid & ref_tready;
  assign advance = plc_valid & plc_ready;
  assign pop = advance & ~current_active;

  assign head_load = (pop & entry_valid[1]) | (push & (~entry_valid[0] | pop));
  assign tail_load = push & entry_valid[0] & ~pop;
  assign head_valid_next = (entry_valid[0] & ~pop) | entry_valid[1] | push;
  assign tail_valid_next = (entry_valid[1] & ~pop) | tail_load;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= entry_valid[1] ? tail : incoming;
    end
    if (tail_load) begin
      tail <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= {tail_valid_next, head_valid_next};
    end
  end

  // Port register, cleared a cycle ahead of the logic behind it
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ref_tready <= 1'b0;
    end else begin
      ref_tready <= ~tail_valid_next & cfg_enable & cfg_landed;
    end
  end

  // Offered placement
  assign directory_entry = dir_table[15*head.cell_id +: 15];

  assign plc_valid = current_active | entry_valid[0];
  assign plc_x = current_active ? current_x : head.origin_x;
  assign plc_y = current_active ? current_y : head.origin_y;
  assign plc_cell = current_active ? current_cell : head.cell_id;
  assign plc_base = current_active ? current_base : directory_entry[8:0];
  assign plc_count = current_active ? current_count : directory_entry[14:9];
  assign plc_stale = current_active & current_stale;

  assign offer_pitch_x = current_active ? current_pitch_x : head.pitch_x;
  assign offer_pitch_y = current_active ? current_pitch_y : head.pitch_y;
  assign offer_count_x = current_active ? current_count_x : head.count_x;
  assign offer_row_x = current_active ? current_row_x : head.origin_x;
  assign offer_columns_left = current_active ? columns_left : head.count_x;
  assign offer_rows_left = current_active ? rows_left : head.count_y;

  assign plc_last = (offer_columns_left == 8'd0) & (offer_rows_left == 8'd0);

  // Next placement
  assign stepped_x = plc_x + 24'(offer_pitch_x);
  assign stepped_y = plc_y + 24'(offer_pitch_y);

  always_ff @(posedge clk) begin
    if (pop) begin
      current_cell <= head.cell_id;
      current_base <= directory_entry[8:0];
      current_count <= directory_entry[14:9];
      current_pitch_x <= head.pitch_x;
      current_pitch_y <= head.pitch_y;
      current_count_x <= head.count_x;
      current_row_x <= head.origin_x;
    end
    if (advance & ~plc_last) begin
      if (offer_columns_left != 8'd0) begin
        current_x <= stepped_x;
        current_y <= plc_y;
        columns_left <= offer_columns_left - 8'd1;
        rows_left <= offer_rows_left;
      end else begin
        current_x <= offer_row_x;
        current_y <= stepped_y;
        columns_left <= offer_count_x;
        rows_left <= offer_rows_left - 8'd1;
      end
    end
  end

  // A table write while a reference is current makes all its later placements stale.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_active <= 1'b0;
      current_stale <= 1'b0;
    end else begin
      if (advance) begin
        current_active <= ~plc_last;
      end
      if (pop) begin
        current_stale <= tables_changed;
      end else begin
        current_stale <= current_stale | tables_changed;
      end
    end
  end

  assign walker_busy = current_active | entry_valid[0];

endmodule
