// Peregrine-MDA subsystem: four lanes, crossbar and banks, result unit, sequencer and register port.
module mda_top (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,

  // bin streams
  input  logic        s_bin0_tvalid,
  input  logic [31:0] s_bin0_tdata,
  input  logic        s_bin0_tlast,
  input  logic        s_bin1_tvalid,
  input  logic [31:0] s_bin1_tdata,
  input  logic        s_bin1_tlast,
  input  logic        s_bin2_tvalid,
  input  logic [31:0] s_bin2_tdata,
  input  logic        s_bin2_tlast,
  input  logic        s_bin3_tvalid,
  input  logic [31:0] s_bin3_tdata,
  input  logic        s_bin3_tlast,

  // register port
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_awaddr,       // [1:0] ignored
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,       // [1:0] ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // interrupt and test
  output logic        irq,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0] scan_in,            // [20:16] are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0] scan_out
);

  // RESETS
  logic core_rst_n;
  /* verilator lint_off SYNCASYNCNET */
  logic axi_port_rst_n;                   // also feeds the register-ready synchronizer
  /* verilator lint_on SYNCASYNCNET */
  logic core_ready;
  logic register_ready;
  logic [3:0] sts_ready;

  // The core's reset is asserted on clk as well as released on it, so no register of the core
  // changes between two clk edges when rst_n falls.
  mda_reset_sync_clocked u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  mda_reset_sync u_axi_reset (
    .clk        (axi_clk),
    .rst_n      (axi_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (axi_port_rst_n)
  );

  // The lanes leave reset after the top, so the core counts as ready only once every lane reports it.
  mda_sync_level u_core_ready (
    .clk       (clk),
    .test_mode (test_mode),
    .level_in  (core_rst_n & (&sts_ready)),
    .level_out (core_ready)
  );

  mda_sync_level u_register_ready (
    .clk       (axi_clk),
    .test_mode (test_mode),
    .level_in  (axi_port_rst_n),
    .level_out (register_ready)
  );

  // REGISTER PORT
  logic [9:0]       set_bins;
  logic [8:0]       set_periods;
  logic [8:0]       set_records;
  logic [3:0]       set_shift;
  logic [1:0]       set_ref_lane;
  logic [3:0][15:0] set_phase;
  logic [3:0][15:0] set_slope;
  logic [31:0]      set_floor;
  logic [8:0]       set_band_first;
  logic [8:0]       set_band_last;
  logic [3:0][8:0]  set_notch_first;
  logic [3:0][8:0]  set_notch_last;
  logic [3:0]       set_notch_enable;
  logic [2:0]       irq_enable;

  logic             req_toggle;
  logic [2:0]       req_kind;
  logic [1:0]       req_lane;
  logic [8:0]       req_bin;
  logic             req_half;
  logic [2:0]       req_mask;
  logic             ack_toggle;
  logic             ack_error;
  logic [31:0]      ack_data;

  logic [31:0]      status;
  logic [2:0]       irq_status;
  logic [3:0][47:0] res_sum;
  logic [3:0][47:0] coh_sum;
  logic [3:0][47:0] notch_sum;
  logic [3:0][47:0] inband_sum;
  logic [3:0][9:0]  floor_count;
  logic [3:0][9:0]  clamp_count;

  mda_axi_regs u_axi_regs (
    .axi_clk          (axi_clk),
    .port_rst_n       (axi_port_rst_n),
    .register_ready   (register_ready),
    .core_ready       (core_ready),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr[15:2]),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr[15:2]),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .set_bins         (set_bins),
    .set_periods      (set_periods),
    .set_records      (set_records),
    .set_shift        (set_shift),
    .set_ref_lane     (set_ref_lane),
    .set_phase        (set_phase),
    .set_slope        (set_slope),
    .set_floor        (set_floor),
    .set_band_first   (set_band_first),
    .set_band_last    (set_band_last),
    .set_notch_first  (set_notch_first),
    .set_notch_last   (set_notch_last),
    .set_notch_enable (set_notch_enable),
    .irq_enable       (irq_enable),
    .req_toggle       (req_toggle),
    .req_kind         (req_kind),
    .req_lane         (req_lane),
    .req_bin          (req_bin),
    .req_half         (req_half),
    .req_mask         (req_mask),
    .ack_toggle       (ack_toggle),
    .ack_error        (ack_error),
    .ack_data         (ack_data),
    .status           (status),
    .irq_status       (irq_status),
    .res_sum          (res_sum),
    .coh_sum          (coh_sum),
    .notch_sum        (notch_sum),
    .inband_sum       (inband_sum),
    .floor_count      (floor_count),
    .clamp_count      (clamp_count)
  );

  // CORE CONTROL
  logic [9:0]       cfg_bins;
  logic [7:0]       cfg_periods;
  logic [7:0]       cfg_records;
  logic [3:0]       cfg_shift;
  logic [1:0]       cfg_ref_lane;
  logic [3:0][15:0] cfg_phase;
  logic [3:0][15:0] cfg_slope;
  logic [31:0]      cfg_floor;
  logic [8:0]       cfg_band_first;
  logic [8:0]       cfg_band_last;
  logic [3:0][8:0]  cfg_notch_first;
  logic [3:0][8:0]  cfg_notch_last;
  logic [3:0]       cfg_notch_enable;

  logic             measurement_idle;
  logic             result_running;
  logic             result_allowed;
  logic             start_take;
  logic             result_take;
  logic             abort_take;
  logic             irq_clear;
  logic [2:0]       irq_clear_mask;

  logic             acc_req;
  logic             acc_write;
  logic [1:0]       acc_lane;
  logic [8:0]       acc_bin;
  logic [63:0]      acc_wdata;
  logic             acc_rvalid;
  logic [63:0]      acc_rdata;

  logic             result_acc_req;
  logic             result_acc_write;
  logic [1:0]       result_acc_lane;
  logic [8:0]       result_acc_bin;
  logic [63:0]      result_acc_wdata;
  logic             result_acc_rvalid;
  logic [63:0]      result_acc_rdata;
  logic             result_asp_req;
  logic [1:0]       result_asp_lane;
  logic [8:0]       result_asp_bin;
  logic             result_asp_rvalid;
  logic [31:0]      result_asp_rdata;

  logic [3:0]       asp_rd_en;
  logic [8:0]       asp_rd_addr;
  logic [3:0][31:0] asp_rd_data;

  mda_core_ctrl u_core_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .core_ready        (core_ready),
    .register_ready    (register_ready),
    .req_toggle        (req_toggle),
    .req_kind          (req_kind),
    .req_lane          (req_lane),
    .req_bin           (req_bin),
    .req_half          (req_half),
    .req_mask          (req_mask),
    .ack_toggle        (ack_toggle),
    .ack_error         (ack_error),
    .ack_data          (ack_data),
    .set_bins          (set_bins),
    .set_periods       (set_periods),
    .set_records       (set_records),
    .set_shift         (set_shift),
    .set_ref_lane      (set_ref_lane),
    .set_phase         (set_phase),
    .set_slope         (set_slope),
    .set_floor         (set_floor),
    .set_band_first    (set_band_first),
    .set_band_last     (set_band_last),
    .set_notch_first   (set_notch_first),
    .set_notch_last    (set_notch_last),
    .set_notch_enable  (set_notch_enable),
    .cfg_bins          (cfg_bins),
    .cfg_periods       (cfg_periods),
    .cfg_records       (cfg_records),
    .cfg_shift         (cfg_shift),
    .cfg_ref_lane      (cfg_ref_lane),
    .cfg_phase         (cfg_phase),
    .cfg_slope         (cfg_slope),
    .cfg_floor         (cfg_floor),
    .cfg_band_first    (cfg_band_first),
    .cfg_band_last     (cfg_band_last),
    .cfg_notch_first   (cfg_notch_first),
    .cfg_notch_last    (cfg_notch_last),
    .cfg_notch_enable  (cfg_notch_enable),
    .measurement_idle  (measurement_idle),
    .result_running    (result_running),
    .result_allowed    (result_allowed),
    .start_take        (start_take),
    .result_take       (result_take),
    .abort_take        (abort_take),
    .irq_clear         (irq_clear),
    .irq_clear_mask    (irq_clear_mask),
    .acc_req           (acc_req),
    .acc_write         (acc_write),
    .acc_lane          (acc_lane),
    .acc_bin           (acc_bin),
    .acc_wdata         (acc_wdata),
    .acc_rvalid        (acc_rvalid),
    .acc_rdata         (acc_rdata),
    .result_acc_req    (result_acc_req),
    .result_acc_write  (result_acc_write),
    .result_acc_lane   (result_acc_lane),
    .result_acc_bin    (result_acc_bin),
    .result_acc_wdata  (result_acc_wdata),
    .result_acc_rvalid (result_acc_rvalid),
    .result_acc_rdata  (result_acc_rdata),
    .result_asp_req    (result_asp_req),
    .result_asp_lane   (result_asp_lane),
    .result_asp_bin    (result_asp_bin),
    .result_asp_rvalid (result_asp_rvalid),
    .result_asp_rdata  (result_asp_rdata),
    .asp_rd_en         (asp_rd_en),
    .asp_rd_addr       (asp_rd_addr),
    .asp_rd_data       (asp_rd_data)
  );

  // SEQUENCER
  logic       ctl_start;
  logic       ctl_abort;
  logic       ctl_parity;
  logic [3:0] sts_armed;
  logic [3:0] sts_running;
  logic [3:0] sts_busy;
  logic [3:0] sts_done;
  logic [3:0] sts_frame_err;
  logic [3:0] sts_period;
  logic       check_enable;
  logic       bank_align_err;
  logic       bank_error;
  logic       bank_busy;
  logic       result_start;
  logic       result_busy;
  logic       result_done;

  mda_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .core_ready       (core_ready),
    .start_take       (start_take),
    .result_take      (result_take),
    .abort_take       (abort_take),
    .irq_clear        (irq_clear),
    .irq_clear_mask   (irq_clear_mask),
    .cfg_periods      (cfg_periods),
    .irq_enable       (irq_enable),
    .ctl_start        (ctl_start),
    .ctl_abort        (ctl_abort),
    .ctl_parity       (ctl_parity),
    .sts_armed        (sts_armed),
    .sts_running      (sts_running),
    .sts_busy         (sts_busy),
    .sts_done         (sts_done),
    .sts_frame_err    (sts_frame_err),
    .sts_period       (sts_period),
    .check_enable     (check_enable),
    .bank_align_err   (bank_align_err),
    .bank_error       (bank_error),
    .bank_busy        (bank_busy),
    .result_start     (result_start),
    .result_busy      (result_busy),
    .result_done      (result_done),
    .measurement_idle (measurement_idle),
    .result_running   (result_running),
    .result_allowed   (result_allowed),
    .status           (status),
    .irq_status       (irq_status),
    .irq              (irq)
  );

  // LANES
  logic [3:0]       ref_in_valid;
  logic [3:0][31:0] ref_in_data;
  logic [3:0]       ref_out_valid;
  logic [3:0][31:0] ref_out_data;
  logic [3:0]       upd_valid;
  logic [3:0]       upd_first;
  logic [3:0][8:0]  upd_bin;
  logic [3:0][47:0] upd_data;

  mda_lane u_lane0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .s_bin_tvalid  (s_bin0_tvalid),
    .s_bin_tdata   (s_bin0_tdata),
    .s_bin_tlast   (s_bin0_tlast),
    .cfg_bins      (cfg_bins),
    .cfg_periods   (cfg_periods),
    .cfg_records   (cfg_records),
    .cfg_shift     (cfg_shift),
    .cfg_phase     (cfg_phase[0]),
    .cfg_slope     (cfg_slope[0]),
    .ctl_start     (ctl_start),
    .ctl_abort     (ctl_abort),
    .ctl_parity    (ctl_parity),
    .ref_in_valid  (ref_in_valid[0]),
    .ref_in_data   (ref_in_data[0]),
    .ref_out_valid (ref_out_valid[0]),
    .ref_out_data  (ref_out_data[0]),
    .upd_valid     (upd_valid[0]),
    .upd_first     (upd_first[0]),
    .upd_bin       (upd_bin[0]),
    .upd_data      (upd_data[0]),
    .asp_rd_en     (asp_rd_en[0]),
    .asp_rd_addr   (asp_rd_addr),
    .asp_rd_data   (asp_rd_data[0]),
    .sts_ready     (sts_ready[0]),
    .sts_armed     (sts_armed[0]),
    .sts_running   (sts_running[0]),
    .sts_busy      (sts_busy[0]),
    .sts_done      (sts_done[0]),
    .sts_frame_err (sts_frame_err[0]),
    .sts_period    (sts_period[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  mda_lane u_lane1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .s_bin_tvalid  (s_bin1_tvalid),
    .s_bin_tdata   (s_bin1_tdata),
    .s_bin_tlast   (s_bin1_tlast),
    .cfg_bins      (cfg_bins),
    .cfg_periods   (cfg_periods),
    .cfg_records   (cfg_records),
    .cfg_shift     (cfg_shift),
    .cfg_phase     (cfg_phase[1]),
    .cfg_slope     (cfg_slope[1]),
    .ctl_start     (ctl_start),
    .ctl_abort     (ctl_abort),
    .ctl_parity    (ctl_parity),
    .ref_in_valid  (ref_in_valid[1]),
    .ref_in_data   (ref_in_data[1]),
    .ref_out_valid (ref_out_valid[1]),
    .ref_out_data  (ref_out_data[1]),
    .upd_valid     (upd_valid[1]),
    .upd_first     (upd_first[1]),
    .upd_bin       (upd_bin[1]),
    .upd_data      (upd_data[1]),
    .asp_rd_en     (asp_rd_en[1]),
    .asp_rd_addr   (asp_rd_addr),
    .asp_rd_data   (asp_rd_data[1]),
    .sts_ready     (sts_ready[1]),
    .sts_armed     (sts_armed[1]),
    .sts_running   (sts_running[1]),
    .sts_busy      (sts_busy[1]),
    .sts_done      (sts_done[1]),
    .sts_frame_err (sts_frame_err[1]),
    .sts_period    (sts_period[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  mda_lane u_lane2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .s_bin_tvalid  (s_bin2_tvalid),
    .s_bin_tdata   (s_bin2_tdata),
    .s_bin_tlast   (s_bin2_tlast),
    .cfg_bins      (cfg_bins),
    .cfg_periods   (cfg_periods),
    .cfg_records   (cfg_records),
    .cfg_shift     (cfg_shift),
    .cfg_phase     (cfg_phase[2]),
    .cfg_slope     (cfg_slope[2]),
    .ctl_start     (ctl_start),
    .ctl_abort     (ctl_abort),
    .ctl_parity    (ctl_parity),
    .ref_in_valid  (ref_in_valid[2]),
    .ref_in_data   (ref_in_data[2]),
    .ref_out_valid (ref_out_valid[2]),
    .ref_out_data  (ref_out_data[2]),
    .upd_valid     (upd_valid[2]),
    .upd_first     (upd_first[2]),
    .upd_bin       (upd_bin[2]),
    .upd_data      (upd_data[2]),
    .asp_rd_en     (asp_rd_en[2]),
    .asp_rd_addr   (asp_rd_addr),
    .asp_rd_data   (asp_rd_data[2]),
    .sts_ready     (sts_ready[2]),
    .sts_armed     (sts_armed[2]),
    .sts_running   (sts_running[2]),
    .sts_busy      (sts_busy[2]),
    .sts_done      (sts_done[2]),
    .sts_frame_err (sts_frame_err[2]),
    .sts_period    (sts_period[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  mda_lane u_lane3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .s_bin_tvalid  (s_bin3_tvalid),
    .s_bin_tdata   (s_bin3_tdata),
    .s_bin_tlast   (s_bin3_tlast),
    .cfg_bins      (cfg_bins),
    .cfg_periods   (cfg_periods),
    .cfg_records   (cfg_records),
    .cfg_shift     (cfg_shift),
    .cfg_phase     (cfg_phase[3]),
    .cfg_slope     (cfg_slope[3]),
    .ctl_start     (ctl_start),
    .ctl_abort     (ctl_abort),
    .ctl_parity    (ctl_parity),
    .ref_in_valid  (ref_in_valid[3]),
    .ref_in_data   (ref_in_data[3]),
    .ref_out_valid (ref_out_valid[3]),
    .ref_out_data  (ref_out_data[3]),
    .upd_valid     (upd_valid[3]),
    .upd_first     (upd_first[3]),
    .upd_bin       (upd_bin[3]),
    .upd_data      (upd_data[3]),
    .asp_rd_en     (asp_rd_en[3]),
    .asp_rd_addr   (asp_rd_addr),
    .asp_rd_data   (asp_rd_data[3]),
    .sts_ready     (sts_ready[3]),
    .sts_armed     (sts_armed[3]),
    .sts_running   (sts_running[3]),
    .sts_busy      (sts_busy[3]),
    .sts_done      (sts_done[3]),
    .sts_frame_err (sts_frame_err[3]),
    .sts_period    (sts_period[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // CROSSBAR AND BANKS
  mda_bank_array u_bank_array (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .upd_valid    (upd_valid),
    .upd_first    (upd_first),
    .upd_bin      (upd_bin),
    .upd_data     (upd_data),
    .check_enable (check_enable),
    .align_err    (bank_align_err),
    .bank_err     (bank_error),
    .busy         (bank_busy),
    .acc_req      (acc_req),
    .acc_write    (acc_write),
    .acc_lane     (acc_lane),
    .acc_bin      (acc_bin),
    .acc_wdata    (acc_wdata),
    .acc_rvalid   (acc_rvalid),
    .acc_rdata    (acc_rdata)
  );

  // REFERENCE BROADCAST
  mda_ref_broadcast u_ref_broadcast (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .ref_lane      (cfg_ref_lane),
    .ref_out_valid (ref_out_valid),
    .ref_out_data  (ref_out_data),
    .ref_in_valid  (ref_in_valid),
    .ref_in_data   (ref_in_data)
  );

  // RESULT UNIT
  mda_result_unit u_result_unit (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .start            (result_start),
    .cfg_bins         (cfg_bins),
    .cfg_ref_lane     (cfg_ref_lane),
    .cfg_floor        (cfg_floor),
    .cfg_band_first   (cfg_band_first),
    .cfg_band_last    (cfg_band_last),
    .cfg_notch_first  (cfg_notch_first),
    .cfg_notch_last   (cfg_notch_last),
    .cfg_notch_enable (cfg_notch_enable),
    .busy             (result_busy),
    .done             (result_done),
    .acc_req          (result_acc_req),
    .acc_write        (result_acc_write),
    .acc_lane         (result_acc_lane),
    .acc_bin          (result_acc_bin),
    .acc_wdata        (result_acc_wdata),
    .acc_rvalid       (result_acc_rvalid),
    .acc_rdata        (result_acc_rdata),
    .asp_req          (result_asp_req),
    .asp_lane         (result_asp_lane),
    .asp_bin          (result_asp_bin),
    .asp_rvalid       (result_asp_rvalid),
    .asp_rdata        (result_asp_rdata),
    .res_sum          (res_sum),
    .coh_sum          (coh_sum),
    .notch_sum        (notch_sum),
    .inband_sum       (inband_sum),
    .floor_count      (floor_count),
    .clamp_count      (clamp_count)
  );

  // The flow inserts the top's own chains.
  assign scan_out[20:16] = 5'd0;

endmodule
