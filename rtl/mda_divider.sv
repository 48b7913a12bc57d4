// Restoring divider, one quotient bit a cycle.
module mda_divider #(
  parameter int DIVIDEND_WIDTH = 48,
  parameter int DIVISOR_WIDTH = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,   // held while the division runs
  output logic                      done,      // one-cycle pulse, quotient valid from here
  output logic [DIVIDEND_WIDTH-1:0] quotient
);

  localparam int COUNT_WIDTH = 6;          // holds DIVIDEND_WIDTH

  logic [DIVISOR_WIDTH-1:0] remainder;
  logic                     busy;
  logic [COUNT_WIDTH-1:0]   steps_left;

  // STEP
  logic [DIVISOR_WIDTH:0]   shifted;
  logic [DIVISOR_WIDTH+1:0] difference;
  logic                     fits;

  assign shifted = {remainder, quotient[DIVIDEND_WIDTH-1]};
  assign difference = {1'b0, shifted} - {2'b00, divisor};
  assign fits = !difference[DIVISOR_WIDTH+1];

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      steps_left <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        steps_left <= COUNT_WIDTH'(DIVIDEND_WIDTH);
      end else if (busy) begin
        steps_left <= steps_left - 1'b1;
        if (steps_left == COUNT_WIDTH'(1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= '0;
      quotient <= dividend;
    end else if (busy) begin
      remainder <= fits ? difference[DIVISOR_WIDTH-1:0] : shifted[DIVISOR_WIDTH-1:0];
      quotient <= {quotient[DIVIDEND_WIDTH-2:0], fits};
    end
  end

endmodule
