// Four-state reset testbench: no control output may be X or Z once the resets have reached the ports
`timescale 1ps / 1ps

module reset_tb;

  localparam int CLK_PERIOD = 909;
  localparam int HCLK_PERIOD = 4000;
  localparam int RESET_HCLK_CYCLES = 16;
  localparam int RUN_HCLK_CYCLES = 100;
  // The resets reach the ports within five cycles of their clock.
  localparam int SETTLE_CYCLES = 5;

  localparam bit HREADY_FROM_SLAVE = 1'b0;

  // Every input idle: idle streams, an idle AHB-Lite bus, functional mode
  `include "reset_dut.svh"

  integer clk_edges = 0;
  integer hclk_edges = 0;
  integer unknown = 0;
  integer checked = 0;
  logic   finished = 1'b0;

  // Core outputs, sampled at the falling edge; the chain needs two edges of known chain_in.
  // Icarus 13 gave $isunknown as true for known values here, so the test is a reduction instead.
  always @(negedge clk) begin
    clk_edges++;
    if (clk_edges > SETTLE_CYCLES && !finished) begin
      checked++;
      if (^{ref_tready, shot_tvalid, shot_tlast, shot_tkeep, chain_out[70]} === 1'bx) begin
        if (unknown < 10)
          $display("UNKNOWN at %0t ps: ref_tready %b shot_tvalid %b shot_tlast %b shot_tkeep %h chain_out[70] %b",
                   $time, ref_tready, shot_tvalid, shot_tlast, shot_tkeep, chain_out[70]);
        unknown++;
      end
    end
  end

  // Fabric outputs
  always @(negedge hclk) begin
    hclk_edges++;
    if (hclk_edges > SETTLE_CYCLES && !finished) begin
      checked++;
      if (^{ahb_hreadyout, ahb_hresp} === 1'bx) begin
        if (unknown < 10)
          $display("UNKNOWN at %0t ps: ahb_hreadyout %b ahb_hresp %b", $time, ahb_hreadyout, ahb_hresp);
        unknown++;
      end
    end
  end

  // Both resets asserted from the start, released apart and off the clock edges
  initial begin
    #(RESET_HCLK_CYCLES * HCLK_PERIOD + 123);
    rst_n = 1'b1;
    #(HCLK_PERIOD + 456);
    hresetn = 1'b1;
    #(RUN_HCLK_CYCLES * HCLK_PERIOD);
    finished = 1'b1;
    $display("RESULT %0d unknown of %0d samples, resets released at %0t and %0t ps, run to %0t ps",
             unknown, checked, RESET_HCLK_CYCLES * HCLK_PERIOD + 123,
             (RESET_HCLK_CYCLES + 1) * HCLK_PERIOD + 579, $time);
    $display("FINAL ref_tready %b shot_tvalid %b shot_tlast %b shot_tkeep %h chain_out[70] %b ahb_hreadyout %b ahb_hresp %b",
             ref_tready, shot_tvalid, shot_tlast, shot_tkeep, chain_out[70], ahb_hreadyout, ahb_hresp);
    $finish;
  end

endmodule
