module mda_collisions_tb;

  // REGISTER MAP
  localparam logic [15:0] ADDR_CMD        = 16'h0004;
  localparam logic [15:0] ADDR_STATUS     = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] ADDR_BINS       = 16'h0020;
  localparam logic [15:0] ADDR_PERIODS    = 16'h0024;
  localparam logic [15:0] ADDR_RECORDS    = 16'h0028;
  localparam logic [15:0] ADDR_FLOOR      = 16'h0060;
  localparam logic [15:0] ADDR_RESULTS    = 16'h0100;
  localparam logic [15:0] ADDR_ASP        = 16'h4000;
  localparam logic [15:0] ADDR_BANK       = 16'h8000;

  localparam logic [31:0] CMD_START  = 32'h1;
  localparam logic [31:0] CMD_RESULT = 32'h2;
  localparam logic [31:0] CMD_ABORT  = 32'h4;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] NONE   = 2'b11;

  localparam logic [31:0] ST_READY       = 32'h0000_0001;
  localparam logic [31:0] ST_ARMED       = 32'h0000_0002;
  localparam logic [31:0] ST_RUNNING     = 32'h0000_0004;
  localparam logic [31:0] ST_DONE        = 32'h0000_0008;
  localparam logic [31:0] ST_RESULT_BUSY = 32'h0000_0010;
  localparam logic [31:0] ST_RESULT_DONE = 32'h0000_0020;
  localparam logic [31:0] ST_ERROR       = 32'h0000_0040;
  localparam logic [31:0] ST_ABORTED     = 32'h0000_0080;
  localparam logic [31:0] ST_STATE       = 32'h0000_00FF;

  localparam int LANES = 4;
  localparam int BINS = 8;
  localparam int AXI_TIMEOUT = 4000;
  localparam int CORE_RESET_MIN = 8;
  localparam int AXI_RESET_MIN = 4;
  localparam realtime SKEW_NS = 1.0;

  // CLOCKS
  // 4.347 ns high and 4.348 ns low, so axi_clk toggles on every clk rise and both edges stay exact.
  logic   clk;
  logic   axi_clk;
  logic   rst_n;
  logic   axi_rst_n;
  longint clk_cycle;
  longint axi_cycle;

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #4.348;
      axi_clk = ~axi_clk;
      clk = 1'b1;
      #4.347;
      clk = 1'b0;
    end
  end

  initial begin
    clk_cycle = 0;
    axi_cycle = 0;
  end

  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  always @(posedge axi_clk)
    axi_cycle <= axi_cycle + 1;

  // DUT
  logic        bin_valid;
  logic [31:0] bin_data [LANES];
  logic        bin_last;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic [20:0] scan_out;

  // Lane 3's stream one cycle late, which breaks the alignment of the lanes
  bit          late_lane;
  logic        late_valid;
  logic        late_last;
  logic [31:0] late_data;

  always @(posedge clk) begin
    late_valid <= bin_valid;
    late_last <= bin_last;
    late_data <= bin_data[3];
  end

  mda_top dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .s_bin0_tvalid (bin_valid),
    .s_bin0_tdata  (bin_data[0]),
    .s_bin0_tlast  (bin_last),
    .s_bin1_tvalid (bin_valid),
    .s_bin1_tdata  (bin_data[1]),
    .s_bin1_tlast  (bin_last),
    .s_bin2_tvalid (bin_valid),
    .s_bin2_tdata  (bin_data[2]),
    .s_bin2_tlast  (bin_last),
    .s_bin3_tvalid (late_lane ? late_valid : bin_valid),
    .s_bin3_tdata  (late_lane ? late_data : bin_data[3]),
    .s_bin3_tlast  (late_lane ? late_last : bin_last),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (21'd0),
    .scan_out      (scan_out)
  );

  // VERDICT
  int errors;
  int checks;

  task automatic expect_true(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("[%0t] COLLISION FAIL %s", $time, what);
    end
  endtask

  // CORE EVENTS
  // The clk cycle of the last command taken and of the last measurement finish, read from the core.
  longint start_cycle;
  longint abort_cycle;
  longint clear_cycle;
  longint finish_cycle;
  int     start_count;
  int     start_in_reset;

  initial begin
    start_cycle = -1;
    abort_cycle = -1;
    clear_cycle = -1;
    finish_cycle = -1;
    start_count = 0;
    start_in_reset = 0;
  end

  always @(posedge clk) begin
    if (dut.u_core_ctrl.start_take && !dut.core_rst_n)
      start_in_reset <= start_in_reset + 1;
    if (dut.u_core_ctrl.start_take && dut.core_rst_n) begin
      start_cycle <= clk_cycle;
      start_count <= start_count + 1;
    end
    if (dut.u_core_ctrl.abort_take)
      abort_cycle <= clk_cycle;
    if (dut.u_core_ctrl.irq_clear)
      clear_cycle <= clk_cycle;
    if (dut.u_sequencer.finish)
      finish_cycle <= clk_cycle;
  end

  // AXI4-LITE MASTER
  // Inputs change 1 ns after an axi_clk edge and outputs are sampled 1 ns before one. bready and rready stay
  // high. b_cycle and r_cycle are the axi_clk edges at which the responses were taken.
  logic [1:0]  write_response;
  logic [1:0]  read_response;
  logic [31:0] read_data;
  longint      b_cycle;
  longint      r_cycle;
  bit          lanes_armed_at_response;

  task automatic axi_access(input bit do_write, input logic [15:0] write_address, input logic [31:0] write_data,
                            input logic [3:0] write_strobe, input int aw_delay, input int w_delay, input bit do_read,
                            input logic [15:0] read_address, input int ar_delay);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    int cycle;

    aw_done = !do_write;
    w_done = !do_write;
    b_done = !do_write;
    ar_done = !do_read;
    r_done = !do_read;
    write_response = NONE;
    read_response = NONE;
    read_data = 32'h0;
    b_cycle = -1;
    r_cycle = -1;
    cycle = 0;

    @(posedge axi_clk);
    #(SKEW_NS);
    while (!(b_done && r_done)) begin
      if (!aw_done && cycle >= aw_delay) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = write_address;
      end
      if (!w_done && cycle >= w_delay) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = write_data;
        s_axi_wstrb = write_strobe;
      end
      if (!ar_done && cycle >= ar_delay) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = read_address;
      end

      // Sample point
      #(17.39 - 2 * SKEW_NS);
      if (axi_rst_n !== 1'b1) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        #(2 * SKEW_NS);
        return;
      end
      if (!b_done && s_axi_bvalid === 1'b1) begin
        b_done = 1'b1;
        write_response = s_axi_bresp;
        b_cycle = axi_cycle + 1;
        lanes_armed_at_response = dut.sts_armed == 4'hF;
      end
      if (!r_done && s_axi_rvalid === 1'b1) begin
        r_done = 1'b1;
        read_response = s_axi_rresp;
        read_data = s_axi_rdata;
        r_cycle = axi_cycle + 1;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        w_done = 1'b1;
      if (s_axi_arvalid && s_axi_arready === 1'b1)
        ar_done = 1'b1;

      // Drive point
      #(2 * SKEW_NS);
      if (aw_done)
        s_axi_awvalid = 1'b0;
      if (w_done)
        s_axi_wvalid = 1'b0;
      if (ar_done)
        s_axi_arvalid = 1'b0;
      cycle++;
      if (cycle > AXI_TIMEOUT) begin
        expect_true(1'b0, $sformatf("transfer hangs (write 0x%04h, read 0x%04h)", write_address, read_address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        return;
      end
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    axi_access(1'b1, address, data, 4'hF, 0, 0, 1'b0, 16'h0, 0);
  endtask

  task automatic read_register(input logic [15:0] address);
    axi_access(1'b0, 16'h0, 32'h0, 4'h0, 0, 0, 1'b1, address, 0);
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected,
                              input string what);
    write_register(address, data);
    expect_true(write_response === expected, $sformatf("%s: write 0x%08h to 0x%04h answered %02b, expected %02b", what,
                                                       data, address, write_response, expected));
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] value, input string what);
    read_register(address);
    expect_true(read_response === OKAY, $sformatf("%s: read of 0x%04h answered %02b", what, address, read_response));
    value = read_data;
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_value(address, value, what);
    expect_true(value === expected, $sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, address, value,
                                              expected));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    for (int polls = 0; polls < 20000; polls++) begin
      read_value(ADDR_STATUS, status, what);
      if ((status & mask) == value)
        return;
    end
    expect_true(1'b0, $sformatf("%s: STATUS 0x%08h never matched 0x%08h under 0x%08h", what, status, value, mask));
  endtask

  // STREAMS
  // All four lanes share the framing. A one-bin pre-roll with tlast arms the lanes, then N * P * R bins follow
  // with no gap.
  bit stream_busy;
  int stream_seed;

  task automatic stream(input int periods, input bit at_once);
    if (!at_once) begin
      @(posedge clk);
      #(SKEW_NS);
    end
    bin_valid = 1'b1;
    bin_last = 1'b1;
    for (int period = 0; period < periods; period++) begin
      for (int bin = 0; bin < BINS; bin++) begin
        @(posedge clk);
        #(SKEW_NS);
        bin_valid = 1'b1;
        bin_last = bin == BINS - 1;
        for (int lane = 0; lane < LANES; lane++)
          bin_data[lane] = $random(stream_seed);
      end
    end
    @(posedge clk);
    #(SKEW_NS);
    bin_valid = 1'b0;
    bin_last = 1'b0;
    stream_busy = 1'b0;
  endtask

  task automatic start_stream(input int periods);
    stream_busy = 1'b1;
    fork
      stream(periods, 1'b0);
    join_none
  endtask

  task automatic wait_stream();
    while (stream_busy)
      @(posedge clk);
  endtask

  // MEASUREMENT STEPS
  task automatic settings(input int periods, input int records);
    write_expect(ADDR_BINS, BINS, OKAY, "settings");
    write_expect(ADDR_PERIODS, periods, OKAY, "settings");
    write_expect(ADDR_RECORDS, records, OKAY, "settings");
    write_expect(ADDR_IRQ_ENABLE, 32'h7, OKAY, "settings");
  endtask

  task automatic clear_interrupts();
    write_expect(ADDR_IRQ_STATUS, 32'h7, OKAY, "clear interrupts");
  endtask

  task automatic measure_done(input string what);
    clear_interrupts();
    write_expect(ADDR_CMD, CMD_START, OKAY, {what, " START"});
    start_stream(2);
    wait_stream();
    wait_status(ST_STATE, ST_READY | ST_DONE, {what, " DONE"});
  endtask

  task automatic result_done(input string what);
    write_expect(ADDR_CMD, CMD_RESULT, OKAY, {what, " RESULT"});
    wait_status(ST_RESULT_BUSY | ST_RESULT_DONE, ST_RESULT_DONE, {what, " RESULT_DONE"});
  endtask

  task automatic read_results(output logic [31:0] values [LANES * 10]);
    for (int lane = 0; lane < LANES; lane++)
      for (int index = 0; index < 10; index++)
        read_value(ADDR_RESULTS + 16'(lane * 16'h40) + 16'(4 * index), values[lane * 10 + index], "results");
  endtask

  task automatic pulse_core_reset(input int cycles = CORE_RESET_MIN);
    #(SKEW_NS);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(SKEW_NS);
    rst_n = 1'b1;
  endtask

  task automatic pulse_axi_reset();
    #(SKEW_NS);
    axi_rst_n = 1'b0;
    repeat (2 * AXI_RESET_MIN) @(posedge clk);
    #(SKEW_NS);
    axi_rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    for (int polls = 0; polls < 100; polls++) begin
      read_register(ADDR_STATUS);
      if (read_response === OKAY && read_data == ST_READY)
        return;
    end
    expect_true(1'b0, "CORE_READY never rose");
  endtask

  // REFERENCE RESULT PASS
  // One measurement of fixed streams with a floor that catches some bins, and its result pass undisturbed.
  localparam logic [31:0] REFERENCE_FLOOR = 32'd2_000_000;

  logic [31:0] reference [LANES * 10];

  task automatic reference_pass();
    settings(1, 1);
    write_expect(ADDR_FLOOR, REFERENCE_FLOOR, OKAY, "reference FLOOR");
    stream_seed = 77;
    measure_done("reference");
    result_done("reference");
    read_results(reference);
  endtask

  task automatic compare_results(input string what);
    logic [31:0] values [LANES * 10];
    read_results(values);
    for (int i = 0; i < LANES * 10; i++)
      expect_true(values[i] == reference[i], $sformatf("%s: result word %0d is 0x%08h, undisturbed 0x%08h", what, i,
                                                       values[i], reference[i]));
  endtask

  // REGISTER PORT ORDER
  task automatic test_port_order();
    logic [31:0] value;

    // Write and read presented in one cycle: the write first
    axi_access(1'b1, ADDR_FLOOR, 32'h1111_0001, 4'hF, 0, 0, 1'b1, ADDR_FLOOR, 0);
    expect_true(write_response === OKAY && read_response === OKAY && read_data == 32'h1111_0001 && b_cycle < r_cycle,
                $sformatf("same cycle: B at %0d, R at %0d with 0x%08h", b_cycle, r_cycle, read_data));

    // Read taken while the write has only its address: it waits for the data and the write response
    axi_access(1'b1, ADDR_FLOOR, 32'h2222_0002, 4'hF, 0, 6, 1'b1, ADDR_FLOOR, 1);
    expect_true(read_data == 32'h2222_0002 && b_cycle < r_cycle,
                $sformatf("address first, read between: B at %0d, R at %0d with 0x%08h", b_cycle, r_cycle, read_data));

    // Read taken while the write has only its data
    axi_access(1'b1, ADDR_FLOOR, 32'h3333_0003, 4'hF, 6, 0, 1'b1, ADDR_FLOOR, 1);
    expect_true(read_data == 32'h3333_0003 && b_cycle < r_cycle,
                $sformatf("data first, read between: B at %0d, R at %0d with 0x%08h", b_cycle, r_cycle, read_data));

    // Read complete one cycle before the write: the read first
    axi_access(1'b1, ADDR_FLOOR, 32'h4444_0004, 4'hF, 1, 1, 1'b1, ADDR_FLOOR, 0);
    expect_true(read_data == 32'h3333_0003 && r_cycle < b_cycle,
                $sformatf("read one cycle ahead: B at %0d, R at %0d with 0x%08h", b_cycle, r_cycle, read_data));
    read_expect(ADDR_FLOOR, 32'h4444_0004, "FLOOR after the write");

    // IRQ_STATUS write and read together: the read returns the cleared value
    measure_done("port order");
    read_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after DONE");
    axi_access(1'b1, ADDR_IRQ_STATUS, 32'h1, 4'hF, 0, 0, 1'b1, ADDR_IRQ_STATUS, 0);
    expect_true(write_response === OKAY && read_data == 32'h0, $sformatf("IRQ_STATUS clear and read: %02b 0x%08h",
                                                                          write_response, read_data));

    // Command bits behind a low byte strobe are not written
    start_count = 0;
    axi_access(1'b1, ADDR_CMD, CMD_START, 4'b1110, 0, 0, 1'b0, 16'h0, 0);
    expect_true(write_response === OKAY, $sformatf("START with wstrb 1110 answered %02b", write_response));
    read_value(ADDR_STATUS, value, "STATUS after START with wstrb 1110");
    expect_true((value & ST_STATE) == (ST_READY | ST_DONE), $sformatf("STATUS 0x%08h after START with wstrb 1110",
                                                                      value));
    expect_true(start_count == 0, "START with wstrb 1110 was taken");
    write_expect(ADDR_IRQ_ENABLE, 32'h0, OKAY, "mask");
    measure_done("strobe");
    axi_access(1'b1, ADDR_IRQ_STATUS, 32'h7, 4'b1110, 0, 0, 1'b0, 16'h0, 0);
    expect_true(write_response === OKAY, $sformatf("IRQ_STATUS with wstrb 1110 answered %02b", write_response));
    read_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after a clear with wstrb 1110");
    write_expect(ADDR_IRQ_ENABLE, 32'h7, OKAY, "unmask");
  endtask

  // COMMANDS MEETING A MEASUREMENT OR A RESULT PASS
  task automatic test_commands();
    logic [31:0] value;
    longint      taken_at;
    int          refused;

    // The START response comes only once every lane is armed, and a tlast in the next cycle arms them
    clear_interrupts();
    write_register(ADDR_CMD, CMD_START);
    expect_true(write_response === OKAY && lanes_armed_at_response,
                $sformatf("START answered %02b, lanes armed at the response %0b", write_response,
                          lanes_armed_at_response));
    stream_busy = 1'b1;
    stream(2, 1'b1);
    wait_status(ST_STATE, ST_READY | ST_DONE, "stream from the cycle after the START response");

    // Window reads and commands presented together: the command first
    axi_access(1'b1, ADDR_CMD, CMD_RESULT, 4'hF, 0, 0, 1'b1, ADDR_BANK + 16'h0008, 0);
    expect_true(write_response === OKAY && read_response === SLVERR && read_data == 32'h0,
                $sformatf("RESULT with a bank read: %02b, %02b 0x%08h", write_response, read_response, read_data));
    wait_status(ST_RESULT_BUSY | ST_RESULT_DONE, ST_RESULT_DONE, "RESULT with a bank read");
    axi_access(1'b1, ADDR_CMD, CMD_ABORT, 4'hF, 0, 0, 1'b1, ADDR_ASP + 16'h0004, 0);
    expect_true(write_response === OKAY && read_response === OKAY,
                $sformatf("idle ABORT with a window read: %02b, %02b", write_response, read_response));
    read_value(ADDR_STATUS, value, "STATUS after an idle ABORT");
    expect_true((value & ST_STATE) == (ST_READY | ST_DONE | ST_RESULT_DONE), $sformatf(
                "STATUS 0x%08h after an idle ABORT", value));
    axi_access(1'b1, ADDR_CMD, CMD_START, 4'hF, 0, 0, 1'b1, ADDR_STATUS, 0);
    expect_true(write_response === OKAY && read_data == (ST_READY | ST_ARMED),
                $sformatf("START with a STATUS read: %02b, 0x%08h", write_response, read_data));
    axi_access(1'b1, ADDR_CMD, CMD_ABORT, 4'hF, 0, 0, 1'b1, ADDR_ASP, 0);
    expect_true(write_response === OKAY && read_response === SLVERR,
                $sformatf("ABORT while armed with a window read: %02b, %02b", write_response, read_response));
    wait_status(ST_STATE, ST_READY | ST_ABORTED, "ABORT while armed");

    // START right after ABORT of a running measurement: refused until ABORTED shows
    clear_interrupts();
    settings(4, 4);
    write_expect(ADDR_CMD, CMD_START, OKAY, "START before ABORT");
    start_stream(16);
    repeat (40) @(posedge clk);
    write_expect(ADDR_CMD, CMD_ABORT, OKAY, "ABORT while running");
    taken_at = abort_cycle;
    refused = 0;
    do begin
      write_register(ADDR_CMD, CMD_START);
      if (write_response === SLVERR)
        refused++;
    end while (write_response !== OKAY && refused < 100);
    $display("START after ABORT: %0d refused, taken %0d clk cycles after ABORT", refused, start_cycle - taken_at);
    expect_true(refused > 0, "START right after ABORT of a running measurement was taken");
    write_expect(ADDR_CMD, CMD_ABORT, OKAY, "ABORT of the second START");
    wait_stream();
    wait_status(ST_STATE, ST_READY | ST_ABORTED, "after the second ABORT");

    // During a result pass: START and RESULT refused, ABORT taken without effect on the results
    reference_pass();
    settings(1, 1);
    stream_seed = 77;
    measure_done("ABORT in the result pass");
    write_expect(ADDR_CMD, CMD_RESULT, OKAY, "RESULT");
    write_expect(ADDR_CMD, CMD_RESULT, SLVERR, "RESULT during the result pass");
    write_expect(ADDR_CMD, CMD_START, SLVERR, "START during the result pass");
    write_expect(ADDR_CMD, CMD_ABORT, OKAY, "ABORT during the result pass");
    read_value(ADDR_STATUS, value, "STATUS after ABORT in the result pass");
    expect_true((value & ST_RESULT_BUSY) != 0 && (value & ST_ABORTED) == 0,
                $sformatf("ABORT stopped the result pass: STATUS 0x%08h", value));
    wait_status(ST_RESULT_BUSY | ST_RESULT_DONE, ST_RESULT_DONE, "result pass after ABORT");
    compare_results("ABORT in the result pass");
    write_expect(ADDR_CMD, CMD_RESULT, SLVERR, "second RESULT");
    compare_results("second RESULT");

    // ABORT after a stream error, before the measurement finishes: ERROR
    settings(4, 4);
    clear_interrupts();
    late_lane = 1'b1;
    write_expect(ADDR_CMD, CMD_START, OKAY, "START with a late lane");
    start_stream(16);
    wait_status(32'h0000_1000, 32'h0000_1000, "ALIGN_ERR");
    write_expect(ADDR_CMD, CMD_ABORT, OKAY, "ABORT after ALIGN_ERR");
    wait_stream();
    late_lane = 1'b0;
    wait_status(ST_ARMED | ST_RUNNING, 32'h0, "end after ABORT and ALIGN_ERR");
    read_value(ADDR_STATUS, value, "STATUS after ABORT and ALIGN_ERR");
    expect_true(abort_cycle < finish_cycle && (value & ST_STATE) == (ST_READY | ST_ERROR),
                $sformatf("ABORT %0d cycles before the finish of an erroneous measurement: STATUS 0x%08h",
                          finish_cycle - abort_cycle, value));
    read_expect(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after ABORT and ALIGN_ERR");
    clear_interrupts();

    // After the result pass a new START is taken, RESULT is refused until it ends with DONE
    write_expect(ADDR_CMD, CMD_START, OKAY, "START after RESULT_DONE");
    write_expect(ADDR_CMD, CMD_RESULT, SLVERR, "RESULT while armed");
    write_expect(ADDR_CMD, CMD_ABORT, OKAY, "ABORT while armed");
    wait_status(ST_STATE, ST_READY | ST_ABORTED, "ABORT while armed");

    // START after DONE without RESULT: RESULT of the old measurement is gone
    settings(1, 1);
    measure_done("no result");
    write_expect(ADDR_CMD, CMD_START, OKAY, "START with the result pass not taken");
    write_expect(ADDR_CMD, CMD_RESULT, SLVERR, "RESULT after the next START");
    write_expect(ADDR_CMD, CMD_ABORT, OKAY, "ABORT");
    wait_status(ST_STATE, ST_READY | ST_ABORTED, "ABORT");
    write_expect(ADDR_CMD, CMD_RESULT, SLVERR, "RESULT after ABORTED");
  endtask

  // ABORT AND INTERRUPT CLEAR AROUND THE FINISH
  // Each command is launched at a different distance from the cycle in which the measurement finishes. The finish
  // keeps the phase of ctl_parity, so a core reset of odd length between the two rounds moves it by one axi_clk
  // phase and every clk cycle is reached.
  longint finish_delay;

  task automatic finish_phase(input int phase);
    if (phase == 1) begin
      pulse_core_reset(CORE_RESET_MIN);
      wait_ready();
      settings(1, 1);
    end
    clear_interrupts();
    write_expect(ADDR_CMD, CMD_START, OKAY, "reference START");
    start_stream(2);
    wait_status(ST_STATE, ST_READY | ST_DONE, "reference");
    wait_stream();
    finish_delay = finish_cycle - start_cycle;
  endtask

  task automatic race_start(input int lead);
    clear_interrupts();
    write_expect(ADDR_CMD, CMD_START, OKAY, "race START");
    start_stream(2);
    while (clk_cycle < start_cycle + finish_delay - 8 + lead)
      @(posedge clk);
  endtask

  task automatic test_finish_races();
    logic [31:0] status;
    logic [31:0] pending;
    int          outcome_done;
    int          outcome_aborted;
    int          same_cycle;
    int          set_kept;
    int          cleared;

    settings(1, 1);
    outcome_done = 0;
    outcome_aborted = 0;
    same_cycle = 0;
    for (int phase = 0; phase < 2; phase++) begin
      finish_phase(phase);
      for (int lead = -6; lead <= 6; lead += 2) begin
        race_start(lead);
        write_expect(ADDR_CMD, CMD_ABORT, OKAY, "race ABORT");
        wait_stream();
        wait_status(ST_ARMED | ST_RUNNING, 32'h0, "race end");
        repeat (4) @(posedge clk);
        read_value(ADDR_STATUS, status, "race STATUS");
        read_value(ADDR_IRQ_STATUS, pending, "race IRQ_STATUS");
        if (abort_cycle == finish_cycle)
          same_cycle++;
        $display("phase %0d lead %0d: ABORT taken at %0d from the finish", phase, lead, abort_cycle - finish_cycle);
        if ((status & ST_STATE) == (ST_READY | ST_DONE)) begin
          outcome_done++;
          expect_true(pending == 32'h1 && irq === 1'b1, $sformatf("ABORT at %0d: DONE with IRQ_STATUS 0x%0h, irq %b",
                                                                  abort_cycle - finish_cycle, pending, irq));
          expect_true(abort_cycle >= finish_cycle, $sformatf("DONE with ABORT taken %0d cycles before the finish",
                                                             finish_cycle - abort_cycle));
        end
        else begin
          outcome_aborted++;
          expect_true((status & ST_STATE) == (ST_READY | ST_ABORTED) && pending == 32'h0 && irq === 1'b0,
                      $sformatf("ABORT at %0d: STATUS 0x%08h IRQ_STATUS 0x%0h irq %b", abort_cycle - finish_cycle,
                                status, pending, irq));
          expect_true(abort_cycle < finish_cycle, $sformatf("ABORTED with ABORT taken %0d cycles after the finish",
                                                            abort_cycle - finish_cycle));
        end
      end
    end
    $display("ABORT around the finish: %0d DONE, %0d ABORTED, %0d in the finish cycle", outcome_done, outcome_aborted,
             same_cycle);
    expect_true(same_cycle > 0 && outcome_done > 0 && outcome_aborted > 0, "the ABORT sweep missed a case");

    set_kept = 0;
    cleared = 0;
    same_cycle = 0;
    for (int phase = 0; phase < 2; phase++) begin
      finish_phase(phase);
      for (int lead = -6; lead <= 6; lead += 2) begin
        race_start(lead);
        write_expect(ADDR_IRQ_STATUS, 32'h1, OKAY, "clear race");
        wait_stream();
        wait_status(ST_STATE, ST_READY | ST_DONE, "clear race end");
        repeat (4) @(posedge clk);
        read_value(ADDR_IRQ_STATUS, pending, "clear race IRQ_STATUS");
        if (clear_cycle == finish_cycle)
          same_cycle++;
        if (clear_cycle <= finish_cycle) begin
          set_kept++;
          expect_true(pending == 32'h1 && irq === 1'b1, $sformatf("clear %0d cycles before the finish: 0x%0h irq %b",
                                                                  finish_cycle - clear_cycle, pending, irq));
        end
        else begin
          cleared++;
          expect_true(pending == 32'h0 && irq === 1'b0, $sformatf("clear %0d cycles after the finish: 0x%0h irq %b",
                                                                  clear_cycle - finish_cycle, pending, irq));
        end
      end
    end
    $display("IRQ_STATUS clear around the finish: %0d kept DONE, %0d cleared it, %0d in the finish cycle", set_kept,
             cleared, same_cycle);
    expect_true(same_cycle > 0, "the clear sweep missed the finish cycle");
  endtask

  // RESETS OF ONE DOMAIN
  task automatic test_resets();
    logic [31:0] status;
    logic [31:0] after [LANES * 10];
    int          okay;
    int          refused;
    int          taken;
    int          edges;

    // rst_n in each clk cycle of a START that a running measurement would refuse
    okay = 0;
    refused = 0;
    start_in_reset = 0;
    for (int offset = 0; offset < 16; offset++) begin
      settings(4, 4);
      clear_interrupts();
      write_expect(ADDR_CMD, CMD_START, OKAY, "START before the reset");
      start_stream(16);
      repeat (30) @(posedge clk);
      start_count = 0;
      fork
        write_register(ADDR_CMD, CMD_START);
        begin
          repeat (offset) @(posedge clk);
          pulse_core_reset();
        end
      join
      if (write_response === OKAY)
        okay++;
      else if (write_response === SLVERR)
        refused++;
      else
        expect_true(1'b0, $sformatf("START with rst_n at %0d answered %02b", offset, write_response));
      wait_stream();
      wait_ready();
      read_value(ADDR_STATUS, status, "after rst_n");
      expect_true(status == ST_READY, $sformatf("STATUS 0x%08h after rst_n at %0d", status, offset));
    end
    $display("rst_n over a START while running: %0d OKAY, %0d SLVERR, %0d taken in reset, never armed", okay,
             refused, start_in_reset);
    expect_true(okay <= start_in_reset, "START answered OKAY with the core out of reset and never armed");

    // Release of each reset: axi_clk edges until the port takes a transfer, clk edges until the core is ready
    @(posedge axi_clk);
    #(SKEW_NS);
    axi_rst_n = 1'b0;
    repeat (2 * AXI_RESET_MIN) @(posedge clk);
    @(posedge axi_clk);
    #(SKEW_NS);
    axi_rst_n = 1'b1;
    edges = 0;
    while (s_axi_awready !== 1'b1 || s_axi_arready !== 1'b1) begin
      @(posedge axi_clk);
      #(SKEW_NS);
      edges++;
    end
    $display("axi_rst_n released: readies high after %0d axi_clk edges", edges);
    expect_true(edges == 4, $sformatf("readies high %0d axi_clk edges after axi_rst_n rose", edges));
    settings(1, 1);
    #(SKEW_NS);
    rst_n = 1'b0;
    repeat (CORE_RESET_MIN) @(posedge clk);
    #(SKEW_NS);
    rst_n = 1'b1;
    edges = 0;
    while (dut.core_ready !== 1'b1) begin
      @(posedge clk);
      #(SKEW_NS);
      edges++;
    end
    $display("rst_n released: core ready after %0d clk edges", edges);
    expect_true(edges == 7, $sformatf("core ready %0d clk edges after rst_n rose", edges));

    // Requests while rst_n is held low: only those that need no core are answered OKAY
    #(SKEW_NS);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    write_expect(ADDR_CMD, 32'h0, OKAY, "CMD with no bit in core reset");
    write_expect(ADDR_CMD, 32'h8, OKAY, "CMD with an unused bit in core reset");
    write_expect(ADDR_CMD, CMD_ABORT, SLVERR, "ABORT in core reset");
    write_expect(ADDR_IRQ_STATUS, 32'h0, SLVERR, "IRQ_STATUS write in core reset");
    write_expect(ADDR_FLOOR, 32'h0, OKAY, "FLOOR in core reset");
    read_expect(ADDR_STATUS, 32'h0, "STATUS in core reset");
    #(SKEW_NS);
    rst_n = 1'b1;
    wait_ready();

    // axi_rst_n in each clk cycle of an idle START: taken once or not at all
    taken = 0;
    for (int offset = 0; offset < 16; offset++) begin
      settings(1, 1);
      clear_interrupts();
      start_count = 0;
      fork
        write_register(ADDR_CMD, CMD_START);
        begin
          repeat (offset) @(posedge clk);
          pulse_axi_reset();
        end
      join
      repeat (20) @(posedge clk);
      read_value(ADDR_STATUS, status, "after axi_rst_n");
      expect_true(start_count == int'((status & ST_ARMED) != 0), $sformatf(
                  "axi_rst_n at %0d: %0d STARTs taken, STATUS 0x%08h", offset, start_count, status));
      if ((status & ST_ARMED) != 0) begin
        taken++;
        write_expect(ADDR_CMD, CMD_ABORT, OKAY, "ABORT after axi_rst_n");
        wait_status(ST_STATE, ST_READY | ST_ABORTED, "ABORT after axi_rst_n");
      end
    end
    $display("axi_rst_n over an idle START: taken in %0d of 16", taken);

    // axi_rst_n during a result pass: the pass finishes from the core's copy of FLOOR
    settings(1, 1);
    write_expect(ADDR_FLOOR, REFERENCE_FLOOR, OKAY, "FLOOR");
    stream_seed = 77;
    measure_done("pass with axi_rst_n");
    write_expect(ADDR_CMD, CMD_RESULT, OKAY, "RESULT before axi_rst_n");
    repeat (50) @(posedge clk);
    pulse_axi_reset();
    repeat (8) @(posedge clk);
    read_value(ADDR_STATUS, status, "after axi_rst_n in the pass");
    expect_true((status & ST_RESULT_BUSY) != 0, $sformatf("axi_rst_n stopped the result pass: 0x%08h", status));
    read_expect(ADDR_FLOOR, 32'h0, "FLOOR after axi_rst_n");
    wait_status(ST_RESULT_BUSY | ST_RESULT_DONE, ST_RESULT_DONE, "pass with axi_rst_n");
    expect_true(irq === 1'b0, "irq high with IRQ_ENABLE reset");
    read_expect(ADDR_IRQ_STATUS, 32'h5, "IRQ_STATUS after the pass");
    compare_results("axi_rst_n in the result pass");

    // rst_n during a result pass: the pass is lost, the results read 0 and RESULT is refused
    write_expect(ADDR_IRQ_ENABLE, 32'h7, OKAY, "IRQ_ENABLE");
    settings(1, 1);
    measure_done("pass with rst_n");
    write_expect(ADDR_CMD, CMD_RESULT, OKAY, "RESULT before rst_n");
    repeat (50) @(posedge clk);
    pulse_core_reset();
    wait_ready();
    read_results(after);
    for (int i = 0; i < LANES * 10; i++)
      expect_true(after[i] == 32'h0, $sformatf("result word %0d after rst_n: 0x%08h", i, after[i]));
    write_expect(ADDR_CMD, CMD_RESULT, SLVERR, "RESULT after rst_n in the pass");
  endtask

  // MAIN
  initial begin
    errors = 0;
    checks = 0;
    stream_seed = 1;
    stream_busy = 1'b0;
    late_lane = 1'b0;
    bin_valid = 1'b0;
    bin_last = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      bin_data[lane] = 32'h0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 16'h0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 16'h0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (2 * CORE_RESET_MIN) @(posedge clk);
    #(SKEW_NS);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_ready();
    settings(1, 1);

    test_port_order();
    test_commands();
    test_finish_races();
    test_resets();

    $display("%0d checks, %0d failed", checks, errors);
    if (errors == 0)
      $display("COLLISIONS PASS");
    else
      $display("COLLISIONS FAIL");
    $finish;
  end

endmodule
