// Record end: averaging shift, rounding, saturation and the reference delay.
module mda_record_end (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  shift,

  input  logic        finished_valid,
  input  logic [23:0] finished_real,
  input  logic [23:0] finished_imag,
  input  logic [8:0]  finished_bin,
  input  logic        finished_first,
  input  logic        finished_last,

  output logic        ref_out_valid,
  output logic [31:0] ref_out_data,

  // own value, delayed to meet the reference value on ref_in
  output logic        own_valid,
  output logic [31:0] own_data,
  output logic [8:0]  own_bin,
  output logic        own_first,
  output logic        own_last
);

  localparam int DELAY = 4;

  // ROUNDING
  logic [24:0]        half;
  logic signed [24:0] real_rounded;
  logic signed [24:0] imag_rounded;
  logic               rounded_valid;
  logic [8:0]         rounded_bin;
  logic               rounded_first;
  logic               rounded_last;

  assign half = (shift == 4'd0) ? 25'd0 : 25'd1 << (shift - 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_rounded <= '0;
      imag_rounded <= '0;
      rounded_valid <= 1'b0;
      rounded_bin <= '0;
      rounded_first <= 1'b0;
      rounded_last <= 1'b0;
    end else begin
      real_rounded <= {finished_real[23], finished_real} + half;
      imag_rounded <= {finished_imag[23], finished_imag} + half;
      rounded_valid <= finished_valid;
      rounded_bin <= finished_bin;
      rounded_first <= finished_first;
      rounded_last <= finished_last;
    end
  end

  // SHIFT AND SATURATE
  localparam logic signed [24:0] UPPER = 32767;
  localparam logic signed [24:0] LOWER = -32767;

  function automatic logic [15:0] saturate(input logic signed [24:0] value);
    if (value > UPPER) begin
      saturate = 16'h7FFF;
    end else if (value < LOWER) begin
      saturate = 16'h8001;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  logic signed [24:0] real_shifted;
  logic signed [24:0] imag_shifted;
  logic [8:0]         value_bin;
  logic               value_first;
  logic               value_last;

  assign real_shifted = real_rounded >>> shift;
  assign imag_shifted = imag_rounded >>> shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_out_valid <= 1'b0;
      ref_out_data <= '0;
      value_bin <= '0;
      value_first <= 1'b0;
      value_last <= 1'b0;
    end else begin
      ref_out_valid <= rounded_valid;
      ref_out_data <= {saturate(imag_shifted), saturate(real_shifted)};
      value_bin <= rounded_bin;
      value_first <= rounded_first;
      value_last <= rounded_last;
    end
  end

  // REFERENCE DELAY
  // Four registers here match the four of the reference broadcast in the top.
  logic        delay_valid [1:DELAY];
  logic [31:0] delay_data [1:DELAY];
  logic [8:0]  delay_bin [1:DELAY];
  logic        delay_first [1:DELAY];
  logic        delay_last [1:DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 1; index <= DELAY; index++) begin
        delay_valid[index] <= 1'b0;
        delay_data[index] <= '0;
        delay_bin[index] <= '0;
        delay_first[index] <= 1'b0;
        delay_last[index] <= 1'b0;
      end
    end else begin
      delay_valid[1] <= ref_out_valid;
      delay_data[1] <= ref_out_data;
      delay_bin[1] <= value_bin;
      delay_first[1] <= value_first;
      delay_last[1] <= value_last;
      for (int index = 2; index <= DELAY; index++) begin
        delay_valid[index] <= delay_valid[index-1];
        delay_data[index] <= delay_data[index-1];
        delay_bin[index] <= delay_bin[index-1];
        delay_first[index] <= delay_first[index-1];
        delay_last[index] <= delay_last[index-1];
      end
    end
  end

  assign own_valid = delay_valid[DELAY];
  assign own_data = delay_data[DELAY];
  assign own_bin = delay_bin[DELAY];
  assign own_first = delay_first[DELAY];
  assign own_last = delay_last[DELAY];

endmodule
