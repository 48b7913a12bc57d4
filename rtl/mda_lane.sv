// Lane partition: one receiver's bins to cross-spectrum updates and its autospectrum.
module mda_lane
  import mda_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_bin_tvalid,
  input  logic [31:0] s_bin_tdata,
  input  logic        s_bin_tlast,

  input  logic [9:0]  cfg_bins,
  input  logic [7:0]  cfg_periods,
  input  logic [7:0]  cfg_records,
  input  logic [3:0]  cfg_shift,
  input  logic [15:0] cfg_phase,
  input  logic [15:0] cfg_slope,
  input  logic        ctl_start,
  input  logic        ctl_abort,
  input  logic        ctl_parity,

  input  logic        ref_in_valid,
  input  logic [31:0] ref_in_data,
  output logic        ref_out_valid,
  output logic [31:0] ref_out_data,

  output logic        upd_valid,
  output logic        upd_first,
  output logic [8:0]  upd_bin,
  output logic [47:0] upd_data,

  input  logic        asp_rd_en,
  input  logic [8:0]  asp_rd_addr,
  output logic [31:0] asp_rd_data,

  output logic        sts_ready,
  output logic        sts_armed,
  output logic        sts_running,
  output logic        sts_busy,
  output logic        sts_done,
  output logic        sts_frame_err,
  output logic        sts_period,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Edges after the stream port register: rotator operation tag at CORDIC_STAGES + 2, rotated bin
  // at + 4, record-end value at + 6, reference met at + 10, products at + 12, update port at + 13,
  // one more while the slot holds an update.
  localparam int CORDIC_STEPS_PER_STAGE = 2;
  localparam int CORDIC_STAGES = (ROT_ITERATIONS + CORDIC_STEPS_PER_STAGE - 1) / CORDIC_STEPS_PER_STAGE;
  localparam int DRAIN_CYCLES = CORDIC_STAGES + 14;
  localparam int TAG_WIDTH = 15;

  // RESET AND ROOT CLOCK GATE
  logic lane_rst_n;
  logic gate_enable;
  logic gated_clk;

  mda_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (lane_rst_n)
  );

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      sts_ready <= 1'b0;
    end else begin
      sts_ready <= 1'b1;
    end
  end

  mda_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // FRAMING
  logic [15:0] bin_real;
  logic [15:0] bin_imag;
  logic [15:0] bin_angle;
  logic        op_valid;
  logic        op_write;
  logic        op_restart;
  logic        op_finish;
  logic        op_first;
  logic        op_last;
  logic [8:0]  op_bin;
  logic [3:0]  shift;
  logic        pipe_enable;
  logic        lane_idle;
  logic        readout_done;

  mda_lane_framing #(
    .DRAIN_CYCLES (DRAIN_CYCLES)
  ) u_framing (
    .clk           (clk),
    .gated_clk     (gated_clk),
    .rst_n         (lane_rst_n),
    .s_bin_tvalid  (s_bin_tvalid),
    .s_bin_tdata   (s_bin_tdata),
    .s_bin_tlast   (s_bin_tlast),
    .cfg_bins      (cfg_bins),
    .cfg_periods   (cfg_periods),
    .cfg_records   (cfg_records),
    .cfg_shift     (cfg_shift),
    .cfg_phase     (cfg_phase),
    .cfg_slope     (cfg_slope),
    .ctl_start     (ctl_start),
    .ctl_abort     (ctl_abort),
    .readout_done  (readout_done),
    .bin_real      (bin_real),
    .bin_imag      (bin_imag),
    .bin_angle     (bin_angle),
    .op_valid      (op_valid),
    .op_write      (op_write),
    .op_restart    (op_restart),
    .op_finish     (op_finish),
    .op_first      (op_first),
    .op_last       (op_last),
    .op_bin        (op_bin),
    .shift         (shift),
    .pipe_enable   (pipe_enable),
    .lane_idle     (lane_idle),
    .sts_armed     (sts_armed),
    .sts_running   (sts_running),
    .sts_busy      (sts_busy),
    .sts_done      (sts_done),
    .sts_frame_err (sts_frame_err),
    .sts_period    (sts_period)
  );

  // ROTATOR
  logic [TAG_WIDTH-1:0] op_tag;
  logic [TAG_WIDTH-1:0] cordic_tag;
  logic [15:0]          rotated_real;
  logic [15:0]          rotated_imag;

  assign op_tag = {op_valid, op_write, op_restart, op_finish, op_first, op_last, op_bin};

  mda_rotator #(
    .TAG_WIDTH       (TAG_WIDTH),
    .STEPS_PER_STAGE (CORDIC_STEPS_PER_STAGE)
  ) u_rotator (
    .clk          (gated_clk),
    .rst_n        (lane_rst_n),
    .bin_real     (bin_real),
    .bin_imag     (bin_imag),
    .angle        (bin_angle),
    .tag          (op_tag),
    .cordic_tag   (cordic_tag),
    .rotated_real (rotated_real),
    .rotated_imag (rotated_imag)
  );

  // PERIOD ACCUMULATOR
  logic        finished_valid;
  logic [23:0] finished_real;
  logic [23:0] finished_imag;
  logic [8:0]  finished_bin;
  logic        finished_first;
  logic        finished_last;

  mda_period_acc u_period_acc (
    .clk            (gated_clk),
    .rst_n          (lane_rst_n),
    .op_valid       (cordic_tag[14]),
    .op_write       (cordic_tag[13]),
    .op_restart     (cordic_tag[12]),
    .op_finish      (cordic_tag[11]),
    .op_first       (cordic_tag[10]),
    .op_last        (cordic_tag[9]),
    .op_bin         (cordic_tag[8:0]),
    .rotated_real   (rotated_real),
    .rotated_imag   (rotated_imag),
    .finished_valid (finished_valid),
    .finished_real  (finished_real),
    .finished_imag  (finished_imag),
    .finished_bin   (finished_bin),
    .finished_first (finished_first),
    .finished_last  (finished_last)
  );

  // RECORD END
  logic        own_valid;
  logic [31:0] own_data;
  logic [8:0]  own_bin;
  logic        own_first;
  logic        own_last;

  mda_record_end u_record_end (
    .clk            (gated_clk),
    .rst_n          (lane_rst_n),
    .shift          (shift),
    .finished_valid (finished_valid),
    .finished_real  (finished_real),
    .finished_imag  (finished_imag),
    .finished_bin   (finished_bin),
    .finished_first (finished_first),
    .finished_last  (finished_last),
    .ref_out_valid  (ref_out_valid),
    .ref_out_data   (ref_out_data),
    .own_valid      (own_valid),
    .own_data       (own_data),
    .own_bin        (own_bin),
    .own_first      (own_first),
    .own_last       (own_last)
  );

  // PRODUCTS
  logic        product_valid;
  logic [8:0]  product_bin;
  logic        product_first;
  logic        product_last;
  logic [47:0] cross_product;
  logic [23:0] auto_power;

  mda_products u_products (
    .clk           (gated_clk),
    .rst_n         (lane_rst_n),
    .own_valid     (own_valid),
    .own_data      (own_data),
    .own_bin       (own_bin),
    .own_first     (own_first),
    .own_last      (own_last),
    .ref_in_valid  (ref_in_valid),
    .ref_in_data   (ref_in_data),
    .product_valid (product_valid),
    .product_bin   (product_bin),
    .product_first (product_first),
    .product_last  (product_last),
    .cross_product (cross_product),
    .auto_power    (auto_power)
  );

  // AUTOSPECTRUM
  logic asp_active;

  mda_autospectrum u_autospectrum (
    .clk           (clk),
    .gated_clk     (gated_clk),
    .rst_n         (lane_rst_n),
    .lane_idle     (lane_idle),
    .own_valid     (own_valid),
    .own_bin       (own_bin),
    .product_valid (product_valid),
    .product_bin   (product_bin),
    .product_first (product_first),
    .auto_power    (auto_power),
    .asp_rd_en     (asp_rd_en),
    .asp_rd_addr   (asp_rd_addr),
    .asp_rd_data   (asp_rd_data),
    .asp_active    (asp_active)
  );

  // UPDATE SLOT
  mda_update_slot u_update_slot (
    .clk           (clk),
    .gated_clk     (gated_clk),
    .rst_n         (lane_rst_n),
    .ctl_parity    (ctl_parity),
    .product_valid (product_valid),
    .product_bin   (product_bin),
    .product_first (product_first),
    .product_last  (product_last),
    .cross_product (cross_product),
    .upd_valid     (upd_valid),
    .upd_first     (upd_first),
    .upd_bin       (upd_bin),
    .upd_data      (upd_data),
    .readout_done  (readout_done)
  );

  // The root gate also opens while the lane is in reset, so that every register behind it sees clock edges in reset.
  assign gate_enable = pipe_enable || asp_active || !lane_rst_n;

  // Chains are stitched by the flow.
  assign scan_out = 4'd0;

endmodule
