// Cross product with the reference value and own auto product.
module mda_products (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        own_valid,
  input  logic [31:0] own_data,
  input  logic [8:0]  own_bin,
  input  logic        own_first,
  input  logic        own_last,

  input  logic        ref_in_valid,
  input  logic [31:0] ref_in_data,

  output logic        product_valid,
  output logic [8:0]  product_bin,
  output logic        product_first,
  output logic        product_last,
  output logic [47:0] cross_product,    // imaginary part in [47:24], real part in [23:0]
  output logic [23:0] auto_power
);

  // REFERENCE INPUT REGISTER
  logic        reference_valid;
  logic [31:0] reference_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_valid <= 1'b0;
      reference_data <= '0;
    end else begin
      reference_valid <= ref_in_valid;
      reference_data <= ref_in_data;
    end
  end

  // MULTIPLY
  logic signed [15:0] own_real;
  logic signed [15:0] own_imag;
  logic signed [15:0] reference_real;
  logic signed [15:0] reference_imag;

  assign own_real = own_data[15:0];
  assign own_imag = own_data[31:16];
  assign reference_real = reference_data[15:0];
  assign reference_imag = reference_data[31:16];

  logic signed [31:0] real_real;        // a*c
  logic signed [31:0] imag_imag;        // b*d
  logic signed [31:0] imag_real;        // b*c
  logic signed [31:0] real_imag;        // a*d
  logic signed [31:0] real_square;      // a*a
  logic signed [31:0] imag_square;      // b*b
  logic               multiply_valid;
  logic [8:0]         multiply_bin;
  logic               multiply_first;
  logic               multiply_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_real <= '0;
      imag_imag <= '0;
      imag_real <= '0;
      real_imag <= '0;
      real_square <= '0;
      imag_square <= '0;
      multiply_valid <= 1'b0;
      multiply_bin <= '0;
      multiply_first <= 1'b0;
      multiply_last <= 1'b0;
    end else begin
      real_real <= own_real * reference_real;
      imag_imag <= own_imag * reference_imag;
      imag_real <= own_imag * reference_real;
      real_imag <= own_real * reference_imag;
      real_square <= own_real * own_real;
      imag_square <= own_imag * own_imag;
      multiply_valid <= own_valid && reference_valid;
      multiply_bin <= own_bin;
      multiply_first <= own_first;
      multiply_last <= own_last;
    end
  end

  // SUM AND SCALE
  // Inputs never reach -32768, so every sum below fits 32 bits.
  localparam logic signed [31:0] HALF = 128;

  logic signed [31:0] cross_real;
  logic signed [31:0] cross_imag;
  logic signed [31:0] auto_sum;

  assign cross_real = real_real + imag_imag + HALF;
  assign cross_imag = imag_real - real_imag + HALF;
  assign auto_sum = real_square + imag_square + HALF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_bin <= '0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      cross_product <= '0;
      auto_power <= '0;
    end else begin
      product_valid <= multiply_valid;
      product_bin <= multiply_bin;
      product_first <= multiply_first;
      product_last <= multiply_last;
      cross_product <= {cross_imag[31:8], cross_real[31:8]};
      auto_power <= auto_sum[31:8];
    end
  end

endmodule
