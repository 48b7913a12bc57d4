`timescale 1ns / 1ps

module fourstate_harness;

  localparam int LANES = 4;
  localparam int BINS = 8;
  localparam int PERIODS = 2;
  localparam int RECORDS = 2;
  localparam int SETTLE_CYCLES = 4;       // clk cycles after both resets before outputs are judged
  localparam int TIMEOUT_CYCLES = 20000;

  // CLOCKS AND RESETS
  // axi_clk is clk divided by two with rising edges aligned, as outside the block.
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  int   cycle = 0;

  always begin
    #4.348;
    clk = 1'b1;
    axi_clk = ~axi_clk;
    #4.347;
    clk = 1'b0;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // DUT
  logic        bin_valid [LANES];
  logic [31:0] bin_data [LANES];
  logic        bin_last [LANES];

  logic        awvalid = 1'b0;
  logic [15:0] awaddr = 16'h0;
  logic        wvalid = 1'b0;
  logic [31:0] wdata = 32'h0;
  logic [3:0]  wstrb = 4'h0;
  logic        bready = 1'b0;
  logic        arvalid = 1'b0;
  logic [15:0] araddr = 16'h0;
  logic        rready = 1'b0;

  wire         awready;
  wire         wready;
  wire         bvalid;
  wire  [1:0]  bresp;
  wire         arready;
  wire         rvalid;
  wire  [31:0] rdata;
  wire  [1:0]  rresp;
  wire         irq;
  wire  [20:0] scan_out;

  initial
    for (int lane = 0; lane < LANES; lane++) begin
      bin_valid[lane] = 1'b0;
      bin_data[lane] = 32'h0;
      bin_last[lane] = 1'b0;
    end

  mda_top dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .s_bin0_tvalid (bin_valid[0]),
    .s_bin0_tdata  (bin_data[0]),
    .s_bin0_tlast  (bin_last[0]),
    .s_bin1_tvalid (bin_valid[1]),
    .s_bin1_tdata  (bin_data[1]),
    .s_bin1_tlast  (bin_last[1]),
    .s_bin2_tvalid (bin_valid[2]),
    .s_bin2_tdata  (bin_data[2]),
    .s_bin2_tlast  (bin_last[2]),
    .s_bin3_tvalid (bin_valid[3]),
    .s_bin3_tdata  (bin_data[3]),
    .s_bin3_tlast  (bin_last[3]),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_awaddr  (awaddr),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_bresp   (bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_araddr  (araddr),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (21'h0),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUTS
  // Lane ports are reached by instance and port name, which the top netlist keeps.
  wire [9:0] top_controls = {awready, wready, bvalid, bresp, arready, rvalid, rresp, irq};
  wire [8:0] lane_controls [LANES];

  `define LANE_CONTROLS(L) \
    assign lane_controls[L] = {dut.u_lane``L.upd_valid, dut.u_lane``L.ref_out_valid, dut.u_lane``L.sts_ready, \
                               dut.u_lane``L.sts_armed, dut.u_lane``L.sts_running, dut.u_lane``L.sts_busy, \
                               dut.u_lane``L.sts_done, dut.u_lane``L.sts_frame_err, dut.u_lane``L.sts_period};
  `LANE_CONTROLS(0)
  `LANE_CONTROLS(1)
  `LANE_CONTROLS(2)
  `LANE_CONTROLS(3)

  string top_names [10] = '{"s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp[1]", "s_axi_bresp[0]",
                            "s_axi_arready", "s_axi_rvalid", "s_axi_rresp[1]", "s_axi_rresp[0]", "irq"};
  string lane_names [9] = '{"upd_valid", "ref_out_valid", "sts_ready", "sts_armed", "sts_running", "sts_busy",
                            "sts_done", "sts_frame_err", "sts_period"};

  // UNKNOWN VALUE MONITOR
  // Outputs are sampled in the middle of the low phase of clk, away from every edge.
  bit judging = 1'b0;
  int judged_cycles = 0;
  int unknown_count = 0;
  int failures = 0;
  int result_words = 0;
  int unknown_results = 0;

  always @(negedge clk) begin
    if (judging) begin
      judged_cycles++;
      for (int i = 0; i < 10; i++)
        if (top_controls[9 - i] !== 1'b0 && top_controls[9 - i] !== 1'b1)
          report_unknown($sformatf("mda_top.%s", top_names[i]), top_controls[9 - i]);
      for (int lane = 0; lane < LANES; lane++)
        for (int i = 0; i < 9; i++)
          if (lane_controls[lane][8 - i] !== 1'b0 && lane_controls[lane][8 - i] !== 1'b1)
            report_unknown($sformatf("u_lane%0d.%s", lane, lane_names[i]), lane_controls[lane][8 - i]);
    end
  end

  task automatic report_unknown(input string name, input logic value);
    unknown_count++;
    if (unknown_count <= 20)
      $display("[cycle %0d] UNKNOWN %s = %b", cycle, name, value);
  endtask

  task automatic fail(input string reason);
    failures++;
    $display("[cycle %0d] FAIL %s", cycle, reason);
  endtask

  // REGISTER PORT
  // Handshakes are sampled at the clk fall before each axi_clk rise and driven 1 ns after it,
  // which keeps the port free of races with zero-delay cell models.
  task automatic before_axi_edge();
    do
      @(negedge clk);
    while (axi_clk !== 1'b0);
  endtask

  task automatic after_axi_edge();
    @(posedge axi_clk);
    #1;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] value, output logic [1:0] response);
    bit done;
    after_axi_edge();
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = value;
    wstrb = 4'hF;
    bready = 1'b1;
    done = 1'b0;
    for (int waited = 0; waited < 1000 && !done; waited++) begin
      bit address_taken;
      bit data_taken;
      before_axi_edge();
      address_taken = awvalid && awready === 1'b1;
      data_taken = wvalid && wready === 1'b1;
      done = !awvalid && !wvalid && bvalid === 1'b1;
      response = bresp;
      after_axi_edge();
      if (address_taken)
        awvalid = 1'b0;
      if (data_taken)
        wvalid = 1'b0;
    end
    if (!done) begin
      fail($sformatf("write 0x%04h: no response", address));
      response = 2'bxx;
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] value, output logic [1:0] response);
    bit done;
    after_axi_edge();
    arvalid = 1'b1;
    araddr = address;
    rready = 1'b1;
    done = 1'b0;
    for (int waited = 0; waited < 1000 && !done; waited++) begin
      bit address_taken;
      before_axi_edge();
      address_taken = arvalid && arready === 1'b1;
      done = !arvalid && rvalid === 1'b1;
      value = rdata;
      response = rresp;
      after_axi_edge();
      if (address_taken)
        arvalid = 1'b0;
    end
    if (!done) begin
      fail($sformatf("read 0x%04h: no response", address));
      response = 2'bxx;
    end
    arvalid = 1'b0;
    rready = 1'b0;
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] value, input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, value, response);
    if (response !== expected)
      fail($sformatf("write 0x%04h: response %b, expected %b", address, response, expected));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                             input logic [1:0] expected_response);
    logic [31:0] value;
    logic [1:0]  response;
    axi_read(address, value, response);
    if (response !== expected_response || (value & mask) !== (expected & mask))
      fail($sformatf("read 0x%04h: 0x%08h %b, expected 0x%08h %b under mask 0x%08h", address, value, response,
                     expected, expected_response, mask));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input int attempts);
    logic [31:0] value;
    logic [1:0]  response;
    for (int i = 0; i < attempts; i++) begin
      axi_read(16'h0008, value, response);
      if ((value & mask) === (expected & mask))
        return;
    end
    fail($sformatf("STATUS 0x%08h never matched 0x%08h under mask 0x%08h", value, expected, mask));
  endtask

  // RESULT READS
  // Every word read here was computed from inputs taken after both resets, so an unknown bit means
  // that a result depends on a value that a register or SRAM word held before them.
  task automatic read_known(input logic [15:0] address, input string name);
    logic [31:0] value;
    logic [1:0]  response;
    axi_read(address, value, response);
    result_words++;
    if (response !== 2'b00) begin
      fail($sformatf("read 0x%04h (%s): response %b", address, name, response));
    end else if ($isunknown(value)) begin
      unknown_results++;
      fail($sformatf("read 0x%04h (%s): unknown result bits in 0x%08h", address, name, value));
    end
  endtask

  // Bins at or above N keep their power-up words, so only bins below N are read.
  task automatic read_windows(input string bank_contents);
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < BINS; k++) begin
        read_known(16'h8000 + 16'(16'h1000 * lane + 8 * k),
                   $sformatf("%s lane %0d bin %0d real", bank_contents, lane, k));
        read_known(16'h8004 + 16'(16'h1000 * lane + 8 * k),
                   $sformatf("%s lane %0d bin %0d imaginary", bank_contents, lane, k));
      end
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < BINS; k++)
        read_known(16'h4000 + 16'(16'h0800 * lane + 4 * k), $sformatf("autospectrum lane %0d bin %0d", lane, k));
  endtask

  task automatic read_result_registers();
    string sums [4] = '{"RES_SUM", "COH_SUM", "NOTCH_SUM", "INBAND_SUM"};
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < 4; i++) begin
        read_known(16'h0100 + 16'(16'h40 * lane + 8 * i), $sformatf("%s_%0d low", sums[i], lane));
        read_known(16'h0104 + 16'(16'h40 * lane + 8 * i), $sformatf("%s_%0d high", sums[i], lane));
      end
      read_known(16'h0120 + 16'(16'h40 * lane), $sformatf("FLOOR_COUNT_%0d", lane));
      read_known(16'h0124 + 16'(16'h40 * lane), $sformatf("CLAMP_COUNT_%0d", lane));
    end
  endtask

  task automatic wait_irq(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      if (irq === 1'b1)
        return;
    end
    fail("no interrupt");
  endtask

  // STREAMS
  // A pre-roll bin with tlast arms every lane, then R records of P periods follow without gaps.
  task automatic play_streams();
    int total;
    total = 1 + BINS * PERIODS * RECORDS;
    for (int t = 0; t < total; t++) begin
      @(posedge clk);
      #1;
      for (int lane = 0; lane < LANES; lane++) begin
        bin_valid[lane] = 1'b1;
        bin_data[lane] = $urandom;
        bin_last[lane] = (t == 0) || ((t - 1) % BINS == BINS - 1);
      end
    end
    @(posedge clk);
    #1;
    for (int lane = 0; lane < LANES; lane++) begin
      bin_valid[lane] = 1'b0;
      bin_data[lane] = 32'h0;
      bin_last[lane] = 1'b0;
    end
  endtask

  // NETLIST DELAYS
  // Clock buffers in a zero-delay netlist add delta cycles, so a register on a deep clock branch
  // would see its neighbour's new output. A clock-to-output delay on every register, from an SDF
  // file per netlist, keeps each capture on the old value.
  reg [8*1024-1:0] sdf_top;
  reg [8*1024-1:0] sdf_lane;

  initial begin
    if ($value$plusargs("sdf_top=%s", sdf_top))
      $sdf_annotate(sdf_top, dut);
    if ($value$plusargs("sdf_lane=%s", sdf_lane)) begin
      $sdf_annotate(sdf_lane, dut.u_lane0);
      $sdf_annotate(sdf_lane, dut.u_lane1);
      $sdf_annotate(sdf_lane, dut.u_lane2);
      $sdf_annotate(sdf_lane, dut.u_lane3);
    end
  end

  // SEQUENCE
  initial begin
    logic [31:0] value;
    logic [1:0]  response;

    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    judging = 1'b1;

    // Registers
    read_expect(16'h0000, 32'hFFFF_FFFF, 32'h4D44_4131, 2'b00);
    wait_status(32'h0000_0001, 32'h0000_0001, 50);
    write_expect(16'h0010, 32'h7, 2'b00);
    write_expect(16'h0020, BINS, 2'b00);
    write_expect(16'h0024, PERIODS, 2'b00);
    write_expect(16'h0028, RECORDS, 2'b00);
    write_expect(16'h002C, 32'h1, 2'b00);
    write_expect(16'h0030, 32'h1, 2'b00);
    for (int lane = 0; lane < LANES; lane++) begin
      write_expect(16'h0040 + 16'(8 * lane), 32'h1000 * lane, 2'b00);
      write_expect(16'h0044 + 16'(8 * lane), 32'h0100 + lane, 2'b00);
    end
    write_expect(16'h0064, 32'h0007_0000, 2'b00);
    write_expect(16'h0070, 32'h8003_0002, 2'b00);
    read_expect(16'h0020, 32'hFFFF_FFFF, BINS, 2'b00);
    read_expect(16'h0064, 32'hFFFF_FFFF, 32'h0007_0000, 2'b00);
    read_expect(16'h0FF0, 32'h0, 32'h0, 2'b10);
    write_expect(16'h0000, 32'h0, 2'b10);
    write_expect(16'h0004, 32'h3, 2'b10);
    write_expect(16'h0004, 32'h2, 2'b10);

    // Window reads before any measurement: data unknown, response known
    axi_read(16'h4000, value, response);
    if (response !== 2'b00)
      fail($sformatf("ASP window read: response %b", response));
    axi_read(16'h8004, value, response);
    if (response !== 2'b00)
      fail($sformatf("BANK window read: response %b", response));

    // Measurement
    write_expect(16'h0004, 32'h1, 2'b00);
    read_expect(16'h0008, 32'h0000_0007, 32'h0000_0003, 2'b00);
    repeat (20) @(posedge clk);
    fork
      play_streams();
      wait_irq(TIMEOUT_CYCLES);
    join
    read_expect(16'h0008, 32'h0000_00FF, 32'h0000_0009, 2'b00);
    read_expect(16'h000C, 32'hFFFF_FFFF, 32'h0000_0001, 2'b00);
    write_expect(16'h000C, 32'h1, 2'b00);
    read_windows("cross spectrum");

    // Result pass
    write_expect(16'h0004, 32'h2, 2'b00);
    wait_irq(TIMEOUT_CYCLES);
    read_expect(16'h0008, 32'h0000_00FF, 32'h0000_0029, 2'b00);
    read_result_registers();
    read_windows("gain");
    write_expect(16'h000C, 32'h4, 2'b00);
    repeat (20) @(posedge clk);

    if (failures == 0 && unknown_count == 0)
      $display("FOURSTATE PASS: %0d cycles judged, no control output unknown, %0d result words known", judged_cycles,
               result_words);
    else
      $display("FOURSTATE FAIL: %0d unknown samples, %0d failed accesses ", unknown_count, failures,
               "(%0d unknown result words) over %0d judged cycles", unknown_results, judged_cycles);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(TIMEOUT_CYCLES * 8.695 * 4);
    $display("FOURSTATE FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
