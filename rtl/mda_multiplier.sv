// Shift-add multiply-add, unsigned, one multiplier bit a cycle.
module mda_multiplier #(
  parameter int WIDTH = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [WIDTH-1:0]   multiplicand,  // held while the multiplication runs
  input  logic [WIDTH-1:0]   multiplier,
  input  logic [WIDTH-1:0]   addend,
  output logic               done,          // one-cycle pulse, product valid from here
  output logic [2*WIDTH-1:0] product        // multiplicand * multiplier + addend
);

  localparam int COUNT_WIDTH = 6;          // holds WIDTH

  logic                   busy;
  logic [COUNT_WIDTH-1:0] steps_left;

  // STEP
  // The upper half takes the partial sum while the multiplier bits leave the lower half. An addend
  // loaded into the upper half at start comes out added to the product.
  logic [WIDTH-1:0] partial_product;
  logic [WIDTH:0]   partial;

  assign partial_product = product[0] ? multiplicand : '0;
  assign partial = {1'b0, product[2*WIDTH-1:WIDTH]} + {1'b0, partial_product};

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
        steps_left <= COUNT_WIDTH'(WIDTH);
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
      product <= {addend, multiplier};
    end else if (busy) begin
      product <= {partial, product[WIDTH-1:1]};
    end
  end

endmodule
