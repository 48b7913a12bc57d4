`timescale 1ns / 1ps

module scan_harness;

  parameter int CHAINS = 4;
  parameter int CYCLES = 2;

  // CLOCKS AND CONTROLS
  // Shift mode: both clocks at 40 ns with rising edges aligned, resets released and the reset
  // synchronizers bypassed.
  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  mda_top dut (
    .clk           (clk),
    .axi_clk       (clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .s_bin0_tvalid (1'b0),
    .s_bin0_tdata  (32'h0),
    .s_bin0_tlast  (1'b0),
    .s_bin1_tvalid (1'b0),
    .s_bin1_tdata  (32'h0),
    .s_bin1_tlast  (1'b0),
    .s_bin2_tvalid (1'b0),
    .s_bin2_tdata  (32'h0),
    .s_bin2_tlast  (1'b0),
    .s_bin3_tvalid (1'b0),
    .s_bin3_tdata  (32'h0),
    .s_bin3_tlast  (1'b0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (16'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (16'h0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .irq           (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  mda_lane dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_bin_tvalid  (1'b0),
    .s_bin_tdata   (32'h0),
    .s_bin_tlast   (1'b0),
    .cfg_bins      (10'h0),
    .cfg_periods   (8'h0),
    .cfg_records   (8'h0),
    .cfg_shift     (4'h0),
    .cfg_phase     (16'h0),
    .cfg_slope     (16'h0),
    .ctl_start     (1'b0),
    .ctl_abort     (1'b0),
    .ctl_parity    (1'b0),
    .ref_in_valid  (1'b0),
    .ref_in_data   (32'h0),
    .ref_out_valid (),
    .ref_out_data  (),
    .upd_valid     (),
    .upd_first     (),
    .upd_bin       (),
    .upd_data      (),
    .asp_rd_en     (1'b0),
    .asp_rd_addr   (9'h0),
    .asp_rd_data   (),
    .sts_ready     (),
    .sts_armed     (),
    .sts_running   (),
    .sts_busy      (),
    .sts_done      (),
    .sts_frame_err (),
    .sts_period    (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // NETLIST DELAYS
  // A clock-to-output delay on every register keeps each capture on the old value behind the
  // zero-delay clock tree.
  reg [8*1024-1:0] sdf_top;
  reg [8*1024-1:0] sdf_lane;

  initial begin
`ifdef SCAN_TOP
    if ($value$plusargs("sdf_top=%s", sdf_top))
      $sdf_annotate(sdf_top, dut);
    if ($value$plusargs("sdf_lane=%s", sdf_lane)) begin
      $sdf_annotate(sdf_lane, dut.u_lane0);
      $sdf_annotate(sdf_lane, dut.u_lane1);
      $sdf_annotate(sdf_lane, dut.u_lane2);
      $sdf_annotate(sdf_lane, dut.u_lane3);
    end
`else
    if ($value$plusargs("sdf_lane=%s", sdf_lane))
      $sdf_annotate(sdf_lane, dut);
`endif
  end

  // SHIFT
  // Line k of the output file is scan_out after k rising edges, sampled with the clock low, just
  // before pattern word k is driven.
  logic [CHAINS-1:0] pattern [CYCLES];
  reg [8*1024-1:0] pattern_file;
  reg [8*1024-1:0] output_file;
  int out;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("out=%s", output_file)) begin
      $display("SCAN HARNESS FAIL: +pattern= and +out= are required");
      $finish;
    end
    $readmemh(pattern_file, pattern);
    out = $fopen(output_file, "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #10;
      $fdisplay(out, "%b", scan_out);
      scan_in = pattern[cycle];
      if (cycle % 100 == 0) begin
        $display("SCAN HARNESS cycle %0d of %0d", cycle, CYCLES);
        $fflush();
      end
      #10;
      clk = 1'b1;
      #20;
      clk = 1'b0;
    end
    $fclose(out);
    $display("SCAN HARNESS DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
