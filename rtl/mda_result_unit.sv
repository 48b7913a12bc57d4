// Result pass: gain fit, coherent power and residual of every bin, and the in-band and notch sums.
module mda_result_unit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic [9:0]       cfg_bins,
  input  logic [1:0]       cfg_ref_lane,
  input  logic [31:0]      cfg_floor,
  input  logic [8:0]       cfg_band_first,
  input  logic [8:0]       cfg_band_last,
  input  logic [3:0][8:0]  cfg_notch_first,
  input  logic [3:0][8:0]  cfg_notch_last,
  input  logic [3:0]       cfg_notch_enable,
  output logic             busy,
  output logic             done,
  output logic             acc_req,
  output logic             acc_write,
  output logic [1:0]       acc_lane,
  output logic [8:0]       acc_bin,
  output logic [63:0]      acc_wdata,
  input  logic             acc_rvalid,
  input  logic [63:0]      acc_rdata,
  output logic             asp_req,
  output logic [1:0]       asp_lane,
  output logic [8:0]       asp_bin,
  input  logic             asp_rvalid,
  input  logic [31:0]      asp_rdata,
  output logic [3:0][47:0] res_sum,
  output logic [3:0][47:0] coh_sum,
  output logic [3:0][47:0] notch_sum,
  output logic [3:0][47:0] inband_sum,
  output logic [3:0][9:0]  floor_count,
  output logic [3:0][9:0]  clamp_count
);

  typedef enum logic [4:0] {
    IDLE,
    BANK_READ,
    BANK_WAIT,
    LANE_READ,
    LANE_WAIT,
    REFERENCE_READ,
    REFERENCE_WAIT,
    CHECK,
    DIVIDE_REAL,
    DIVIDE_REAL_WAIT,
    MULTIPLY_REAL,
    MULTIPLY_REAL_WAIT,
    DIVIDE_IMAGINARY,
    DIVIDE_IMAGINARY_WAIT,
    MULTIPLY_IMAGINARY,
    MULTIPLY_IMAGINARY_WAIT,
    RESIDUAL,
    BANK_WRITE,
    WRITE_WAIT,
    ADD_RESIDUAL,
    ADD_COHERENT,
    ADD_INBAND,
    ADD_NOTCH,
    NEXT_BIN
  } state_t;

  // CLOCK GATE
  logic unit_clk;

  mda_clock_gate u_gate (
    .clk       (clk),
    .enable    (start | busy | done | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  // OPERANDS
  state_t      state;
  logic [1:0]  lane;
  logic [8:0]  bin;
  logic [31:0] bank_real;                  // S_yx, then the gain that is written back
  logic [31:0] bank_imaginary;
  logic [31:0] lane_power;                 // S_yy
  logic [31:0] reference_power;            // S_xx
  logic [63:0] coherent;                   // Gr*Sr + Gi*Si
  logic [47:0] total_addend;
  logic [31:0] real_magnitude;
  logic [31:0] imaginary_magnitude;
  logic [47:0] quotient;
  logic [30:0] quotient_limited;
  logic        below_floor;

  assign below_floor = (reference_power == 32'd0) || (reference_power < cfg_floor);

  // SIGN
  // One negation a part serves twice. It gives |S| while dividing and multiplying, and sign(S) * |G|
  // in the cycle the part's product is done, when the gain replaces S in the bank word register.
  logic        real_done;
  logic        imaginary_done;
  logic [31:0] real_operand;
  logic [31:0] imaginary_operand;

  assign real_done = state == MULTIPLY_REAL_WAIT;
  assign imaginary_done = state == MULTIPLY_IMAGINARY_WAIT;
  assign real_operand = real_done ? {1'b0, quotient_limited} : bank_real;
  assign imaginary_operand = imaginary_done ? {1'b0, quotient_limited} : bank_imaginary;
  assign real_magnitude = bank_real[31] ? 32'd0 - real_operand : real_operand;
  assign imaginary_magnitude = bank_imaginary[31] ? 32'd0 - imaginary_operand : imaginary_operand;

  // DIVIDER
  // The quotient register holds the gain magnitude until the next division, which is long enough for
  // the product and the write into the bank word register.
  logic divide_real;
  logic divide_start;
  logic divider_done;

  assign divide_real = state == DIVIDE_REAL;
  assign divide_start = divide_real || (state == DIVIDE_IMAGINARY);
  assign quotient_limited = (quotient[47:31] != 17'd0) ? 31'h7FFF_FFFF : quotient[30:0];

  mda_divider #(
    .DIVIDEND_WIDTH (48),
    .DIVISOR_WIDTH  (32)
  ) u_divider (
    .clk      (unit_clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .dividend ({divide_real ? real_magnitude : imaginary_magnitude, 16'd0}),
    .divisor  (reference_power),
    .done     (divider_done),
    .quotient (quotient)
  );

  // MULTIPLIER
  logic        multiply_real;
  logic        multiply_start;
  logic        multiplier_done;
  logic [63:0] product;

  assign multiply_real = state == MULTIPLY_REAL;
  assign multiply_start = multiply_real || (state == MULTIPLY_IMAGINARY);

  mda_multiplier #(
    .WIDTH (32)
  ) u_multiplier (
    .clk          (unit_clk),
    .rst_n        (rst_n),
    .start        (multiply_start),
    .multiplicand ({1'b0, quotient_limited}),
    .multiplier   (multiply_real ? real_magnitude : imaginary_magnitude),
    .addend       (multiply_real ? 32'd0 : coherent[31:0]),
    .done         (multiplier_done),
    .product      (product)
  );

  // RESIDUAL
  // Both products are non-negative and below 2^62, so C has 47 bits and the residual fits 48 signed bits.
  logic [47:0] coherent_power;
  logic [47:0] residual_raw;
  logic        residual_negative;
  logic [47:0] residual;
  logic [47:0] lane_power_wide;

  assign coherent_power = {1'b0, coherent[62:16]};
  assign residual_raw = {16'd0, lane_power} - coherent_power;
  assign residual_negative = residual_raw[47];
  assign residual = residual_negative ? 48'd0 : residual_raw;
  assign lane_power_wide = {16'd0, lane_power};

  // BIN CLASS
  logic       in_band;
  logic [3:0] notch_hit;
  logic       notch;
  logic       last_bin;

  assign in_band = (bin >= cfg_band_first) && (bin <= cfg_band_last);

  for (genvar range = 0; range < 4; range++) begin : g_notch
    assign notch_hit[range] = cfg_notch_enable[range] && (bin >= cfg_notch_first[range]) && (bin <= cfg_notch_last[range]);
  end

  assign notch = in_band && (|notch_hit);
  assign last_bin = {1'b0, bin} == (cfg_bins - 10'd1);

  // SEQUENCE
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      lane <= 2'd0;
      bin <= 9'd0;
      acc_req <= 1'b0;
      acc_write <= 1'b0;
      asp_req <= 1'b0;
      asp_lane <= 2'd0;
    end else begin
      done <= 1'b0;
      acc_req <= 1'b0;
      asp_req <= 1'b0;
      if (start) begin
        state <= BANK_READ;
        busy <= 1'b1;
        lane <= 2'd0;
        bin <= 9'd0;
      end else begin
        case (state)
          BANK_READ: begin
            acc_req <= 1'b1;
            acc_write <= 1'b0;
            state <= BANK_WAIT;
          end
          BANK_WAIT: begin
            if (acc_rvalid) begin
              state <= LANE_READ;
            end
          end
          LANE_READ: begin
            asp_req <= 1'b1;
            asp_lane <= lane;
            state <= LANE_WAIT;
          end
          LANE_WAIT: begin
            if (asp_rvalid) begin
              state <= REFERENCE_READ;
            end
          end
          REFERENCE_READ: begin
            asp_req <= 1'b1;
            asp_lane <= cfg_ref_lane;
            state <= REFERENCE_WAIT;
          end
          REFERENCE_WAIT: begin
            if (asp_rvalid) begin
              state <= CHECK;
            end
          end
          CHECK: begin
            if (below_floor) begin
              state <= BANK_WRITE;
            end else begin
              state <= DIVIDE_REAL;
            end
          end
          DIVIDE_REAL: begin
            state <= DIVIDE_REAL_WAIT;
          end
          DIVIDE_REAL_WAIT: begin
            if (divider_done) begin
              state <= MULTIPLY_REAL;
            end
          end
          DIVIDE_IMAGINARY: begin
            state <= DIVIDE_IMAGINARY_WAIT;
          end
          DIVIDE_IMAGINARY_WAIT: begin
            if (divider_done) begin
              state <= MULTIPLY_IMAGINARY;
            end
          end
          MULTIPLY_REAL: begin
            state <= MULTIPLY_REAL_WAIT;
          end
          MULTIPLY_REAL_WAIT: begin
            if (multiplier_done) begin
              state <= DIVIDE_IMAGINARY;
            end
          end
          MULTIPLY_IMAGINARY: begin
            state <= MULTIPLY_IMAGINARY_WAIT;
          end
          MULTIPLY_IMAGINARY_WAIT: begin
            if (multiplier_done) begin
              state <= RESIDUAL;
            end
          end
          RESIDUAL: begin
            state <= BANK_WRITE;
          end
          BANK_WRITE: begin
            acc_req <= 1'b1;
            acc_write <= 1'b1;
            state <= WRITE_WAIT;
          end
          WRITE_WAIT: begin
            if (acc_rvalid) begin
              if (notch) begin
                state <= ADD_NOTCH;
              end else if (in_band) begin
                state <= ADD_RESIDUAL;
              end else begin
                state <= NEXT_BIN;
              end
            end
          end
          ADD_RESIDUAL: begin
            state <= ADD_COHERENT;
          end
          ADD_COHERENT: begin
            state <= ADD_INBAND;
          end
          ADD_INBAND: begin
            state <= NEXT_BIN;
          end
          ADD_NOTCH: begin
            state <= NEXT_BIN;
          end
          NEXT_BIN: begin
            if (!last_bin) begin
              bin <= bin + 9'd1;
              state <= BANK_READ;
            end else if (lane != 2'd3) begin
              lane <= lane + 2'd1;
              bin <= 9'd0;
              state <= BANK_READ;
            end else begin
              busy <= 1'b0;
              done <= 1'b1;
              state <= IDLE;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  assign acc_wdata = {bank_imaginary, bank_real};
  assign acc_lane = lane;
  assign acc_bin = bin;
  assign asp_bin = bin;

  // OPERAND REGISTERS
  always_ff @(posedge unit_clk) begin
    if ((state == BANK_WAIT) && acc_rvalid) begin
      bank_real <= acc_rdata[31:0];
      bank_imaginary <= acc_rdata[63:32];
    end
    if ((state == LANE_WAIT) && asp_rvalid) begin
      lane_power <= asp_rdata;
    end
    if ((state == REFERENCE_WAIT) && asp_rvalid) begin
      reference_power <= asp_rdata;
    end
    if ((state == CHECK) && below_floor) begin
      bank_real <= 32'd0;
      bank_imaginary <= 32'd0;
      coherent <= 64'd0;
    end
    if (real_done && multiplier_done) begin
      coherent <= product;
      bank_real <= real_magnitude;
    end
    // The imaginary product already carries the low half of the real one.
    if (imaginary_done && multiplier_done) begin
      coherent[63:32] <= coherent[63:32] + product[63:32];
      coherent[31:0] <= product[31:0];
      bank_imaginary <= imaginary_magnitude;
    end

    // The addend of each sum is registered one state ahead, which keeps the residual subtraction and
    // the sum adder in separate cycles.
    if ((state == WRITE_WAIT) && acc_rvalid) begin
      total_addend <= notch ? lane_power_wide : residual;
    end
    if (state == ADD_RESIDUAL) begin
      total_addend <= coherent_power;
    end
    if (state == ADD_COHERENT) begin
      total_addend <= lane_power_wide;
    end
  end

  // COUNTS
  logic count_floor;
  logic count_clamp;

  assign count_floor = (state == CHECK) && below_floor;
  assign count_clamp = (state == RESIDUAL) && residual_negative;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_count <= '0;
      clamp_count <= '0;
    end else if (start) begin
      floor_count <= '0;
      clamp_count <= '0;
    end else begin
      if (count_floor) begin
        floor_count[lane] <= floor_count[lane] + 10'd1;
      end
      if (count_clamp) begin
        clamp_count[lane] <= clamp_count[lane] + 10'd1;
      end
    end
  end

  // SUMS
  // The sixteen sums share one adder and one write bus. Each sum register has its own clock gate, which
  // opens for its add and for the clear at start, so the registers need no hold multiplexers.
  localparam int RESIDUAL_SUM = 0;
  localparam int COHERENT_SUM = 1;
  localparam int NOTCH_SUM = 2;
  localparam int INBAND_SUM = 3;

  logic [47:0]           totals [16];      // sum * 4 + lane
  logic [1:0]            total_select;
  logic                  total_add;
  logic [47:0]           total_next;

  always_comb begin
    total_add = 1'b1;
    total_select = 2'(RESIDUAL_SUM);
    case (state)
      ADD_RESIDUAL: begin
        total_select = 2'(RESIDUAL_SUM);
      end
      ADD_COHERENT: begin
        total_select = 2'(COHERENT_SUM);
      end
      ADD_NOTCH: begin
        total_select = 2'(NOTCH_SUM);
      end
      ADD_INBAND: begin
        total_select = 2'(INBAND_SUM);
      end
      default: begin
        total_add = 1'b0;
      end
    endcase
  end

  assign total_next = start ? 48'd0 : totals[{total_select, lane}] + total_addend;

  for (genvar sum = 0; sum < 4; sum++) begin : g_sum
    for (genvar sum_lane = 0; sum_lane < 4; sum_lane++) begin : g_lane
      logic        total_clk;
      logic [47:0] total;

      mda_clock_gate u_gate (
        .clk       (clk),
        .enable    (start | !rst_n | (total_add && (total_select == 2'(sum)) && (lane == 2'(sum_lane)))),
        .scan_en   (scan_en),
        .gated_clk (total_clk)
      );

      always_ff @(posedge total_clk or negedge rst_n) begin
        if (!rst_n) begin
          total <= 48'd0;
        end else begin
          total <= total_next;
        end
      end

      assign totals[4 * sum + sum_lane] = total;
    end
  end

  for (genvar sum_lane = 0; sum_lane < 4; sum_lane++) begin : g_output
    assign res_sum[sum_lane] = totals[4 * RESIDUAL_SUM + sum_lane];
    assign coh_sum[sum_lane] = totals[4 * COHERENT_SUM + sum_lane];
    assign notch_sum[sum_lane] = totals[4 * NOTCH_SUM + sum_lane];
    assign inband_sum[sum_lane] = totals[4 * INBAND_SUM + sum_lane];
  end

endmodule
