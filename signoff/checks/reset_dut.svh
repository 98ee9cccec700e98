// Ports, clocks and the block of the four-state reset testbenches. Inputs start idle, with both resets
// asserted and functional mode; a testbench that drives an input assigns its variable. The testbench sets
// HREADY_FROM_SLAVE: 1 feeds ahb_hreadyout back to ahb_hready, as on a bus with this slave alone, and 0
// holds ahb_hready high.

logic         clk = 1'b0;
logic         hclk = 1'b0;
logic         rst_n = 1'b0;
logic         hresetn = 1'b0;
logic [127:0] ref_tdata = '0;
logic         ref_tvalid = 1'b0;
wire          ref_tready;
wire  [191:0] shot_tdata;
wire  [23:0]  shot_tkeep;
wire          shot_tlast;
wire          shot_tvalid;
logic [70:0]  chain_in = '0;
wire  [70:0]  chain_out;
logic         ahb_hsel = 1'b0;
logic [11:0]  ahb_haddr = '0;
logic [1:0]   ahb_htrans = 2'b00;
logic         ahb_hwrite = 1'b0;
logic [31:0]  ahb_hwdata = '0;
wire          ahb_hready;
wire          ahb_hreadyout;
wire          ahb_hresp;
wire  [31:0]  ahb_hrdata;
wire  [7:0]   scan_out;

assign ahb_hready = HREADY_FROM_SLAVE ? ahb_hreadyout : 1'b1;

// Asynchronous clocks: hclk starts a third of a period late
always #(CLK_PERIOD / 2) clk = ~clk;
initial begin
  #(HCLK_PERIOD / 3);
  forever #(HCLK_PERIOD / 2) hclk = ~hclk;
end

ercolano dut (
  .clk           (clk),
  .hclk          (hclk),
  .rst_n         (rst_n),
  .hresetn       (hresetn),
  .ref_tdata     (ref_tdata),
  .ref_tvalid    (ref_tvalid),
  .ref_tready    (ref_tready),
  .shot_tdata    (shot_tdata),
  .shot_tkeep    (shot_tkeep),
  .shot_tlast    (shot_tlast),
  .shot_tvalid   (shot_tvalid),
  .shot_tready   (1'b1),
  .chain_in      (chain_in),
  .chain_out     (chain_out),
  .ahb_hsel      (ahb_hsel),
  .ahb_haddr     (ahb_haddr),
  .ahb_htrans    (ahb_htrans),
  .ahb_hwrite    (ahb_hwrite),
  .ahb_hsize     (3'd2),
  .ahb_hwdata    (ahb_hwdata),
  .ahb_hready    (ahb_hready),
  .ahb_hreadyout (ahb_hreadyout),
  .ahb_hresp     (ahb_hresp),
  .ahb_hrdata    (ahb_hrdata),
  .scan_en       (1'b0),
  .test_mode     (1'b0),
  .scan_in       (8'd0),
  .scan_out      (scan_out)
);
