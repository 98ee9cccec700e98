// Scan shift testbench for the stitched netlist: random bits into every scan_in, each edge traced
`timescale 1ns / 1ps

module scan_shift_tb;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  wire          ref_tready;
  wire  [191:0] shot_tdata;
  wire  [23:0]  shot_tkeep;
  wire          shot_tlast;
  wire          shot_tvalid;
  wire  [70:0]  chain_out;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;

  integer cycles;
  integer edge_count;
  integer trace;
  string  trace_name;

  // Shift mode, both clocks at 100 MHz and in phase
  always #5 clk = ~clk;
  always #5 hclk = ~hclk;

  ercolano dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (1'b1),
    .hresetn       (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ref_tdata     (128'd0),
    .ref_tvalid    (1'b0),
    .ref_tready    (ref_tready),
    .shot_tdata    (shot_tdata),
    .shot_tkeep    (shot_tkeep),
    .shot_tlast    (shot_tlast),
    .shot_tvalid   (shot_tvalid),
    .shot_tready   (1'b0),
    .chain_in      (71'd0),
    .chain_out     (chain_out),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // One line per rising edge: the bits shifted in at that edge and scan_out after it
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 1200;
    if (!$value$plusargs("trace=%s", trace_name))
      trace_name = "scan_trace.txt";
    trace = $fopen(trace_name, "w");
    for (edge_count = 0; edge_count < cycles; edge_count++) begin
      @(negedge clk);
      $fdisplay(trace, "%0d %b %b", edge_count, scan_in, scan_out);
      scan_in = $urandom;
    end
    $fclose(trace);
    $finish;
  end

endmodule
