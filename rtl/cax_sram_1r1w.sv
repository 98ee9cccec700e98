// Register-file wrapper with one read and one write port, over fakeregfile_64x64
module cax_sram_1r1w #(
  parameter int WORDS = 64,
  parameter int BITS = 64
) (
  input  logic                     clk,
  input  logic                     read_enable,
  input  logic [$clog2(WORDS)-1:0] read_address,
  output logic [BITS-1:0]          read_data,
  input  logic                     write_enable,
  input  logic [$clog2(WORDS)-1:0] write_address,
  input  logic [BITS-1:0]          write_data
);

  if (WORDS == 64 && BITS == 64) begin : g_macro
    fakeregfile_64x64 u_macro (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  ({BITS{1'b1}})
    );
  end

endmodule
