// CORDIC rotation of one bin per cycle by its programmed angle.
module mda_rotator
  import mda_pkg::*;
#(
  parameter int TAG_WIDTH = 15,
  parameter int STEPS_PER_STAGE = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [15:0]          bin_real,
  input  logic [15:0]          bin_imag,
  input  logic [15:0]          angle,
  input  logic [TAG_WIDTH-1:0] tag,
  output logic [TAG_WIDTH-1:0] cordic_tag,     // two cycles ahead of the rotated bin
  output logic [15:0]          rotated_real,
  output logic [15:0]          rotated_imag
);

  localparam int STAGES = (ROT_ITERATIONS + STEPS_PER_STAGE - 1) / STEPS_PER_STAGE;
  localparam int PRODUCT_WIDTH = ROT_WIDTH + 17;
  localparam int ROUNDED_WIDTH = PRODUCT_WIDTH - 20;

  function automatic logic signed [ROT_ANGLE_WIDTH-1:0] arctangent(input int iteration);
    case (iteration)
      0:       arctangent = 131072;
      1:       arctangent = 77376;
      2:       arctangent = 40884;
      3:       arctangent = 20753;
      4:       arctangent = 10417;
      5:       arctangent = 5213;
      6:       arctangent = 2607;
      7:       arctangent = 1304;
      8:       arctangent = 652;
      9:       arctangent = 326;
      10:      arctangent = 163;
      11:      arctangent = 81;
      12:      arctangent = 41;
      13:      arctangent = 20;
      14:      arctangent = 10;
      15:      arctangent = 5;
      16:      arctangent = 3;
      default: arctangent = 1;
    endcase
  endfunction

  // QUADRANT PRE-ROTATION
  logic [15:0]        offset_angle;
  logic [1:0]         quadrant;
  logic signed [13:0] residual;
  logic signed [16:0] real_wide;
  logic signed [16:0] imag_wide;
  logic signed [16:0] start_real;
  logic signed [16:0] start_imag;

  assign offset_angle = angle + 16'd8192;
  assign quadrant = offset_angle[15:14];
  assign residual = {~offset_angle[13], offset_angle[12:0]};
  assign real_wide = {bin_real[15], bin_real};
  assign imag_wide = {bin_imag[15], bin_imag};

  always_comb begin
    case (quadrant)
      2'd0: begin
        start_real = real_wide;
        start_imag = imag_wide;
      end
      2'd1: begin
        start_real = -imag_wide;
        start_imag = real_wide;
      end
      2'd2: begin
        start_real = -real_wide;
        start_imag = -imag_wide;
      end
      default: begin
        start_real = imag_wide;
        start_imag = -real_wide;
      end
    endcase
  end

  // ITERATION PIPELINE
  // The angle path runs one stage ahead of x and y and hands each stage its registered rotation
  // directions, so an x or y stage is two plain additions.
  logic signed [ROT_WIDTH-1:0]       x_pipe [0:STAGES];
  logic signed [ROT_WIDTH-1:0]       y_pipe [0:STAGES];
  logic signed [ROT_ANGLE_WIDTH-1:0] z_pipe [0:STAGES-1];
  logic [STEPS_PER_STAGE-1:0]        direction_pipe [0:STAGES-1];
  logic [TAG_WIDTH-1:0]              tag_pipe [0:STAGES+1];
  logic signed [ROT_WIDTH-1:0]       x_start;
  logic signed [ROT_WIDTH-1:0]       y_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_start <= '0;
      y_start <= '0;
      z_pipe[0] <= '0;
      tag_pipe[0] <= '0;
      x_pipe[0] <= '0;
      y_pipe[0] <= '0;
      tag_pipe[1] <= '0;
    end else begin
      x_start <= {{(ROT_WIDTH - 21){start_real[16]}}, start_real, 4'd0};
      y_start <= {{(ROT_WIDTH - 21){start_imag[16]}}, start_imag, 4'd0};
      z_pipe[0] <= {{(ROT_ANGLE_WIDTH - 18){residual[13]}}, residual, 4'd0};
      tag_pipe[0] <= tag;
      x_pipe[0] <= x_start;
      y_pipe[0] <= y_start;
      tag_pipe[1] <= tag_pipe[0];
    end
  end

  genvar stage;
  genvar step;
  generate
    for (stage = 0; stage < STAGES; stage++) begin : gen_stage
      logic signed [ROT_ANGLE_WIDTH-1:0] z_chain [0:STEPS_PER_STAGE];
      logic signed [ROT_WIDTH-1:0]       x_chain [0:STEPS_PER_STAGE];
      logic signed [ROT_WIDTH-1:0]       y_chain [0:STEPS_PER_STAGE];
      logic [STEPS_PER_STAGE-1:0]        direction;

      assign z_chain[0] = z_pipe[stage];
      assign x_chain[0] = x_pipe[stage];
      assign y_chain[0] = y_pipe[stage];

      for (step = 0; step < STEPS_PER_STAGE; step++) begin : gen_step
        localparam int ITERATION = stage * STEPS_PER_STAGE + step;

        if (ITERATION < ROT_ITERATIONS) begin : gen_iteration
          logic                        counterclockwise;
          logic signed [ROT_WIDTH-1:0] x_shifted;
          logic signed [ROT_WIDTH-1:0] y_shifted;

          // angle, one stage ahead
          assign direction[step] = !z_chain[step][ROT_ANGLE_WIDTH-1];
          assign z_chain[step+1] = direction[step] ? z_chain[step] - arctangent(ITERATION) : z_chain[step] + arctangent(ITERATION);

          // x and y
          assign counterclockwise = direction_pipe[stage][step];
          assign x_shifted = x_chain[step] >>> ITERATION;
          assign y_shifted = y_chain[step] >>> ITERATION;
          assign x_chain[step+1] = counterclockwise ? x_chain[step] - y_shifted : x_chain[step] + y_shifted;
          assign y_chain[step+1] = counterclockwise ? y_chain[step] + x_shifted : y_chain[step] - x_shifted;
        end else begin : gen_pass
          assign direction[step] = 1'b0;
          assign z_chain[step+1] = z_chain[step];
          assign x_chain[step+1] = x_chain[step];
          assign y_chain[step+1] = y_chain[step];
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          direction_pipe[stage] <= '0;
        end else begin
          direction_pipe[stage] <= direction;
        end
      end

      if (stage < STAGES - 1) begin : gen_angle_register
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            z_pipe[stage+1] <= '0;
          end else begin
            z_pipe[stage+1] <= z_chain[STEPS_PER_STAGE];
          end
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          x_pipe[stage+1] <= '0;
          y_pipe[stage+1] <= '0;
          tag_pipe[stage+2] <= '0;
        end else begin
          x_pipe[stage+1] <= x_chain[STEPS_PER_STAGE];
          y_pipe[stage+1] <= y_chain[STEPS_PER_STAGE];
          tag_pipe[stage+2] <= tag_pipe[stage+1];
        end
      end
    end
  endgenerate

  assign cordic_tag = tag_pipe[STAGES+1];

  // GAIN CORRECTION
  localparam logic signed [16:0] GAIN = 17'(ROT_GAIN);
  localparam logic signed [PRODUCT_WIDTH-1:0] HALF = PRODUCT_WIDTH'(1 << 19);

  logic signed [PRODUCT_WIDTH-1:0] real_product;
  logic signed [PRODUCT_WIDTH-1:0] imag_product;
  logic signed [ROUNDED_WIDTH-1:0] real_rounded;
  logic signed [ROUNDED_WIDTH-1:0] imag_rounded;

  assign real_product = x_pipe[STAGES] * GAIN + HALF;
  assign imag_product = y_pipe[STAGES] * GAIN + HALF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_rounded <= '0;
      imag_rounded <= '0;
    end else begin
      real_rounded <= real_product[PRODUCT_WIDTH-1:20];
      imag_rounded <= imag_product[PRODUCT_WIDTH-1:20];
    end
  end

  localparam logic signed [ROUNDED_WIDTH-1:0] UPPER = 32767;
  localparam logic signed [ROUNDED_WIDTH-1:0] LOWER = -32767;

  function automatic logic [15:0] saturate(input logic signed [ROUNDED_WIDTH-1:0] value);
    if (value > UPPER) begin
      saturate = 16'h7FFF;
    end else if (value < LOWER) begin
      saturate = 16'h8001;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_real <= '0;
      rotated_imag <= '0;
    end else begin
      rotated_real <= saturate(real_rounded);
      rotated_imag <= saturate(imag_rounded);
    end
  end

endmodule
