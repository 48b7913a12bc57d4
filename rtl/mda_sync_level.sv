// Two-stage level synchronizer without reset, bypassed in test mode.
module mda_sync_level (
  input  logic clk,
  input  logic test_mode,
  input  logic level_in,
  output logic level_out
);

  logic [1:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[0], level_in};
  end

  assign level_out = test_mode ? level_in : stages[1];

endmodule
