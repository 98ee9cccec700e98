// Dose lane: nine-tap weighted density sum, correction lookup, base dose times correction
module cax_lane (
  // Lane k is driven by the emitter's lane_enable, lane_base_dose[8k+7:8k],
  // lane_weight_class[2k+1:2k] and lane_taps, and answers on lane_dose[8k+7:8k]
  // six enabled clocks after its inputs. The emitter holds the taps still for
  // as long as the lane carries shots of the placement.
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [7:0]   base_dose,
  input  logic [1:0]   weight_class,
  input  logic [53:0]  taps,
  input  logic [287:0] weight_table,
  input  logic [639:0] corr_table,
  output logic [7:0]   dose
);

  logic lane_clk;

  cax_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // Weighted products
  logic [7:0]  weight_set [4][9];
  logic [7:0]  weight [9];
  logic [13:0] product [9];
  logic [7:0]  base_product;

  for (genvar t = 0; t < 9; t++) begin : g_tap
    for (genvar c = 0; c < 4; c++) begin : g_class
      assign weight_set[c][t] = weight_table[8*(9*c+t) +: 8];
    end

    assign weight[t] = weight_set[weight_class][t];

    always_ff @(posedge lane_clk) begin
      product[t] <= weight[t] * taps[53-6*t -: 6];
    end
  end

  always_ff @(posedge lane_clk) begin
    base_product <= base_dose;
  end

  // Sum of three groups
  logic [15:0] partial [3];
  logic [7:0]  base_partial;

  for (genvar g = 0; g < 3; g++) begin : g_group
    always_ff @(posedge lane_clk) begin
      partial[g] <= 16'(product[3*g]) + 16'(product[3*g+1]) + 16'(product[3*g+2]);
    end
  end

  always_ff @(posedge lane_clk) begin
    base_partial <= base_product;
  end

  // Correction index
  logic [17:0] sum;
  logic [5:0]  index;
  logic [7:0]  base_index;

  assign sum = 18'(partial[0]) + 18'(partial[1]) + 18'(partial[2]);

  always_ff @(posedge lane_clk) begin
    index <= (|sum[17:14]) ? 6'd63 : sum[13:8];
    base_index <= base_partial;
  end

  // Correction lookup
  logic [9:0] factor;
  logic [7:0] base_factor;

  always_ff @(posedge lane_clk) begin
    factor <= corr_table[10*index +: 10];
    base_factor <= base_index;
  end

  // Base dose times correction, without the bits below the rounding bit
  logic [17:0] product_full;
  logic [10:0] scaled;

  assign product_full = base_factor * factor;

  always_ff @(posedge lane_clk) begin
    scaled <= product_full[17:7];
  end

  // Round half up and saturate
  logic [9:0] rounded;

  assign rounded = scaled[10:1] + 10'(scaled[0]);

  always_ff @(posedge lane_clk) begin
    dose <= (|rounded[9:8]) ? 8'hFF : rounded[7:0];
  end

endmodule
