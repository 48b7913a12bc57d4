// Reset synchronizer: asserts asynchronously, releases after two clock edges.
module mda_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Scan controls the reset directly from the pin.
  assign sync_rst_n = test_mode ? rst_n : stages[1];

endmodule
