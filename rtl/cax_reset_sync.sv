// Reset synchronizer with an early copy for port registers
module cax_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic port_rst_n,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;
  logic delayed_stage;

  // Assertion is synchronized too, so no flop here has an asynchronous reset.
  always_ff @(posedge clk) begin
    first_stage <= reset_in_n;
    second_stage <= first_stage;
    delayed_stage <= second_stage;
  end

  // test_mode hands reset to the tester
  assign port_rst_n = test_mode ? reset_in_n : (second_stage & delayed_stage);
  assign rst_n = test_mode ? reset_in_n : delayed_stage;

endmodule
