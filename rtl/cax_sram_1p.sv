// Single-port SRAM wrapper over the platform's fakeram macros
module cax_sram_1p #(
  parameter int WORDS = 256,
  parameter int BITS = 64
) (
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     write_enable,
  input  logic [$clog2(WORDS)-1:0] address,
  input  logic [BITS-1:0]          write_data,
  output logic [BITS-1:0]          read_data
);

  // The branches share one block name so that every macro sits at g_macro.u_macro.
  if (WORDS == 256 && BITS == 128) begin : g_macro
    fakeram_256x128 u_macro (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write_enable),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end else if (WORDS == 256 && BITS == 64) begin : g_macro
    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write_enable),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end else if (WORDS == 256 && BITS == 32) begin : g_macro
    fakeram7_256x32 u_macro (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write_enable),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end

endmodule
