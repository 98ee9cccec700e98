// AHB-Lite slave with the control and status registers, in hclk. Every access
// completes with zero wait states and an OKAY response. The address phase is
// decoded into registers, a write takes its data in the data phase, and read
// data is registered at the end of the address phase from the values that
// the registers will hold, so a read right after a write sees the new value.
module cax_ahb (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        hport_rst_n,

  // Only word accesses are meant, so the size, the byte address and the
  // unused upper data bits are ignored.
  // verilator lint_off UNUSEDSIGNAL
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  // verilator lint_on UNUSEDSIGNAL
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // configuration towards cax_cdc
  output logic        ctrl_enable,
  output logic [3:0]  stripe,
  output logic [23:0] window_x,
  output logic [23:0] window_y,
  output logic [3:0]  tile_shift,
  output logic        config_written,
  output logic        flush_written,

  // status from cax_cdc
  input  logic        core_in_reset,
  input  logic        core_ready,
  input  logic        snapshot_busy,
  input  logic        snapshot_enable,
  input  logic [3:0]  snapshot_stripe,
  input  logic [3:0]  snapshot_tile_shift,
  input  logic [31:0] snapshot_hits,
  input  logic [31:0] snapshot_misses,
  input  logic [31:0] snapshot_shots,
  input  logic [3:0]  errors_arrived
);

  // word index of each register
  localparam logic [9:0] INDEX_CTRL        = 10'd0;
  localparam logic [9:0] INDEX_STRIPE      = 10'd1;
  localparam logic [9:0] INDEX_WINDOW_X    = 10'd2;
  localparam logic [9:0] INDEX_WINDOW_Y    = 10'd3;
  localparam logic [9:0] INDEX_TILE_SHIFT  = 10'd4;
  localparam logic [9:0] INDEX_STATUS      = 10'd5;
  localparam logic [9:0] INDEX_ERRORS      = 10'd6;
  localparam logic [9:0] INDEX_CORE_CONFIG = 10'd7;
  localparam logic [9:0] INDEX_HITS        = 10'd8;
  localparam logic [9:0] INDEX_MISSES      = 10'd9;
  localparam logic [9:0] INDEX_SHOTS       = 10'd10;

  logic        access;
  logic        write_access;
  logic [9:0]  index;
  logic        write_ctrl;
  logic        write_stripe;
  logic        write_window_x;
  logic        write_window_y;
  logic        write_tile_shift;
  logic        write_errors;
  logic        enable_next;
  logic [3:0]  stripe_next;
  logic [23:0] window_x_next;
  logic [23:0] window_y_next;
  logic [3:0]  tile_shift_next;
  logic [3:0]  errors;
  logic [3:0]  errors_next;
  logic [31:0] read_value;

  // address phase
  assign access = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign write_access = access & ahb_hwrite;
  assign index = ahb_haddr[11:2];

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      write_ctrl <= 1'b0;
      write_stripe <= 1'b0;
      write_window_x <= 1'b0;
      write_window_y <= 1'b0;
      write_tile_shift <= 1'b0;
      write_errors <= 1'b0;
    end else begin
      write_ctrl <= write_access & (index == INDEX_CTRL);
      write_stripe <= write_access & (index == INDEX_STRIPE);
      write_window_x <= write_access & (index == INDEX_WINDOW_X);
      write_window_y <= write_access & (index == INDEX_WINDOW_Y);
      write_tile_shift <= write_access & (index == INDEX_TILE_SHIFT);
      write_errors <= write_access & (index == INDEX_ERRORS);
    end
  end

  // data phase
  assign enable_next = write_ctrl ? ahb_hwdata[0] : ctrl_enable;
  assign stripe_next = write_stripe ? ahb_hwdata[3:0] : stripe;
  assign window_x_next = write_window_x ? ahb_hwdata[23:0] : window_x;
  assign window_y_next = write_window_y ? ahb_hwdata[23:0] : window_y;
  assign tile_shift_next = write_tile_shift ? ahb_hwdata[3:0] : tile_shift;

  // An error event arriving in the cycle of a clear is kept.
  assign errors_next = (errors & ~(ahb_hwdata[3:0] & {4{write_errors}})) | errors_arrived;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      ctrl_enable <= 1'b0;
      stripe <= 4'd0;
      window_x <= 24'd0;
      window_y <= 24'd0;
      tile_shift <= 4'd0;
      errors <= 4'd0;
    end else begin
      ctrl_enable <= enable_next;
      stripe <= stripe_next;
      window_x <= window_x_next;
      window_y <= window_y_next;
      tile_shift <= tile_shift_next;
      errors <= errors_next;
    end
  end

  assign config_written = write_ctrl | write_stripe | write_window_x | write_window_y | write_tile_shift;
  assign flush_written = write_ctrl & ahb_hwdata[1];

  // read data
  always_comb begin
    read_value = 32'd0;
    case (index)
      INDEX_CTRL:        read_value[0] = enable_next;
      INDEX_STRIPE:      read_value[3:0] = stripe_next;
      INDEX_WINDOW_X:    read_value[23:0] = window_x_next;
      INDEX_WINDOW_Y:    read_value[23:0] = window_y_next;
      INDEX_TILE_SHIFT:  read_value[3:0] = tile_shift_next;
      INDEX_STATUS:      read_value[2:0] = {snapshot_busy, core_ready, core_in_reset};
      INDEX_ERRORS:      read_value[3:0] = errors_next;
      INDEX_CORE_CONFIG: read_value[11:0] = {snapshot_tile_shift, snapshot_stripe, 3'b000, snapshot_enable};
      INDEX_HITS:        read_value = snapshot_hits;
      INDEX_MISSES:      read_value = snapshot_misses;
      INDEX_SHOTS:       read_value = snapshot_shots;
      default:           read_value = 32'd0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (access && !ahb_hwrite) begin
      ahb_hrdata <= read_value;
    end
  end

  // Driven from the early reset copy, so it is low from the cycle before the
  // registers above enter reset until the cycle after they leave it.
  always_ff @(posedge hclk) begin
    if (!hport_rst_n) begin
      ahb_hreadyout <= 1'b0;
    end else begin
      ahb_hreadyout <= 1'b1;
    end
  end

  assign ahb_hresp = 1'b0;

endmodule
