// Reset synchronizer that asserts and releases on clk: the reset takes effect at the second clock
// edge after the pin falls and ends at the second edge after it rises. Registers that it clears
// asynchronously therefore change only just after a clock edge.
module mda_reset_sync_clocked (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic [1:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[0], rst_n};
  end

  // Scan controls the reset directly from the pin.
  assign sync_rst_n = test_mode ? rst_n : stages[1];

endmodule
