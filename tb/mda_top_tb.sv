module mda_top_tb;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CMD         = 16'h0004;
  localparam logic [15:0] ADDR_STATUS      = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_STATUS  = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_ENABLE  = 16'h0010;
  localparam logic [15:0] ADDR_BINS        = 16'h0020;
  localparam logic [15:0] ADDR_PERIODS     = 16'h0024;
  localparam logic [15:0] ADDR_RECORDS     = 16'h0028;
  localparam logic [15:0] ADDR_AVG_SHIFT   = 16'h002C;
  localparam logic [15:0] ADDR_REF_LANE    = 16'h0030;
  localparam logic [15:0] ADDR_PHASE       = 16'h0040;
  localparam logic [15:0] ADDR_SLOPE       = 16'h0044;
  localparam logic [15:0] ADDR_FLOOR       = 16'h0060;
  localparam logic [15:0] ADDR_BAND        = 16'h0064;
  localparam logic [15:0] ADDR_NOTCH       = 16'h0070;
  localparam logic [15:0] ADDR_RESULTS     = 16'h0100;

  localparam logic [31:0] ID_VALUE   = 32'h4D44_4131;
  localparam logic [31:0] CMD_START  = 32'h1;
  localparam logic [31:0] CMD_RESULT = 32'h2;
  localparam logic [31:0] CMD_ABORT  = 32'h4;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] ST_READY        = 32'h0000_0001;
  localparam logic [31:0] ST_ARMED        = 32'h0000_0002;
  localparam logic [31:0] ST_RUNNING      = 32'h0000_0004;
  localparam logic [31:0] ST_DONE         = 32'h0000_0008;
  localparam logic [31:0] ST_RESULT_BUSY  = 32'h0000_0010;
  localparam logic [31:0] ST_RESULT_DONE  = 32'h0000_0020;
  localparam logic [31:0] ST_ERROR        = 32'h0000_0040;
  localparam logic [31:0] ST_ABORTED      = 32'h0000_0080;
  localparam logic [31:0] ST_ERROR_BITS   = 32'h0000_3F00;
  localparam logic [31:0] ST_RECORD       = 32'h01FF_0000;

  localparam int LANES          = 4;
  localparam int MAX_CYCLES     = 16384;           // stream cycles of one case
  localparam int MAX_PLAY       = 24576;           // after inserted gaps and pauses
  localparam int MAX_WORDS      = 2048;            // 4 lanes of 512 bins
  localparam int AXI_TIMEOUT    = 2000;            // axi_clk cycles for one transfer
  localparam int CORE_RESET_MIN = 8;               // clk cycles
  localparam int AXI_RESET_MIN  = 4;               // axi_clk cycles
  localparam int IDLE_WINDOW    = 1600;            // clk cycles of each idle-power window

  // CLOCKS AND RESETS
  logic    clk;
  logic    axi_clk;
  logic    rst_n /*verilator public_flat_rw*/;
  logic    axi_rst_n /*verilator public_flat_rw*/;
  real     period_ns;
  int      period_ps;
  realtime clock_high_ns;
  realtime clock_low_ns;
  longint  clk_cycles;
  longint  watchdog_cycles /*verilator public_flat_rw*/;

  // The clock is built from whole picoseconds (4.347 ns high, 4.348 ns low at 115 MHz), so the period
  // is exact and axi_clk toggles on every clk rise. axi_clk is updated before clk, so a process woken
  // by a clk edge already sees the new axi_clk level.
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    clk_cycles = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clock_high_ns = real'(period_ps / 2) / 1000.0;
    clock_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(clock_low_ns);
      axi_clk = ~axi_clk;
      clk = 1'b1;
      #(clock_high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    clk_cycles <= clk_cycles + 1;

  // DUT PORTS
  logic        bin_valid [LANES] /*verilator public_flat_rw*/;
  logic [31:0] bin_data [LANES] /*verilator public_flat_rw*/;
  logic        bin_last [LANES] /*verilator public_flat_rw*/;

  logic        s_axi_awvalid /*verilator public_flat_rw*/;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr /*verilator public_flat_rw*/;
  logic        s_axi_wvalid /*verilator public_flat_rw*/;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata /*verilator public_flat_rw*/;
  logic [3:0]  s_axi_wstrb /*verilator public_flat_rw*/;
  logic        s_axi_bvalid;
  logic        s_axi_bready /*verilator public_flat_rw*/;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid /*verilator public_flat_rw*/;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr /*verilator public_flat_rw*/;
  logic        s_axi_rvalid;
  logic        s_axi_rready /*verilator public_flat_rw*/;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic        scan_en;
  logic        test_mode;
  logic [20:0] scan_in;
  logic [20:0] scan_out;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      bin_valid[lane] = 1'b0;
      bin_data[lane] = 32'h0;
      bin_last[lane] = 1'b0;
    end
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 16'h0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 16'h0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 21'h0;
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
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // VERDICT
  string test_name;
  int    error_count /*verilator public_flat_rw*/;
  bit    keep_going;
  bit    trace_axi;
  string case_root;

  // With +keep_going every failure is printed and the run goes on to its end, which helps when
  // several checks fail at once. The verdict is the same.
  task automatic fail(input string reason);
    error_count++;
    if (keep_going) begin
      $display("[%0.3f ns] ERROR %s", $realtime, reason);
      return;
    end
    $display("[%0.3f ns] BENCH FAIL %s: %s", $realtime, test_name, reason);
    $error("%s", reason);
    $finish;
  endtask

  always @(posedge clk)
    if (clk_cycles == watchdog_cycles)
      fail($sformatf("watchdog: %0d clk cycles", watchdog_cycles));

  // RANDOM STIMULUS
  int seed /*verilator public_flat_rw*/;

  function automatic int unsigned random_below(input int unsigned limit);
    int unsigned value;
    value = $unsigned($random(seed));
    return value % limit;
  endfunction

  function automatic logic [33:0] idle_word(input bit noisy);
    return noisy ? {2'b00, 32'($random(seed))} : 34'h0;
  endfunction

  // DRIVE AND SAMPLE POINTS
  // The simulator runs the bench's non-blocking assignments as blocking ones, so every input changes 1 ns
  // after a clock edge and every output is sampled 1 ns before one. Neither point can race a flop.
  localparam realtime SKEW_NS = 1.0;

  realtime axi_edge_time /*verilator public_flat_rw*/;

  initial
    axi_edge_time = 0.0;

  always @(posedge axi_clk)
    axi_edge_time = $realtime;

  // A caller exactly at an axi_clk edge may run before or after the process above, so both readings
  // count as being at the edge.
  task automatic to_axi_drive_point();
    realtime since_edge;
    since_edge = $realtime - axi_edge_time;
    if (since_edge > SKEW_NS - 0.001 && since_edge < SKEW_NS + 0.001)
      return;
    if (!(since_edge < 0.001 || (since_edge > 2 * period_ps / 1000.0 - 0.001 && axi_clk == 1'b1)))
      @(posedge axi_clk);
    #(SKEW_NS);
  endtask

  task automatic to_clk_drive_point();
    @(posedge clk);
    #(SKEW_NS);
  endtask

  // AXI4-LITE MASTER
  // bready and rready stay high, so a response is taken in the cycle in which it appears. A response
  // that no transfer waits for, or that comes twice, is a fault of the slave.
  bit judge_axi /*verilator public_flat_rw*/;
  int ready_delay /*verilator public_flat_rw*/;       // axi_clk cycles that bready and rready hold a response back
  bit write_pending /*verilator public_flat_rw*/;
  bit read_pending /*verilator public_flat_rw*/;
  int transfer_cycles /*verilator public_flat_rw*/;  // axi_clk cycles of the last transfer

  initial begin
    judge_axi = 1'b0;
    ready_delay = 0;
    write_pending = 1'b0;
    read_pending = 1'b0;
  end

  always @(posedge axi_clk) begin
    #(2 * period_ps / 1000.0 - SKEW_NS);
    if (judge_axi && axi_rst_n === 1'b0 && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000)
      fail("a ready output is high while axi_rst_n is low");
    if (judge_axi && axi_rst_n === 1'b1) begin
      if (s_axi_bvalid !== 1'b0 && !write_pending)
        fail("write response with no write outstanding");
      if (s_axi_rvalid !== 1'b0 && !read_pending)
        fail("read response with no read outstanding");
    end
  end

  always @(negedge axi_rst_n) begin
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
  end

  // One write, one read or both, each channel with its own start delay in axi_clk cycles. A
  // register-domain reset ends the transfer as a master in reset would: valids drop and reset_hit is
  // set. The task returns at a drive point.
  task automatic axi_access(
    input  bit          do_write,
    input  logic [15:0] write_address,
    input  logic [31:0] write_data,
    input  logic [3:0]  write_strobe,
    input  int          aw_delay,
    input  int          w_delay,
    input  bit          do_read,
    input  logic [15:0] read_address,
    input  int          ar_delay,
    output logic [1:0]  write_response,
    output logic [1:0]  read_response,
    output logic [31:0] read_data,
    output bit          reset_hit
  );
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    bit address_and_data;
    bit read_accepted;
    int cycle;
    int b_held;
    int r_held;
    logic [1:0]  held_bresp;
    logic [1:0]  held_rresp;
    logic [31:0] held_rdata;

    aw_done = !do_write;
    w_done = !do_write;
    b_done = !do_write;
    ar_done = !do_read;
    r_done = !do_read;
    write_response = 2'b11;
    read_response = 2'b11;
    read_data = 32'h0;
    reset_hit = 1'b0;
    cycle = 0;
    b_held = 0;
    r_held = 0;

    to_axi_drive_point();
    while (axi_rst_n !== 1'b1) begin
      @(posedge axi_clk);
      #(SKEW_NS);
    end
    write_pending = do_write;
    read_pending = do_read;
    s_axi_bready = ready_delay == 0;
    s_axi_rready = ready_delay == 0;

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

      // Sample just before the edge
      #(2 * period_ps / 1000.0 - 2 * SKEW_NS);
      cycle++;

      if (axi_rst_n !== 1'b1) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        write_pending = 1'b0;
        read_pending = 1'b0;
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
        reset_hit = 1'b1;
        transfer_cycles = cycle;
        if (trace_axi)
          $display("[%0.3f ns] axi transfer ended by the register reset", $realtime);
        #(2 * SKEW_NS);
        return;
      end

      address_and_data = aw_done && w_done;
      read_accepted = ar_done;
      // A response held back by bready or rready must stay as it is until taken
      if (!b_done && s_axi_bvalid === 1'b1) begin
        if (!address_and_data)
          fail($sformatf("write response to 0x%04h before its address and data were taken", write_address));
        if (b_held > 0 && s_axi_bresp !== held_bresp)
          fail($sformatf("write response to 0x%04h changed while bready was low", write_address));
        if (s_axi_bready) begin
          b_done = 1'b1;
          write_response = s_axi_bresp;
        end
        else begin
          held_bresp = s_axi_bresp;
          b_held++;
        end
      end
      else if (!b_done && b_held > 0) begin
        fail($sformatf("write response to 0x%04h withdrawn while bready was low", write_address));
      end
      if (!r_done && s_axi_rvalid === 1'b1) begin
        if (!read_accepted)
          fail($sformatf("read response from 0x%04h before its address was taken", read_address));
        if (r_held > 0 && (s_axi_rresp !== held_rresp || s_axi_rdata !== held_rdata))
          fail($sformatf("read response from 0x%04h changed while rready was low", read_address));
        if (s_axi_rready) begin
          r_done = 1'b1;
          read_response = s_axi_rresp;
          read_data = s_axi_rdata;
        end
        else begin
          held_rresp = s_axi_rresp;
          held_rdata = s_axi_rdata;
          r_held++;
        end
      end
      else if (!r_done && r_held > 0) begin
        fail($sformatf("read response from 0x%04h withdrawn while rready was low", read_address));
      end
      if (!aw_done && s_axi_awvalid && s_axi_awready === 1'b1)
        aw_done = 1'b1;
      if (!w_done && s_axi_wvalid && s_axi_wready === 1'b1)
        w_done = 1'b1;
      if (!ar_done && s_axi_arvalid && s_axi_arready === 1'b1)
        ar_done = 1'b1;

      // Next drive point
      #(2 * SKEW_NS);
      if (aw_done)
        s_axi_awvalid = 1'b0;
      if (w_done)
        s_axi_wvalid = 1'b0;
      if (ar_done)
        s_axi_arvalid = 1'b0;
      if (b_done)
        write_pending = 1'b0;
      if (r_done)
        read_pending = 1'b0;
      if (b_held >= ready_delay)
        s_axi_bready = 1'b1;
      if (r_held >= ready_delay)
        s_axi_rready = 1'b1;

      if (cycle > AXI_TIMEOUT) begin
        fail($sformatf("transfer hangs (write %0b 0x%04h, read %0b 0x%04h)", do_write, write_address,
                       do_read, read_address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        write_pending = 1'b0;
        read_pending = 1'b0;
        return;
      end
    end
    transfer_cycles = cycle;
    if (trace_axi)
      $display("[%0.3f ns] axi w %0b 0x%04h 0x%08h -> %02b, r %0b 0x%04h -> %02b 0x%08h", $realtime, do_write,
               write_address, write_data, write_response, do_read, read_address, read_response, read_data);
  endtask

  // Every transfer goes through this one process, so the master's code exists once in the build
  bit          axi_request /*verilator public_flat_rw*/;
  bit          request_write /*verilator public_flat_rw*/;
  logic [15:0] request_write_address /*verilator public_flat_rw*/;
  logic [31:0] request_write_data /*verilator public_flat_rw*/;
  logic [3:0]  request_write_strobe /*verilator public_flat_rw*/;
  int          request_aw_delay /*verilator public_flat_rw*/;
  int          request_w_delay /*verilator public_flat_rw*/;
  bit          request_read /*verilator public_flat_rw*/;
  logic [15:0] request_read_address /*verilator public_flat_rw*/;
  int          request_ar_delay /*verilator public_flat_rw*/;
  logic [1:0]  reply_write_response /*verilator public_flat_rw*/;
  logic [1:0]  reply_read_response /*verilator public_flat_rw*/;
  logic [31:0] reply_read_data /*verilator public_flat_rw*/;
  bit          reply_reset_hit /*verilator public_flat_rw*/;

  initial begin
    axi_request = 1'b0;
    forever begin
      wait (axi_request);
      axi_access(request_write, request_write_address, request_write_data, request_write_strobe, request_aw_delay,
                 request_w_delay, request_read, request_read_address, request_ar_delay, reply_write_response,
                 reply_read_response, reply_read_data, reply_reset_hit);
      axi_request = 1'b0;
    end
  end

  // SHARED STATE
  // The simulator's dead-store removal drops a write that only another process reads when a suspending
  // call lies between it and the next write, and it loses an update made in a loop body that goes on to
  // call a class method. Every variable shared between processes, and every count kept over such a
  // loop, is therefore public.
  bit      play_busy /*verilator public_flat_rw*/;
  int      play_cycle /*verilator public_flat_rw*/;
  realtime first_bin_time /*verilator public_flat_rw*/;
  realtime last_bin_time /*verilator public_flat_rw*/;
  realtime pause_start_time /*verilator public_flat_rw*/;
  realtime pause_end_time /*verilator public_flat_rw*/;
  int      mismatches /*verilator public_flat_rw*/;
  int      refusals /*verilator public_flat_rw*/;
  int      sweep_steps /*verilator public_flat_rw*/;
  real     lowest_throughput /*verilator public_flat_rw*/;
  bit      poll_stop /*verilator public_flat_rw*/;
  bit      poll_busy /*verilator public_flat_rw*/;
  int      poll_reads /*verilator public_flat_rw*/;
  int      poll_resets /*verilator public_flat_rw*/;

  initial begin
    play_busy = 1'b0;
    play_cycle = 0;
    poll_stop = 1'b0;
    poll_busy = 1'b0;
    poll_reads = 0;
    poll_resets = 0;
  end

  // TEST SEQUENCES
  class bench;

    // CASE VECTORS
    logic [31:0] meta [0:15];
    logic [31:0] settings_words [0:127];
    logic [33:0] stream_words [0:4*MAX_CYCLES-1];
    logic [63:0] expect_bank [0:MAX_WORDS-1];
    logic [31:0] expect_asp [0:MAX_WORDS-1];
    logic [63:0] expect_gain [0:MAX_WORDS-1];
    logic [47:0] expect_result [0:4*6-1];

    string       case_name;
    int          case_cycles;
    int          case_bins;
    int          case_periods;
    int          case_records;
    int          case_reference;
    bit          case_has_result;
    bit          case_error;
    logic [5:0]  case_error_mask;
    logic [5:0]  case_error_allowed;

    // STREAM PLAYBACK
    logic [33:0] play_words [0:4*MAX_PLAY-1];
    int          play_length;
    int          measure_first;                    // first and last bin of the measurement
    int          measure_last;
    int          measure_bins;
    bit          measure_gapless;
    int          pause_first;
    int          pause_last;

    function new();
      play_length = 0;
    endfunction

    task automatic axi_transfer(
      input  bit          do_write,
      input  logic [15:0] write_address,
      input  logic [31:0] write_data,
      input  logic [3:0]  write_strobe,
      input  int          aw_delay,
      input  int          w_delay,
      input  bit          do_read,
      input  logic [15:0] read_address,
      input  int          ar_delay,
      output logic [1:0]  write_response,
      output logic [1:0]  read_response,
      output logic [31:0] read_data,
      output bit          reset_hit
    );
      request_write = do_write;
      request_write_address = write_address;
      request_write_data = write_data;
      request_write_strobe = write_strobe;
      request_aw_delay = aw_delay;
      request_w_delay = w_delay;
      request_read = do_read;
      request_read_address = read_address;
      request_ar_delay = ar_delay;
      axi_request = 1'b1;
      wait (!axi_request);
      write_response = reply_write_response;
      read_response = reply_read_response;
      read_data = reply_read_data;
      reset_hit = reply_reset_hit;
    endtask

    task automatic write_register(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
      logic [1:0]  read_response;
      logic [31:0] read_data;
      bit          reset_hit;
      axi_transfer(1'b1, address, data, 4'hF, 0, 0, 1'b0, 16'h0, 0, response, read_response, read_data, reset_hit);
      if (reset_hit)
        response = 2'bxx;
    endtask

    task automatic read_register(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
      logic [1:0] write_response;
      bit         reset_hit;
      axi_transfer(1'b0, 16'h0, 32'h0, 4'h0, 0, 0, 1'b1, address, 0, write_response, response, data, reset_hit);
      if (reset_hit)
        response = 2'bxx;
    endtask

    task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected,
                                input string what);
      logic [1:0] response;
      write_register(address, data, response);
      if (response !== expected)
        fail($sformatf("%s: write 0x%08h to 0x%04h answered %02b, expected %02b", what, data, address, response,
                       expected));
    endtask

    task automatic write_ok(input logic [15:0] address, input logic [31:0] data, input string what);
      write_expect(address, data, OKAY, what);
    endtask

    task automatic read_ok(input logic [15:0] address, output logic [31:0] data, input string what);
      logic [1:0] response;
      read_register(address, data, response);
      if (response !== OKAY)
        fail($sformatf("%s: read of 0x%04h answered %02b", what, address, response));
    endtask

    task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
      logic [31:0] data;
      read_ok(address, data, what);
      if (data !== expected)
        fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    endtask

    task automatic read_refused(input logic [15:0] address, input string what);
      logic [31:0] data;
      logic [1:0]  response;
      read_register(address, data, response);
      if (response !== SLVERR || data !== 32'h0)
        fail($sformatf("%s: read of 0x%04h answered %02b with 0x%08h, expected SLVERR with 0", what, address,
                       response, data));
    endtask

    function automatic logic [15:0] asp_address(input int lane, input int bin);
      return 16'h4000 + 16'(lane * 16'h0800) + 16'(bin * 4);
    endfunction

    function automatic logic [15:0] bank_address(input int lane, input int bin, input int half);
      return 16'h8000 + 16'(lane * 16'h1000) + 16'(bin * 8) + 16'(half * 4);
    endfunction

    function automatic bit file_exists(input string path);
      int handle;
      handle = $fopen(path, "r");
      if (handle == 0)
        return 1'b0;
      $fclose(handle);
      return 1'b1;
    endfunction

    task automatic load_case(input string name);
      string folder;
      folder = {case_root, name, "/"};
      case_name = name;
      if (!file_exists({folder, "meta.hex"})) begin
        fail($sformatf("case %s has no meta.hex", name));
        return;
      end
      for (int i = 0; i < 16; i++)
        meta[i] = 32'h0;
      $readmemh({folder, "meta.hex"}, meta);
      $readmemh({folder, "settings.hex"}, settings_words);
      $readmemh({folder, "streams.hex"}, stream_words);
      case_cycles = int'(meta[0]);
      case_bins = int'(meta[1]);
      case_periods = int'(meta[2]);
      case_records = int'(meta[3]);
      case_reference = int'(meta[4]);
      case_has_result = meta[5][0];
      case_error = meta[6][0];
      case_error_mask = meta[7][5:0];
      case_error_allowed = meta[8][5:0];
      if (case_cycles > MAX_CYCLES || case_bins > 512 || case_bins < 8)
        fail($sformatf("case %s: %0d cycles, N = %0d does not fit the bench", name, case_cycles, case_bins));
      if (!case_error) begin
        $readmemh({folder, "expect_bank.hex"}, expect_bank);
        $readmemh({folder, "expect_asp.hex"}, expect_asp);
      end
      if (case_has_result) begin
        $readmemh({folder, "expect_gain.hex"}, expect_gain);
        $readmemh({folder, "expect_result.hex"}, expect_result);
      end
    endtask

    // SETTINGS
    task automatic write_default_settings();
      write_ok(ADDR_IRQ_ENABLE, 32'h0, "default settings");
      write_ok(ADDR_BINS, 32'd512, "default settings");
      write_ok(ADDR_PERIODS, 32'd1, "default settings");
      write_ok(ADDR_RECORDS, 32'd1, "default settings");
      write_ok(ADDR_AVG_SHIFT, 32'd0, "default settings");
      write_ok(ADDR_REF_LANE, 32'd0, "default settings");
      for (int lane = 0; lane < LANES; lane++) begin
        write_ok(ADDR_PHASE + 16'(8 * lane), 32'h0, "default settings");
        write_ok(ADDR_SLOPE + 16'(8 * lane), 32'h0, "default settings");
      end
      write_ok(ADDR_FLOOR, 32'h0, "default settings");
      write_ok(ADDR_BAND, 32'h01FF_0000, "default settings");
      for (int i = 0; i < 4; i++)
        write_ok(ADDR_NOTCH + 16'(4 * i), 32'h0, "default settings");
    endtask

    // Unlisted registers go back to their reset values first, so one case never inherits another's.
    task automatic program_case();
      write_default_settings();
      for (int i = 0; i < 64; i++) begin
        if (settings_words[2 * i] == 32'hFFFF)
          break;
        write_ok(settings_words[2 * i][15:0], settings_words[2 * i + 1], {case_name, " settings"});
      end
      write_ok(ADDR_IRQ_ENABLE, 32'h7, "interrupt enable");
    endtask

    // Copy the case's streams and add whole-stream gaps after tlast: gap_max > 0 adds 0 to gap_max idle
    // cycles after every period, pause_after >= 0 adds pause_cycles after that measured period. Gaps
    // between periods leave every sum unchanged.
    task automatic build_play(input int gap_max, input int pause_after, input int pause_cycles);
      int out;
      int tlasts;
      int gap;
      out = 0;
      tlasts = 0;
      pause_first = -1;
      pause_last = -1;
      for (int c = 0; c < case_cycles; c++) begin
        for (int lane = 0; lane < LANES; lane++)
          play_words[4 * out + lane] = stream_words[4 * c + lane];
        out++;
        if (stream_words[4 * c][33] && stream_words[4 * c][32]) begin
          tlasts++;
          gap = gap_max > 0 ? int'(random_below(gap_max + 1)) : 0;
          if (pause_after >= 0 && tlasts == pause_after + 2) begin
            pause_first = out;
            pause_last = out + pause_cycles - 1;
            gap = pause_cycles;
          end
          for (int g = 0; g < gap && out < MAX_PLAY; g++) begin
            for (int lane = 0; lane < LANES; lane++)
              play_words[4 * out + lane] = idle_word(pause_after < 0);
            out++;
          end
        end
      end
      play_length = out;
      if (out >= MAX_PLAY)
        fail("playback buffer too small");
      scan_play();
    endtask

    // The first tlast ends the pre-roll, and the measurement is the next N * P * R valid bins of lane 0.
    task automatic scan_play();
      int needed;
      int seen;
      bit armed;
      needed = case_bins * case_periods * case_records;
      seen = 0;
      armed = 1'b0;
      measure_first = -1;
      measure_last = -1;
      for (int o = 0; o < play_length && seen < needed; o++) begin
        if (play_words[4 * o][33]) begin
          if (armed) begin
            if (seen == 0)
              measure_first = o;
            measure_last = o;
            seen++;
          end
          else if (play_words[4 * o][32]) begin
            armed = 1'b1;
          end
        end
      end
      measure_bins = 0;
      measure_gapless = (seen == needed) && (measure_last - measure_first + 1 == needed);
      for (int o = measure_first; o >= 0 && o <= measure_last; o++)
        for (int lane = 0; lane < LANES; lane++)
          if (play_words[4 * o + lane][33])
            measure_bins++;
          else
            measure_gapless = 1'b0;
    endtask

    // STREAM MUTATIONS
    // Play index of bin k of measured period m in one lane, or -1
    function automatic int find_bin(input int lane, input int period, input int bin);
      int  tlasts;
      int  count;
      for (int o = 0; o < play_length; o++) begin
        if (play_words[4 * o + lane][33]) begin
          if (tlasts >= 1) begin
            if (count == period * case_bins + bin)
              return o;
            count++;
          end
          if (play_words[4 * o + lane][32])
            tlasts++;
        end
      end
      return -1;
    endfunction

    // Insert idle cycles into one lane at a play index, so that lane falls behind the others
    function automatic void delay_lane(input int lane, input int at, input int cycles);
      for (int o = play_length - 1; o >= at; o--)
        play_words[4 * (o + cycles) + lane] = play_words[4 * o + lane];
      for (int o = at; o < at + cycles; o++)
        play_words[4 * o + lane] = 34'h0;
      for (int o = play_length; o < play_length + cycles; o++)
        for (int other = 0; other < LANES; other++)
          if (other != lane)
            play_words[4 * o + other] = 34'h0;
      play_length += cycles;
    endfunction

    // Replace whole periods of every lane at the ends of the play with random bins of correct framing
    function automatic void add_foreign_periods(input bit at_end, input int periods);
      int shift;
      shift = periods * (case_bins + 3);
      if (!at_end) begin
        for (int o = play_length - 1; o >= 0; o--)
          for (int lane = 0; lane < LANES; lane++)
            play_words[4 * (o + shift) + lane] = play_words[4 * o + lane];
      end
      for (int p = 0; p < periods; p++)
        for (int k = 0; k < case_bins + 3; k++)
          for (int lane = 0; lane < LANES; lane++)
            play_words[4 * ((at_end ? play_length : 0) + p * (case_bins + 3) + k) + lane] =
              k < case_bins ? {1'b1, k == case_bins - 1, 32'($random(seed))} : 34'h0;
      play_length += shift;
    endfunction

    task automatic play();
      play_busy = 1'b1;
      for (int o = 0; o < play_length; o++) begin
        to_clk_drive_point();
        for (int lane = 0; lane < LANES; lane++) begin
          bin_valid[lane] = play_words[4 * o + lane][33];
          bin_last[lane] = play_words[4 * o + lane][32];
          bin_data[lane] = play_words[4 * o + lane][31:0];
        end
        play_cycle = o;
        if (o == measure_first)
          first_bin_time = $realtime;
        if (o == measure_last)
          last_bin_time = $realtime;
        if (o == pause_first)
          pause_start_time = $realtime;
        if (o == pause_last)
          pause_end_time = $realtime + period_ps / 1000.0;
      end
      to_clk_drive_point();
      for (int lane = 0; lane < LANES; lane++) begin
        bin_valid[lane] = 1'b0;
        bin_last[lane] = 1'b0;
        bin_data[lane] = 32'h0;
      end
      play_cycle = play_length;
      play_busy = 1'b0;
    endtask

    task automatic start_play();
      play_busy = 1'b1;
      play_cycle = -1;
      fork
        play();
      join_none
    endtask

    task automatic wait_play();
      while (play_busy)
        @(posedge clk);
    endtask

    task automatic wait_play_cycle(input int cycle);
      while (play_busy && play_cycle < cycle)
        @(posedge clk);
    endtask

    // BRING-UP AND STATUS
    task automatic wait_core_ready(input string what);
      logic [31:0] status;
      for (int polls = 0; polls < 200; polls++) begin
        read_ok(ADDR_STATUS, status, what);
        if (status == ST_READY)
          return;
        if (status != 32'h0) begin
          fail($sformatf("%s: STATUS 0x%08h after a core reset, expected 0 and then 0x1", what, status));
          return;
        end
      end
      fail($sformatf("%s: CORE_READY never rose", what));
    endtask

    task automatic bring_up();
      rst_n = 1'b0;
      axi_rst_n = 1'b0;
      repeat (2 * CORE_RESET_MIN) @(posedge clk);
      #1;
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
      judge_axi = 1'b1;
      wait_core_ready("bring-up");
      read_expect(ADDR_ID, ID_VALUE, "bring-up");
    endtask

    task automatic wait_irq(input int max_cycles, input string what);
      int cycles;
      cycles = 0;
      while (irq !== 1'b1) begin
        @(posedge clk);
        cycles++;
        if (cycles > max_cycles) begin
          fail($sformatf("%s: no interrupt within %0d cycles", what, max_cycles));
          return;
        end
      end
    endtask

    task automatic expect_irq_level(input logic level, input string what);
      repeat (12) @(posedge clk);
      if (irq !== level)
        fail($sformatf("%s: irq is %b, expected %b", what, irq, level));
    endtask

    task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int max_polls,
                               output logic [31:0] status, input string what);
      for (int polls = 0; polls < max_polls; polls++) begin
        read_ok(ADDR_STATUS, status, what);
        if ((status & mask) == value)
          return;
      end
      fail($sformatf("%s: STATUS 0x%08h never matched 0x%08h under mask 0x%08h", what, status, value, mask));
    endtask

    function automatic logic [31:0] done_status(input bit result_done);
      return ST_READY | ST_DONE | (result_done ? ST_RESULT_DONE : 32'h0) | (32'(case_records) << 16);
    endfunction

    // MEASUREMENT STEPS
    task automatic start_measurement(input string what);
      write_ok(ADDR_IRQ_STATUS, 32'h7, what);
      write_ok(ADDR_CMD, CMD_START, {what, " START"});
    endtask

    task automatic finish_done(input string what);
      logic [31:0] value;
      wait_irq(case_cycles + 8 * case_bins + 4000, what);
      read_expect(ADDR_IRQ_STATUS, 32'h1, {what, " IRQ_STATUS after DONE"});
      read_expect(ADDR_STATUS, done_status(1'b0), {what, " STATUS after DONE"});
      write_ok(ADDR_IRQ_STATUS, 32'h1, what);
      expect_irq_level(1'b0, {what, " after IRQ_STATUS clear"});
      read_expect(ADDR_IRQ_STATUS, 32'h0, {what, " IRQ_STATUS after clear"});
    endtask

    task automatic finish_error(input string what);
      logic [31:0] status;
      logic [5:0]  flags;
      wait_irq(case_cycles + 8 * case_bins + 4000, what);
      read_expect(ADDR_IRQ_STATUS, 32'h2, {what, " IRQ_STATUS after ERROR"});
      wait_play();
      read_ok(ADDR_STATUS, status, what);
      flags = status[13:8];
      if ((status & 32'h0000_00FF) != (ST_READY | ST_ERROR))
        fail($sformatf("%s: STATUS 0x%08h, expected CORE_READY and ERROR alone in [7:0]", what, status));
      if ((flags & case_error_mask) != case_error_mask)
        fail($sformatf("%s: error bits [13:8] are 0x%02h, expected at least 0x%02h", what, flags, case_error_mask));
      if ((flags & ~case_error_allowed) != 6'h0)
        fail($sformatf("%s: error bits [13:8] are 0x%02h, only 0x%02h can follow from the breach", what, flags,
                       case_error_allowed));
      write_expect(ADDR_CMD, CMD_RESULT, SLVERR, {what, " RESULT after ERROR"});
      write_ok(ADDR_IRQ_STATUS, 32'h2, what);
      expect_irq_level(1'b0, {what, " after IRQ_STATUS clear"});
    endtask

    function automatic void show_mismatch(input int count, input string message);
      if (count <= 8)
        $display("  mismatch: %s", message);
    endfunction

    task automatic check_windows(input string what);
      logic [31:0] value;
      logic [31:0] expected;
      mismatches = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int bin = 0; bin < case_bins; bin++) begin
          for (int half = 0; half < 2; half++) begin
            read_ok(bank_address(lane, bin, half), value, what);
            expected = half == 1 ? expect_bank[lane * case_bins + bin][63:32] : expect_bank[lane * case_bins + bin][31:0];
            if (value !== expected) begin
              mismatches++;
              show_mismatch(mismatches, $sformatf("%s bank lane %0d bin %0d %s: 0x%08h, model 0x%08h", case_name,
                                                  lane, bin, half == 1 ? "imag" : "real", value, expected));
            end
          end
          read_ok(asp_address(lane, bin), value, what);
          expected = expect_asp[lane * case_bins + bin];
          if (value !== expected) begin
            mismatches++;
            show_mismatch(mismatches, $sformatf("%s autospectrum lane %0d bin %0d: 0x%08h, model 0x%08h", case_name,
                                                lane, bin, value, expected));
          end
        end
      end
      if (mismatches != 0)
        fail($sformatf("%s: %0d bank and autospectrum words differ from the model", what, mismatches));
    endtask

    task automatic check_gains(input string what);
      logic [31:0] value;
      logic [31:0] expected;
      mismatches = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int bin = 0; bin < case_bins; bin++) begin
          for (int half = 0; half < 2; half++) begin
            read_ok(bank_address(lane, bin, half), value, what);
            expected = half == 1 ? expect_gain[lane * case_bins + bin][63:32] : expect_gain[lane * case_bins + bin][31:0];
            if (value !== expected) begin
              mismatches++;
              show_mismatch(mismatches, $sformatf("%s gain lane %0d bin %0d %s: 0x%08h, model 0x%08h", case_name,
                                                  lane, bin, half == 1 ? "Gi" : "Gr", value, expected));
            end
          end
        end
      end
      if (mismatches != 0)
        fail($sformatf("%s: %0d gain words differ from the model", what, mismatches));
    endtask

    task automatic read_sum(input int lane, input int index, output logic [47:0] sum, input string what);
      logic [31:0] low;
      logic [31:0] high;
      logic [15:0] address;
      address = ADDR_RESULTS + 16'(lane * 16'h40) + 16'(index * 8);
      read_ok(address, low, what);
      read_ok(address + 16'h4, high, what);
      sum = {high[15:0], low};
      if (high[31:16] !== {16{high[15]}})
        fail($sformatf("%s: 0x%04h reads 0x%08h, bits [31:16] are not the sign of bit 47", what, address + 16'h4,
                       high));
    endtask

    function automatic string result_name(input int index);
      case (index)
        0: return "RES_SUM";
        1: return "COH_SUM";
        2: return "NOTCH_SUM";
        3: return "INBAND_SUM";
        4: return "FLOOR_COUNT";
        default: return "CLAMP_COUNT";
      endcase
    endfunction

    task automatic check_results(input string what);
      logic [47:0] value;
      logic [31:0] count;
      mismatches = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int index = 0; index < 4; index++) begin
          read_sum(lane, index, value, what);
          if (value !== expect_result[lane * 6 + index]) begin
            mismatches++;
            show_mismatch(mismatches, $sformatf("%s %s lane %0d: 0x%012h, model 0x%012h", case_name,
                                                result_name(index), lane, value, expect_result[lane * 6 + index]));
          end
        end
        for (int index = 4; index < 6; index++) begin
          read_ok(ADDR_RESULTS + 16'(lane * 16'h40) + 16'h20 + 16'(4 * (index - 4)), count, what);
          if (count !== {22'h0, expect_result[lane * 6 + index][9:0]}) begin
            mismatches++;
            show_mismatch(mismatches, $sformatf("%s %s lane %0d: 0x%08h, model 0x%03h", case_name,
                                                result_name(index), lane, count, expect_result[lane * 6 + index]));
          end
        end
      end
      if (mismatches != 0)
        fail($sformatf("%s: %0d result registers differ from the model", what, mismatches));
    endtask

    task automatic start_result(input string what);
      logic [31:0] status;
      write_ok(ADDR_CMD, CMD_RESULT, {what, " RESULT"});
      read_ok(ADDR_STATUS, status, what);
      if ((status & (ST_RESULT_BUSY | ST_RESULT_DONE)) == 32'h0)
        fail($sformatf("%s: STATUS 0x%08h right after RESULT shows neither RESULT_BUSY nor RESULT_DONE", what,
                       status));
    endtask

    task automatic finish_result(input string what);
      wait_irq(4000 + 4 * case_bins * 400, {what, " result pass"});
      read_expect(ADDR_IRQ_STATUS, 32'h4, {what, " IRQ_STATUS after the result pass"});
      read_expect(ADDR_STATUS, done_status(1'b1), {what, " STATUS after the result pass"});
      write_ok(ADDR_IRQ_STATUS, 32'h4, what);
      expect_irq_level(1'b0, {what, " after IRQ_STATUS clear"});
      check_gains(what);
      check_results(what);
    endtask

    task automatic run_result(input string what);
      start_result(what);
      finish_result(what);
      write_expect(ADDR_CMD, CMD_RESULT, SLVERR, {what, " second RESULT"});
    endtask

    // One case from START to its checks. gap_max adds random gaps between periods.
    task automatic run_case(input string name, input int gap_max, input bit with_result);
      load_case(name);
      program_case();
      build_play(gap_max, -1, 0);
      start_measurement(name);
      start_play();
      if (case_error) begin
        finish_error(name);
        return;
      end
      wait_play();
      if (irq !== 1'b0)
        fail($sformatf("%s: interrupt before the final readout", name));
      finish_done(name);
      check_windows(name);
      if (with_result && case_has_result)
        run_result(name);
    endtask

    // Streams of random bins with the loaded case's settings and framing. They leave every accumulator,
    // autospectrum and bank word of those bins in a state that the next measurement must overwrite.
    function automatic void randomize_play();
      for (int o = 0; o < play_length; o++)
        for (int lane = 0; lane < LANES; lane++)
          if (play_words[4 * o + lane][33])
            play_words[4 * o + lane][31:0] = 32'($random(seed));
    endfunction

    task automatic run_random_fill(input string what);
      build_play(0, -1, 0);
      randomize_play();
      start_measurement(what);
      start_play();
      wait_play();
      wait_irq(8 * case_bins + 4000, what);
      read_expect(ADDR_STATUS, done_status(1'b0), {what, " STATUS"});
      write_ok(ADDR_IRQ_STATUS, 32'h7, what);
    endtask

    // CLOCK PHASE AND RESET PULSES
    // Phase 0 is a clk edge at which axi_clk rises, phase 1 one at which it falls.
    task automatic align_phase(input int phase);
      do
        @(posedge clk);
      while ((axi_clk == 1'b1) != (phase == 0));
    endtask

    task automatic pulse_core_reset(input int cycles);
      #1;
      rst_n = 1'b0;
      repeat (cycles) @(posedge clk);
      #1;
      rst_n = 1'b1;
    endtask

    task automatic pulse_axi_reset(input int axi_cycles);
      #1;
      axi_rst_n = 1'b0;
      repeat (2 * axi_cycles) @(posedge clk);
      #1;
      axi_rst_n = 1'b1;
    endtask

    task automatic wait_first_axi_edge();
      @(posedge axi_clk);
    endtask

    // TEST: SUSTAINED WORKLOAD
    task automatic test_workload();
      real   throughput;
      string name;
      real   span_ns;
      int    middle;
      logic [31:0] status;
      bring_up();

      lowest_throughput = 1.0e9;
      for (int m = 0; m < 2; m++) begin
        name = m == 0 ? "workload_avg" : "workload_p1";
        load_case(name);
        program_case();
        build_play(0, -1, 0);
        if (!measure_gapless || measure_bins != 4 * case_bins * case_periods * case_records)
          fail($sformatf("%s: the stream is not four gapless lanes of N * P * R bins", name));
        start_measurement(name);
        start_play();
        wait_play();
        if (irq !== 1'b0)
          fail($sformatf("%s: interrupt before the final readout", name));
        if (m == 0) begin
          $display("FIGURE busy_start_ns %0.3f", first_bin_time);
          $display("FIGURE busy_end_ns %0.3f", last_bin_time + period_ps / 1000.0);
        end
        wait_irq(8 * case_bins + 4000, name);

        // Idle after DONE, registers programmed and no bus traffic
        if (m == 0) begin
          $display("FIGURE idle_done_start_ns %0.3f", $realtime);
          repeat (IDLE_WINDOW) @(posedge clk);
          $display("FIGURE idle_done_end_ns %0.3f", $realtime);
        end

        read_expect(ADDR_IRQ_STATUS, 32'h1, {name, " IRQ_STATUS after DONE"});
        read_expect(ADDR_STATUS, done_status(1'b0), {name, " STATUS after DONE"});
        write_ok(ADDR_IRQ_STATUS, 32'h1, name);
        expect_irq_level(1'b0, {name, " after IRQ_STATUS clear"});
        check_windows(name);

        // Every bin of every lane was checked above, and the span counts the last bin's own cycle.
        span_ns = last_bin_time - first_bin_time + period_ps / 1000.0;
        throughput = real'(measure_bins) / span_ns * 1000.0;
        if (throughput < lowest_throughput)
          lowest_throughput = throughput;
        $display("%s: %0d bins in %0.3f ns, %0.2f Mbins/s", name, measure_bins, span_ns, throughput);
      end

      // Idle while armed with no stream, then ABORT
      load_case("workload_avg");
      program_case();
      start_measurement("armed window");
      read_expect(ADDR_STATUS, ST_READY | ST_ARMED, "armed window STATUS");
      $display("FIGURE idle_armed_start_ns %0.3f", $realtime);
      repeat (IDLE_WINDOW) @(posedge clk);
      $display("FIGURE idle_armed_end_ns %0.3f", $realtime);
      read_expect(ADDR_STATUS, ST_READY | ST_ARMED, "armed window STATUS after the wait");
      write_ok(ADDR_CMD, CMD_ABORT, "armed window ABORT");
      wait_status(ST_ARMED | ST_RUNNING | ST_ABORTED, ST_ABORTED, 50, status, "armed window ABORT");
      if (status != (ST_READY | ST_ABORTED))
        fail($sformatf("armed window: STATUS 0x%08h after ABORT, expected 0x%08h", status, ST_READY | ST_ABORTED));
      read_expect(ADDR_IRQ_STATUS, 32'h0, "armed window IRQ_STATUS after ABORT");
      if (irq !== 1'b0)
        fail("armed window: ABORTED raised an interrupt");

      // Long pause between two periods of a running measurement. A short measurement carries it, because
      // only the pause itself is measured.
      load_case("workload_pause");
      program_case();
      middle = case_periods * case_records / 2 - 1;
      build_play(0, middle, IDLE_WINDOW);
      start_measurement("pause window");
      start_play();
      wait_play();
      $display("FIGURE idle_pause_start_ns %0.3f", pause_start_time);
      $display("FIGURE idle_pause_end_ns %0.3f", pause_end_time);
      finish_done("pause window");
      check_windows("pause window");

      // The lower of the two gapless measurements is the figure
      $display("FIGURE throughput_mbins_s %0.2f", lowest_throughput);
    endtask

    // TEST: REGISTERS, REFUSALS AND THE INTERRUPT
    task automatic test_registers();
      logic [15:0] address;
      logic [31:0] value;
      logic [1:0]  write_response;
      logic [1:0]  read_response;
      bit          reset_hit;
      logic [15:0] unmapped [16];
      logic [15:0] read_only [6];
      logic [31:0] illegal [10][3];
      logic [31:0] status;

      bring_up();

      // Reset values
      read_expect(16'h0003, ID_VALUE, "ID with address bits [1:0] set");
      read_expect(ADDR_CMD, 32'h0, "CMD reads 0");
      read_expect(ADDR_STATUS, ST_READY, "STATUS after reset");
      read_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
      read_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
      read_expect(ADDR_BINS, 32'd512, "BINS after reset");
      read_expect(ADDR_PERIODS, 32'd1, "PERIODS after reset");
      read_expect(ADDR_RECORDS, 32'd1, "RECORDS after reset");
      read_expect(ADDR_AVG_SHIFT, 32'd0, "AVG_SHIFT after reset");
      read_expect(ADDR_REF_LANE, 32'd0, "REF_LANE after reset");
      for (int lane = 0; lane < LANES; lane++) begin
        read_expect(ADDR_PHASE + 16'(8 * lane), 32'h0, "PHASE after reset");
        read_expect(ADDR_SLOPE + 16'(8 * lane), 32'h0, "SLOPE after reset");
      end
      read_expect(ADDR_FLOOR, 32'h0, "FLOOR after reset");
      read_expect(ADDR_BAND, 32'h01FF_0000, "BAND after reset");
      for (int i = 0; i < 4; i++)
        read_expect(ADDR_NOTCH + 16'(4 * i), 32'h0, "NOTCH after reset");
      for (int lane = 0; lane < LANES; lane++)
        for (int offset = 0; offset < 16'h28; offset += 4)
          read_expect(ADDR_RESULTS + 16'(lane * 16'h40) + 16'(offset), 32'h0, "result register after reset");

      // Field widths
      write_ok(ADDR_BINS, 32'hFFFF_FFFF, "BINS width");
      read_expect(ADDR_BINS, 32'h0000_03FF, "BINS width");
      write_ok(ADDR_PERIODS, 32'hFFFF_FFFF, "PERIODS width");
      read_expect(ADDR_PERIODS, 32'h0000_01FF, "PERIODS width");
      write_ok(ADDR_RECORDS, 32'hFFFF_FFFF, "RECORDS width");
      read_expect(ADDR_RECORDS, 32'h0000_01FF, "RECORDS width");
      write_ok(ADDR_AVG_SHIFT, 32'hFFFF_FFFF, "AVG_SHIFT width");
      read_expect(ADDR_AVG_SHIFT, 32'h0000_000F, "AVG_SHIFT width");
      write_ok(ADDR_REF_LANE, 32'hFFFF_FFFF, "REF_LANE width");
      read_expect(ADDR_REF_LANE, 32'h0000_0003, "REF_LANE width");
      for (int lane = 0; lane < LANES; lane++) begin
        write_ok(ADDR_PHASE + 16'(8 * lane), 32'hFFFF_0000 | 32'(16'h1111 * (lane + 1)), "PHASE width");
        write_ok(ADDR_SLOPE + 16'(8 * lane), 32'hFFFF_0000 | 32'(16'h2222 * (lane + 1)), "SLOPE width");
      end
      for (int lane = 0; lane < LANES; lane++) begin
        read_expect(ADDR_PHASE + 16'(8 * lane), 32'(16'h1111 * (lane + 1)), "PHASE width");
        read_expect(ADDR_SLOPE + 16'(8 * lane), 32'(16'h2222 * (lane + 1)), "SLOPE width");
      end
      write_ok(ADDR_FLOOR, 32'hFFFF_FFFF, "FLOOR width");
      read_expect(ADDR_FLOOR, 32'hFFFF_FFFF, "FLOOR width");
      write_ok(ADDR_BAND, 32'hFFFF_FFFF, "BAND width");
      read_expect(ADDR_BAND, 32'h01FF_01FF, "BAND width");
      for (int i = 0; i < 4; i++) begin
        write_ok(ADDR_NOTCH + 16'(4 * i), 32'hFFFF_FFFF, "NOTCH width");
        read_expect(ADDR_NOTCH + 16'(4 * i), 32'h81FF_01FF, "NOTCH width");
      end
      write_ok(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, "IRQ_ENABLE width");
      read_expect(ADDR_IRQ_ENABLE, 32'h0000_0007, "IRQ_ENABLE width");
      write_ok(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");

      // Byte strobes
      write_ok(ADDR_FLOOR, 32'h1122_3344, "FLOOR strobes");
      axi_transfer(1'b1, ADDR_FLOOR, 32'hAABB_CCDD, 4'b0101, 0, 0, 1'b0, 16'h0, 0, write_response, read_response, value,
                 reset_hit);
      if (write_response !== OKAY)
        fail("FLOOR write with wstrb 0101 refused");
      read_expect(ADDR_FLOOR, 32'h11BB_33DD, "FLOOR after wstrb 0101");
      axi_transfer(1'b1, ADDR_FLOOR, 32'h5566_7788, 4'b1000, 0, 0, 1'b0, 16'h0, 0, write_response, read_response, value,
                 reset_hit);
      read_expect(ADDR_FLOOR, 32'h55BB_33DD, "FLOOR after wstrb 1000");
      axi_transfer(1'b1, ADDR_FLOOR, 32'h0, 4'b0000, 0, 0, 1'b0, 16'h0, 0, write_response, read_response, value,
                 reset_hit);
      read_expect(ADDR_FLOOR, 32'h55BB_33DD, "FLOOR after wstrb 0000");

      // Address and data in either order
      axi_transfer(1'b1, ADDR_FLOOR, 32'h0BAD_F00D, 4'hF, 3, 0, 1'b0, 16'h0, 0, write_response, read_response, value,
                 reset_hit);
      read_expect(ADDR_FLOOR, 32'h0BAD_F00D, "FLOOR written data before address");
      axi_transfer(1'b1, ADDR_FLOOR, 32'h1234_5678, 4'hF, 0, 4, 1'b0, 16'h0, 0, write_response, read_response, value,
                 reset_hit);
      read_expect(ADDR_FLOOR, 32'h1234_5678, "FLOOR written address before data");

      // Responses held back by bready and rready, from the register file and from the core
      ready_delay = 3;
      write_ok(ADDR_FLOOR, 32'h00C0_FFEE, "FLOOR with bready low");
      read_expect(ADDR_FLOOR, 32'h00C0_FFEE, "FLOOR with rready low");
      write_expect(16'h0014, 32'h0, SLVERR, "unmapped write with bready low");
      read_refused(16'h0018, "unmapped read with rready low");
      write_ok(ADDR_IRQ_STATUS, 32'h7, "IRQ_STATUS write with bready low");
      read_expect(ADDR_ID, ID_VALUE, "ID with rready low");
      ready_delay = 0;
      read_expect(ADDR_FLOOR, 32'h00C0_FFEE, "FLOOR after held responses");

      // Read and write presented in one cycle: the write is served first
      for (int i = 0; i < 4; i++) begin
        address = i == 0 ? ADDR_FLOOR : i == 1 ? ADDR_BAND : i == 2 ? ADDR_PHASE + 16'h10 : ADDR_IRQ_ENABLE;
        value = i == 0 ? 32'hCAFE_0001 : i == 1 ? 32'h0123_0045 : i == 2 ? 32'h0000_ABCD : 32'h0000_0000;
        begin
          logic [31:0] data;
          axi_transfer(1'b1, address, value, 4'hF, 0, 0, 1'b1, address, 0, write_response, read_response, data,
                     reset_hit);
          if (write_response !== OKAY || read_response !== OKAY || data !== value)
            fail($sformatf("same-cycle write and read of 0x%04h: responses %02b %02b, read 0x%08h, expected 0x%08h",
                           address, write_response, read_response, data, value));
        end
      end

      // Read-only registers, windows and unmapped addresses
      read_only = '{ADDR_ID, ADDR_STATUS, ADDR_RESULTS, 16'h01E4, 16'h4000, 16'hBFFC};
      foreach (read_only[i])
        write_expect(read_only[i], 32'h0, SLVERR, "write to a read-only register");
      write_expect(16'h8008, 32'h0, SLVERR, "BANK window write");
      write_expect(16'h5FFC, 32'h0, SLVERR, "ASP window write");
      unmapped = '{16'h0014, 16'h0018, 16'h001C, 16'h0034, 16'h003C, 16'h0068, 16'h006C, 16'h0080, 16'h00FC,
                   16'h0128, 16'h013C, 16'h0200, 16'h3FFC, 16'h6000, 16'hC000, 16'hFFFC};
      foreach (unmapped[i]) begin
        logic [31:0] data;
        logic [1:0]  response;
        read_register(unmapped[i], data, response);
        if (response !== SLVERR)
          fail($sformatf("read of unmapped 0x%04h answered %02b", unmapped[i], response));
        write_expect(unmapped[i], 32'hFFFF_FFFF, SLVERR, "write to an unmapped address");
      end
      read_expect(ADDR_ID, ID_VALUE, "ID after refused writes");
      read_expect(ADDR_STATUS, ST_READY, "STATUS after refused writes");

      // Commands with nothing to act on
      write_default_settings();
      write_ok(ADDR_CMD, 32'h0, "CMD with no bit set");
      write_ok(ADDR_CMD, 32'h8, "CMD with only an unused bit set");
      write_ok(ADDR_CMD, CMD_ABORT, "ABORT with nothing running");
      read_expect(ADDR_STATUS, ST_READY, "STATUS after an idle ABORT");
      write_expect(ADDR_CMD, CMD_RESULT, SLVERR, "RESULT with no finished measurement");
      for (int bits = 3; bits <= 7; bits++)
        if (bits != 4)
          write_expect(ADDR_CMD, 32'(bits), SLVERR, "CMD with more than one command bit");
      read_expect(ADDR_STATUS, ST_READY, "STATUS after refused commands");
      write_ok(ADDR_IRQ_STATUS, 32'h7, "IRQ_STATUS write with nothing set");

      // Illegal settings refuse START
      illegal = '{'{0, 1, 1}, '{6, 1, 1}, '{9, 1, 1}, '{514, 1, 1}, '{1023, 1, 1}, '{8, 0, 1}, '{8, 257, 1},
                  '{8, 1, 0}, '{8, 1, 257}, '{8, 511, 511}};
      foreach (illegal[i]) begin
        write_ok(ADDR_BINS, illegal[i][0], "illegal settings");
        write_ok(ADDR_PERIODS, illegal[i][1], "illegal settings");
        write_ok(ADDR_RECORDS, illegal[i][2], "illegal settings");
        write_expect(ADDR_CMD, CMD_START, SLVERR,
                     $sformatf("START with N %0d P %0d R %0d", illegal[i][0], illegal[i][1], illegal[i][2]));
        read_expect(ADDR_STATUS, ST_READY, "STATUS after a refused START");
      end

      // Legal limits are taken, refused while armed, and cleared by ABORT
      write_ok(ADDR_BINS, 32'd512, "legal limits");
      write_ok(ADDR_PERIODS, 32'd256, "legal limits");
      write_ok(ADDR_RECORDS, 32'd256, "legal limits");
      write_ok(ADDR_CMD, CMD_START, "START with N 512 P 256 R 256");
      read_expect(ADDR_STATUS, ST_READY | ST_ARMED, "STATUS when armed");
      write_expect(ADDR_CMD, CMD_START, SLVERR, "START while armed");
      write_expect(ADDR_CMD, CMD_RESULT, SLVERR, "RESULT while armed");
      write_expect(ADDR_CMD, CMD_START | CMD_ABORT, SLVERR, "START and ABORT in one write");
      read_refused(asp_address(2, 5), "ASP window while armed");
      read_refused(bank_address(1, 7, 1), "BANK window while armed");
      read_expect(ADDR_STATUS, ST_READY | ST_ARMED, "STATUS after refusals while armed");
      write_ok(ADDR_CMD, CMD_ABORT, "ABORT while armed");
      wait_status(ST_ARMED | ST_RUNNING | ST_ABORTED, ST_ABORTED, 50, status, "ABORT while armed");
      read_expect(ADDR_STATUS, ST_READY | ST_ABORTED, "STATUS after ABORT");
      write_ok(ADDR_BINS, 32'd8, "legal limits");
      write_ok(ADDR_PERIODS, 32'd1, "legal limits");
      write_ok(ADDR_RECORDS, 32'd1, "legal limits");
      write_ok(ADDR_CMD, CMD_START, "START with N 8 P 1 R 1");
      read_expect(ADDR_STATUS, ST_READY | ST_ARMED, "START clears ABORTED");
      write_ok(ADDR_CMD, CMD_ABORT, "ABORT while armed");
      wait_status(ST_ARMED | ST_RUNNING, 32'h0, 50, status, "ABORT while armed");
      read_expect(ADDR_IRQ_STATUS, 32'h0, "no interrupt status after ABORT");

      // Interrupt enable, level and clear
      load_case("n8");
      program_case();
      write_ok(ADDR_IRQ_ENABLE, 32'h0, "interrupt masked");
      build_play(0, -1, 0);
      start_measurement("n8 masked");
      start_play();
      wait_play();
      wait_status(ST_DONE, ST_DONE, 400, status, "n8 masked");
      read_expect(ADDR_STATUS, done_status(1'b0), "n8 masked STATUS");
      read_expect(ADDR_IRQ_STATUS, 32'h1, "n8 masked IRQ_STATUS");
      expect_irq_level(1'b0, "DONE with IRQ_ENABLE 0");
      write_ok(ADDR_IRQ_ENABLE, 32'h6, "enable other bits");
      expect_irq_level(1'b0, "DONE with DONE masked");
      write_ok(ADDR_IRQ_ENABLE, 32'h1, "enable DONE");
      expect_irq_level(1'b1, "DONE enabled");
      write_ok(ADDR_IRQ_ENABLE, 32'h0, "disable DONE");
      expect_irq_level(1'b0, "DONE disabled again");
      write_ok(ADDR_IRQ_ENABLE, 32'h7, "enable all");
      expect_irq_level(1'b1, "DONE enabled again");
      write_ok(ADDR_IRQ_STATUS, 32'h6, "clear other bits");
      expect_irq_level(1'b1, "DONE after clearing other bits");
      read_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after clearing other bits");
      write_ok(ADDR_IRQ_STATUS, 32'h1, "clear DONE");
      expect_irq_level(1'b0, "DONE cleared");
      check_windows("n8");
      run_result("n8");
      read_expect(ADDR_STATUS, done_status(1'b1), "STATUS after a refused second RESULT");
    endtask

    // TEST: GAPS BETWEEN PERIODS
    task automatic test_gaps();
      logic [31:0] status;
      bring_up();

      // Settings written after START change neither the measurement nor its result pass
      load_case("gaps_n8");
      program_case();
      build_play(0, -1, 0);
      start_measurement("gaps_n8 settings after START");
      start_play();
      wait_play_cycle(20);
      write_ok(ADDR_FLOOR, 32'hFFFF_FFFF, "FLOOR after START");
      write_ok(ADDR_BAND, 32'h0000_0000, "BAND after START");
      for (int i = 0; i < 4; i++)
        write_ok(ADDR_NOTCH + 16'(4 * i), 32'h8007_0000, "NOTCH after START");
      write_ok(ADDR_REF_LANE, 32'h3, "REF_LANE after START");
      write_ok(ADDR_AVG_SHIFT, 32'hF, "AVG_SHIFT after START");
      write_ok(ADDR_PHASE + 16'h8, 32'h1234, "PHASE after START");
      wait_play();
      finish_done("gaps_n8 settings after START");
      check_windows("gaps_n8 settings after START");
      run_result("gaps_n8 settings after START");

      run_case("gaps_n8", 0, 1'b1);

      // Streams before START and after the last period are not taken
      load_case("n8");
      program_case();
      build_play(0, -1, 0);
      read_ok(ADDR_STATUS, status, "STATUS before streams with no START");
      for (int o = 0; o < 3 * (case_bins + 3); o++) begin
        to_clk_drive_point();
        for (int lane = 0; lane < LANES; lane++) begin
          bin_valid[lane] = (o % (case_bins + 3)) < case_bins;
          bin_last[lane] = (o % (case_bins + 3)) == case_bins - 1;
          bin_data[lane] = 32'($random(seed));
        end
      end
      to_clk_drive_point();
      for (int lane = 0; lane < LANES; lane++) begin
        bin_valid[lane] = 1'b0;
        bin_last[lane] = 1'b0;
      end
      read_expect(ADDR_STATUS, status, "STATUS after streams with no START");
      add_foreign_periods(1'b1, 3);
      start_measurement("n8 with foreign periods after the end");
      start_play();
      wait_play();
      finish_done("n8 with foreign periods after the end");
      check_windows("n8 with foreign periods after the end");
      run_result("n8 with foreign periods after the end");

      run_case("gaps_n32", 0, 1'b0);
      run_case("n8", 3, 1'b0);
      run_case("pure_gain", 5, 1'b0);
      run_case("gaps_n32", 2, 1'b0);

      // With P = 1 every period ends a record, so gaps of odd length move the updates' bin parity
      run_case("workload_p1", 3, 1'b0);
    endtask

    // TEST: SIZES AND SATURATION
    task automatic test_sizes();
      logic [31:0] status;
      bring_up();
      run_case("n8", 0, 1'b1);
      run_case("r256", 0, 1'b1);

      // Averaging shifts of 8 and 15, and record-end values saturated on both sides
      run_case("shift8", 0, 1'b1);
      run_case("shift15", 1, 1'b1);
      run_case("record_sat", 0, 1'b1);

      // START, RESULT and windows are refused while the result pass runs
      run_case("n512", 0, 1'b0);
      write_ok(ADDR_CMD, CMD_RESULT, "n512 RESULT");
      read_ok(ADDR_STATUS, status, "n512 result pass");
      if ((status & ST_RESULT_BUSY) == 32'h0)
        fail($sformatf("n512: STATUS 0x%08h right after RESULT, expected RESULT_BUSY", status));
      write_expect(ADDR_CMD, CMD_START, SLVERR, "START during the result pass");
      write_expect(ADDR_CMD, CMD_RESULT, SLVERR, "RESULT during the result pass");
      read_refused(asp_address(3, 100), "ASP window during the result pass");
      read_refused(bank_address(0, 511, 0), "BANK window during the result pass");
      read_ok(ADDR_STATUS, status, "n512 result pass");
      if ((status & (ST_ARMED | ST_RUNNING)) != 32'h0)
        fail($sformatf("n512: STATUS 0x%08h, a refused START armed the lanes", status));
      finish_result("n512");
    endtask

    // TEST: RESULT UNIT
    task automatic test_results();
      logic [47:0] residual;
      logic [47:0] coherent;
      logic [31:0] gain;
      logic [31:0] status;
      bring_up();

      // Two pure-gain measurements back to back, the first over words left by random streams
      load_case("pure_gain");
      program_case();
      run_random_fill("random fill");
      for (int pass = 0; pass < 2; pass++) begin
        run_case("pure_gain", 0, 1'b1);
        // Lanes 1 to 3 carry half of lane 0, so G is 0.5 within the rotator's rounding and the residual
        // is a small fraction of the coherent power.
        for (int lane = 1; lane < LANES; lane++) begin
          read_sum(lane, 0, residual, "pure gain");
          read_sum(lane, 1, coherent, "pure gain");
          if ($signed(residual) < 0 || 64'(residual) * 1000 > 64'(coherent))
            fail($sformatf("pure gain pass %0d lane %0d: residual 0x%012h against coherent 0x%012h", pass, lane,
                           residual, coherent));
          for (int bin = 0; bin < case_bins; bin += 5) begin
            read_ok(bank_address(lane, bin, 0), gain, "pure gain");
            if ($signed(gain) < 32768 - 64 || $signed(gain) > 32768 + 64)
              fail($sformatf("pure gain pass %0d lane %0d bin %0d: Gr 0x%08h is not 0.5", pass, lane, bin, gain));
          end
        end
      end

      // Floor and clamp cases, and a notch band. A refused START after DONE changes nothing, so RESULT
      // is still taken and works from the settings of the measurement.
      run_case("floor_r1", 0, 1'b0);
      write_ok(ADDR_BINS, 32'd7, "illegal N after DONE");
      write_ok(ADDR_FLOOR, 32'h7FFF_FFFF, "FLOOR after DONE");
      write_expect(ADDR_CMD, CMD_START, SLVERR, "START with N 7 after DONE");
      read_expect(ADDR_STATUS, done_status(1'b0), "STATUS after a refused START");
      run_result("floor_r1");
      run_case("floor_r256", 0, 1'b0);
      write_ok(ADDR_CMD, CMD_RESULT, "floor_r256 RESULT");
      read_ok(ADDR_STATUS, status, "floor_r256 result pass");
      if ((status & ST_RESULT_BUSY) == 32'h0)
        fail($sformatf("floor_r256: STATUS 0x%08h right after RESULT, expected RESULT_BUSY", status));
      write_expect(ADDR_CMD, CMD_START, SLVERR, "START during the result pass");
      read_refused(asp_address(0, 1), "ASP window during the result pass");
      write_ok(ADDR_CMD, CMD_ABORT, "ABORT during the result pass");
      finish_result("floor_r256");
      write_expect(ADDR_CMD, CMD_RESULT, SLVERR, "second RESULT");
      check_gains("floor_r256 after a refused RESULT");
      run_case("gaps_n32", 0, 1'b1);
    endtask

    // TEST: BROKEN STREAMS, ABORT AND REFUSALS DURING A RUN
    task automatic test_errors();
      logic [31:0] status;
      logic [31:0] value;
      bring_up();

      run_case("dr3_broken", 0, 1'b0);
      if (irq !== 1'b0)
        fail("dr3_broken: irq still high");
      run_case("dr3_intact", 0, 1'b1);
      run_case("dr3_lane2", 0, 1'b0);
      run_case("late_lane", 0, 1'b0);
      run_case("long_period", 0, 1'b0);

      // Breaches built from an intact case: a lane one cycle late from period 2 on, a lane that misses
      // period 3, tlast on bin 3, tvalid low inside period 0, and a lane two cycles late from period 2. A
      // late lane breaks no framing rule, so only ALIGN_ERR and BANK_ERR may be set. The last breach lets
      // two lanes' updates meet in one bank while the pipelines drain.
      for (int breach = 0; breach < 5; breach++) begin
        string what;
        int    at;
        int    lane;
        what = breach == 0 ? "n8 lane 2 one cycle late from period 2" : breach == 1 ? "n8 lane 3 misses period 3" :
               breach == 2 ? "n8 lane 0 tlast on bin 3" : breach == 3 ? "n8 lane 1 tvalid low in period 0" :
               "n8 lane 2 two cycles late from period 2";
        lane = breach == 0 ? 2 : breach == 1 ? 3 : breach == 2 ? 0 : breach == 3 ? 1 : 2;
        load_case("n8");
        program_case();
        build_play(0, -1, 0);
        case (breach)
          0: delay_lane(2, find_bin(2, 2, 0), 1);
          1: begin
            at = find_bin(3, 3, 0);
            for (int k = 0; k < case_bins; k++)
              play_words[4 * (at + k) + 3] = 34'h0;
          end
          2: play_words[4 * find_bin(0, 1, 3)][32] = 1'b1;
          3: delay_lane(1, find_bin(1, 0, 5), 1);
          default: delay_lane(2, find_bin(2, 2, 0), 2);
        endcase
        if (find_bin(lane, 3, 0) < 0)
          fail($sformatf("%s: the stream has no period 3", what));
        case_error = 1'b1;
        case_error_mask = breach == 2 ? 6'h01 : breach == 3 ? 6'h02 : 6'h10;
        case_error_allowed = breach == 2 ? 6'h11 : breach == 3 ? 6'h12 : 6'h30;
        start_measurement(what);
        start_play();
        finish_error(what);
      end

      // Refusals while armed and running do not disturb the measurement
      load_case("n512");
      program_case();
      build_play(0, -1, 0);
      start_measurement("n512 refusals");
      read_refused(asp_address(1, 9), "ASP window while armed");
      start_play();
      wait_play_cycle(64);
      read_ok(ADDR_STATUS, status, "n512 refusals");
      if ((status & ST_RUNNING) == 32'h0)
        fail($sformatf("n512: STATUS 0x%08h while streaming, expected RUNNING", status));
      read_refused(asp_address(0, 0), "ASP window while running");
      read_refused(bank_address(3, 12, 1), "BANK window while running");
      write_expect(bank_address(2, 3, 0), 32'h0, SLVERR, "BANK window write while running");
      write_expect(ADDR_CMD, CMD_START, SLVERR, "START while running");
      write_expect(ADDR_CMD, CMD_RESULT, SLVERR, "RESULT while running");
      write_expect(ADDR_CMD, CMD_RESULT | CMD_ABORT, SLVERR, "RESULT and ABORT in one write");
      write_ok(ADDR_IRQ_STATUS, 32'h7, "IRQ_STATUS write while running");
      write_ok(ADDR_FLOOR, 32'h7FFF_FFFF, "settings write while running");
      write_ok(ADDR_BINS, 32'd8, "settings write while running");
      wait_play();
      finish_done("n512 refusals");
      check_windows("n512 refusals");

      // ABORT of a running measurement
      build_play(0, -1, 0);
      program_case();
      start_measurement("n512 abort");
      start_play();
      wait_play_cycle(500);
      write_ok(ADDR_CMD, CMD_ABORT, "ABORT while running");
      wait_status(ST_ARMED | ST_RUNNING, 32'h0, 100, status, "ABORT while running");
      if ((status & ~ST_RECORD) != (ST_READY | ST_ABORTED))
        fail($sformatf("n512 abort: STATUS 0x%08h, expected CORE_READY and ABORTED", status));
      wait_play();
      repeat (64) @(posedge clk);
      read_ok(ADDR_STATUS, status, "n512 abort");
      if ((status & ~ST_RECORD) != (ST_READY | ST_ABORTED))
        fail($sformatf("n512 abort: STATUS 0x%08h after the rest of the stream", status));
      read_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after ABORT");
      if (irq !== 1'b0)
        fail("ABORTED raised an interrupt");
      write_expect(ADDR_CMD, CMD_RESULT, SLVERR, "RESULT after ABORT");
      read_ok(asp_address(0, 3), value, "window read after ABORT");

      run_case("n8", 0, 1'b1);
    endtask

    // TEST: CORE RESET ALONE
    // A read of a known autospectrum word with rst_n pulsed at offset clk cycles after arvalid. It must
    // end, with the word or with SLVERR.
    task automatic core_reset_during_read(input int offset, input int lane, input int bin, output bit refused);
      logic [31:0] data;
      logic [1:0]  response;
      logic [1:0]  write_response;
      bit          reset_hit;
      @(posedge axi_clk);
      fork
        axi_transfer(1'b0, 16'h0, 32'h0, 4'h0, 0, 0, 1'b1, asp_address(lane, bin), 0, write_response, response, data,
                   reset_hit);
        begin
          repeat (offset) @(posedge clk);
          pulse_core_reset(CORE_RESET_MIN);
        end
      join
      refused = response == SLVERR;
      if (!(response === SLVERR || (response === OKAY && data === expect_asp[lane * case_bins + bin])))
        fail($sformatf("core reset %0d cycles into a window read: answered %02b with 0x%08h, word 0x%08h", offset,
                       response, data, expect_asp[lane * case_bins + bin]));
    endtask

    // After a core reset: no run may start without a START write, and the interrupt stays low
    task automatic expect_no_run(input int polls, input string what);
      logic [31:0] status;
      for (int i = 0; i < polls; i++) begin
        read_ok(ADDR_STATUS, status, what);
        if (status != 32'h0 && status != ST_READY)
          fail($sformatf("%s: STATUS 0x%08h after a core reset, expected 0 or 0x1", what, status));
        if (irq !== 1'b0)
          fail($sformatf("%s: interrupt after a core reset", what));
      end
    endtask

    // One access in the first axi_clk cycle after rst_n rises. kind: 0 window read, 1 STATUS, 2 IRQ_STATUS
    // write, 3 START, 4 ID, 5 BINS.
    task automatic first_access_after_core_reset(input int kind, input int phase);
      logic [31:0] data;
      logic [1:0]  response;
      string       what;
      what = $sformatf("first access %0d after rst_n at phase %0d", kind, phase);
      align_phase(phase);
      pulse_core_reset(CORE_RESET_MIN);
      wait_first_axi_edge();
      case (kind)
        0: begin
          read_register(asp_address(kind % 4, 5), data, response);
          if (!(response === SLVERR || (response === OKAY && data === expect_asp[5])))
            fail($sformatf("%s: answered %02b with 0x%08h", what, response, data));
        end
        1: begin
          read_register(ADDR_STATUS, data, response);
          if (response !== OKAY || (data !== 32'h0 && data !== ST_READY))
            fail($sformatf("%s: answered %02b with 0x%08h", what, response, data));
        end
        2: begin
          write_register(ADDR_IRQ_STATUS, 32'h7, response);
          if (response !== OKAY && response !== SLVERR)
            fail($sformatf("%s: answered %02b", what, response));
        end
        3: begin
          write_register(ADDR_CMD, CMD_START, response);
          if (response !== OKAY && response !== SLVERR)
            fail($sformatf("%s: answered %02b", what, response));
          if (response === OKAY) begin
            read_ok(ADDR_STATUS, data, what);
            if ((data & ST_ARMED) == 32'h0)
              fail($sformatf("%s: START answered OKAY, STATUS 0x%08h", what, data));
            write_ok(ADDR_CMD, CMD_ABORT, what);
            wait_status(ST_ARMED | ST_RUNNING, 32'h0, 50, data, what);
            return;
          end
        end
        4: read_expect(ADDR_ID, ID_VALUE, what);
        default: read_expect(ADDR_BINS, 32'(case_bins), what);
      endcase
      wait_core_ready(what);
      expect_no_run(8, what);
    endtask

    // Accesses while rst_n is held low: the core's requests are refused, the register domain answers
    task automatic accesses_in_core_reset(input int settings_bins);
      logic [31:0] data;
      logic [1:0]  response;
      align_phase(0);
      #1;
      rst_n = 1'b0;
      repeat (4) @(posedge clk);
      read_expect(ADDR_STATUS, 32'h0, "STATUS in core reset");
      read_expect(ADDR_ID, ID_VALUE, "ID in core reset");
      read_expect(ADDR_BINS, 32'(settings_bins), "BINS in core reset");
      write_ok(ADDR_FLOOR, 32'h0000_1234, "settings write in core reset");
      read_expect(ADDR_FLOOR, 32'h0000_1234, "settings read in core reset");
      write_ok(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE write in core reset");
      read_expect(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE read in core reset");
      read_refused(asp_address(1, 3), "ASP window in core reset");
      read_refused(bank_address(2, 4, 1), "BANK window in core reset");
      write_expect(ADDR_CMD, CMD_START, SLVERR, "START in core reset");
      write_expect(ADDR_CMD, CMD_RESULT, SLVERR, "RESULT in core reset");
      write_expect(ADDR_CMD, CMD_ABORT, SLVERR, "ABORT in core reset");
      write_expect(ADDR_IRQ_STATUS, 32'h7, SLVERR, "IRQ_STATUS write in core reset");
      read_expect(ADDR_STATUS, 32'h0, "STATUS late in core reset");
      if (irq !== 1'b0)
        fail("irq high in core reset");
      #1;
      rst_n = 1'b1;
      wait_core_ready("release after a long core reset");
      expect_no_run(8, "release after a long core reset");
    endtask

    task automatic test_core_reset();
      int          transfer_length;
      logic [31:0] data;
      logic [31:0] status;
      logic [1:0]  response;
      bit          refused;
      bring_up();
      run_case("n8", 0, 1'b0);
      accesses_in_core_reset(8);

      // Accesses in the first axi_clk cycle after release, at both phases
      for (int phase = 0; phase < 2; phase++)
        for (int kind = 0; kind < 6; kind++)
          first_access_after_core_reset(kind, phase);
      check_windows("n8 after core resets while idle");

      // rst_n while armed: the lanes forget START, so later streams change no word
      start_measurement("n8 core reset while armed");
      read_expect(ADDR_STATUS, ST_READY | ST_ARMED, "n8 core reset while armed");
      pulse_core_reset(CORE_RESET_MIN);
      wait_core_ready("n8 core reset while armed");
      build_play(0, -1, 0);
      randomize_play();
      start_play();
      while (play_busy)
        expect_no_run(1, "streams after a core reset while armed");
      expect_no_run(8, "streams after a core reset while armed");
      check_windows("n8 after streams that followed a core reset while armed");

      // rst_n in each clk cycle of a window read, which covers both phases
      @(posedge axi_clk);
      read_ok(asp_address(1, 2), data, "window read length");
      transfer_length = 2 * transfer_cycles;
      refusals = 0;
      sweep_steps = 0;
      for (int offset = 0; offset <= transfer_length + 2; offset++) begin
        sweep_steps++;
        core_reset_during_read(offset, offset % 4, offset % case_bins, refused);
        refusals += int'(refused);
        wait_first_axi_edge();
        read_register(asp_address(3, 7), data, response);
        if (!(response === SLVERR || (response === OKAY && data === expect_asp[3 * case_bins + 7])))
          fail($sformatf("window read right after a core reset at offset %0d: %02b 0x%08h", offset, response, data));
        wait_core_ready($sformatf("core reset at offset %0d", offset));
        expect_no_run(4, $sformatf("core reset at offset %0d", offset));
      end
      $display("rst_n over a window read of %0d clk cycles: %0d offsets, %0d refused", transfer_length,
               sweep_steps, refusals);
      if (sweep_steps != transfer_length + 3)
        fail("the core reset sweep skipped offsets");
      if (refusals == 0)
        fail("no window read met a core reset in flight");
      check_windows("n8 after core resets during window reads");

      // rst_n in each clk cycle of an IRQ_STATUS write and of a START
      sweep_steps = 0;
      for (int command = 0; command < 2; command++) begin
        for (int offset = 0; offset <= transfer_length + 2; offset++) begin
          bit reset_hit;
          logic [1:0] read_response;
          sweep_steps++;
          @(posedge axi_clk);
          fork
            axi_transfer(1'b1, command == 0 ? ADDR_IRQ_STATUS : ADDR_CMD, command == 0 ? 32'h7 : CMD_START, 4'hF, 0, 0,
                       1'b0, 16'h0, 0, response, read_response, data, reset_hit);
            begin
              repeat (offset) @(posedge clk);
              pulse_core_reset(CORE_RESET_MIN);
            end
          join
          if (response !== OKAY && response !== SLVERR)
            fail($sformatf("core reset %0d cycles into command %0d: answered %02b", offset, command, response));
          wait_core_ready($sformatf("core reset %0d cycles into command %0d", offset, command));
          expect_no_run(4, $sformatf("core reset %0d cycles into command %0d", offset, command));
        end
      end

      $display("rst_n over IRQ_STATUS writes and STARTs: %0d offsets", sweep_steps);
      if (sweep_steps != 2 * (transfer_length + 3))
        fail("the core reset sweep over commands skipped offsets");

      // rst_n in mid-measurement at both phases, with the streams going on
      for (int phase = 0; phase < 2; phase++) begin
        load_case("n512");
        program_case();
        build_play(0, -1, 0);
        start_measurement("n512 core reset");
        start_play();
        wait_play_cycle(300 + 37 * phase);
        align_phase(phase);
        pulse_core_reset(CORE_RESET_MIN);
        wait_first_axi_edge();
        read_register(ADDR_STATUS, data, response);
        if (response !== OKAY || (data !== 32'h0 && data !== ST_READY))
          fail($sformatf("STATUS right after a core reset in mid-measurement: %02b 0x%08h", response, data));
        read_register(asp_address(2, 2), data, response);
        if (response !== SLVERR && response !== OKAY)
          fail($sformatf("window read right after a core reset in mid-measurement: %02b", response));
        while (play_busy)
          expect_no_run(1, "streams after a core reset");
        expect_no_run(16, "after the streams");
        read_expect(ADDR_BINS, 32'd512, "settings kept over a core reset");
        read_expect(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE kept over a core reset");
        read_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after a core reset");
        write_expect(ADDR_CMD, CMD_RESULT, SLVERR, "RESULT after a core reset");
      end

      // rst_n during a result pass
      run_case("n8", 0, 1'b0);
      start_result("n8 core reset in the result pass");
      align_phase(1);
      pulse_core_reset(CORE_RESET_MIN);
      wait_core_ready("core reset in the result pass");
      expect_no_run(16, "core reset in the result pass");
      write_expect(ADDR_CMD, CMD_RESULT, SLVERR, "RESULT after a core reset");

      // Recovery
      run_case("gaps_n8", 0, 1'b1);
      read_ok(ADDR_STATUS, status, "final");

      test_mode_resets();
    endtask

    // Both resets act straight from the pins in test_mode. They are released 1 ns after a clk edge, so
    // no flop sees its reset end at a clock edge.
    task automatic test_mode_resets();
      logic [31:0] data;
      logic [1:0]  response;
      to_clk_drive_point();
      rst_n = 1'b0;
      axi_rst_n = 1'b0;
      test_mode = 1'b1;
      repeat (CORE_RESET_MIN) @(posedge clk);
      #1;
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
      wait_first_axi_edge();
      read_register(ADDR_STATUS, data, response);
      if (response !== OKAY || data !== ST_READY)
        fail($sformatf("test_mode: STATUS in the first axi_clk cycle after the resets: %02b 0x%08h", response, data));
      read_expect(ADDR_BINS, 32'd512, "test_mode BINS after the register reset");
      run_case("n8", 0, 1'b1);

      // Every lane's sts_ready is a register, so CORE_READY cannot be seen at the first clk edge after rst_n
      // rises even with the synchronizers bypassed. The STATUS read below takes its data at that edge.
      to_clk_drive_point();
      rst_n = 1'b0;
      repeat (CORE_RESET_MIN) @(posedge clk);
      wait_first_axi_edge();
      fork
        read_register(ADDR_STATUS, data, response);
        begin
          #(3 * period_ps / 1000.0 + SKEW_NS);
          rst_n = 1'b1;
        end
      join
      if (response !== OKAY || data !== 32'h0)
        fail($sformatf("test_mode: STATUS taken at the first clk edge after rst_n: %02b 0x%08h", response, data));
      read_expect(ADDR_STATUS, ST_READY, "test_mode STATUS one axi_clk cycle later");

      // rst_n alone in mid-measurement
      load_case("gaps_n32");
      program_case();
      build_play(0, -1, 0);
      start_measurement("test_mode core reset");
      start_play();
      wait_play_cycle(120);
      pulse_core_reset(CORE_RESET_MIN);
      wait_first_axi_edge();
      read_register(ADDR_STATUS, data, response);
      if (response !== OKAY || data !== ST_READY)
        fail($sformatf("test_mode: STATUS right after a core reset: %02b 0x%08h", response, data));
      while (play_busy)
        expect_no_run(1, "test_mode streams after a core reset");
      read_expect(ADDR_BINS, 32'd32, "test_mode settings kept over a core reset");
      write_expect(ADDR_CMD, CMD_RESULT, SLVERR, "test_mode RESULT after a core reset");

      // axi_rst_n alone in mid-measurement
      build_play(0, -1, 0);
      start_measurement("test_mode register reset");
      start_play();
      wait_play_cycle(100);
      align_phase(1);
      pulse_axi_reset(AXI_RESET_MIN);
      wait_first_axi_edge();
      read_expect(ADDR_IRQ_ENABLE, 32'h0, "test_mode IRQ_ENABLE after a register reset");
      write_ok(ADDR_IRQ_ENABLE, 32'h7, "test_mode register reset");
      wait_play();
      finish_done("test_mode register reset");
      check_windows("test_mode register reset");
      run_result("test_mode register reset");
    endtask

    // STATUS polling while the register domain is reset. Each read that ends must show a sane state.
    task automatic poll_status();
      logic [31:0] status;
      logic [1:0]  response;
      logic [1:0]  write_response;
      bit          reset_hit;
      poll_busy = 1'b1;
      while (!poll_stop) begin
        axi_transfer(1'b0, 16'h0, 32'h0, 4'h0, 0, 0, 1'b1, ADDR_STATUS, 0, write_response, response, status,
                   reset_hit);
        if (reset_hit) begin
          poll_resets++;
          continue;
        end
        poll_reads++;
        if (response !== OKAY || (status & (ST_READY | ST_ERROR | ST_ERROR_BITS | ST_ABORTED)) != ST_READY)
          fail($sformatf("STATUS during a register-domain reset run: %02b 0x%08h", response, status));
      end
      poll_busy = 1'b0;
    endtask

    task automatic axi_reset_during_read(input int offset, input int phase);
      logic [31:0] data;
      logic [1:0]  response;
      logic [1:0]  write_response;
      bit          reset_hit;
      int          lane;
      int          bin;
      lane = offset % 4;
      bin = (3 * offset + phase) % case_bins;
      align_phase(0);
      fork
        axi_transfer(1'b0, 16'h0, 32'h0, 4'h0, 0, 0, 1'b1, asp_address(lane, bin), 0, write_response, response, data,
                   reset_hit);
        begin
          repeat (offset) @(posedge clk);
          pulse_axi_reset(AXI_RESET_MIN);
        end
      join
      if (!reset_hit && !(response === OKAY && data === expect_asp[lane * case_bins + bin]))
        fail($sformatf("window read finished before a register reset at %0d: %02b 0x%08h", offset, response, data));
      wait_first_axi_edge();
      read_register(asp_address(3 - lane, bin), data, response);
      if (response !== OKAY || data !== expect_asp[(3 - lane) * case_bins + bin])
        fail($sformatf("window read right after a register reset at offset %0d: %02b 0x%08h, word 0x%08h", offset,
                       response, data, expect_asp[(3 - lane) * case_bins + bin]));
    endtask

    task automatic test_axi_reset();
      int          transfer_length;
      logic [31:0] status;
      logic [31:0] data;
      logic [1:0]  response;
      bring_up();

      // Twice N = 512 at both phases, then a short case that goes on to its result pass
      for (int round = 0; round < 3; round++) begin
        string what;
        int    phase;
        phase = round % 2;
        what = $sformatf("%s register reset at phase %0d", round < 2 ? "n512" : "gaps_n32", phase);
        load_case(round < 2 ? "n512" : "gaps_n32");
        program_case();
        build_play(0, -1, 0);
        start_measurement(what);
        start_play();
        poll_stop = 1'b0;
        poll_reads = 0;
        poll_resets = 0;
        fork
          poll_status();
        join_none
        wait_play_cycle(round < 2 ? 400 + 101 * round : 100);
        align_phase(phase);
        pulse_axi_reset(AXI_RESET_MIN);
        repeat (40) @(posedge clk);
        poll_stop = 1'b1;
        while (poll_busy)
          @(posedge clk);
        if (poll_resets == 0)
          fail($sformatf("%s: the reset met no transfer in flight", what));
        if (irq !== 1'b0)
          fail($sformatf("%s: irq high after the register reset", what));
        read_expect(ADDR_PERIODS, 32'd1, {what, " PERIODS back at reset value"});
        read_expect(ADDR_IRQ_ENABLE, 32'h0, {what, " IRQ_ENABLE back at reset value"});
        read_ok(ADDR_STATUS, status, what);
        if (play_busy && (status & ST_RUNNING) == 32'h0)
          fail($sformatf("%s: STATUS 0x%08h, the run stopped", what, status));
        if (play_busy)
          read_refused(asp_address(1, 1), {what, " window while running"});
        write_ok(ADDR_IRQ_ENABLE, 32'h7, what);
        wait_play();
        finish_done(what);
        check_windows(what);
        repeat (200) @(posedge clk);
        read_expect(ADDR_STATUS, done_status(1'b0), {what, " STATUS, no extra START"});
        if (round == 2)
          run_result(what);
      end

      // Register reset in each clk cycle of an idle window read
      @(posedge axi_clk);
      read_ok(asp_address(0, 0), data, "window read length");
      transfer_length = 2 * transfer_cycles;
      sweep_steps = 0;
      for (int offset = 0; offset <= transfer_length + 2; offset++) begin
        sweep_steps++;
        axi_reset_during_read(offset, offset % 2);
      end
      $display("axi_rst_n over a window read of %0d clk cycles: %0d offsets", transfer_length, sweep_steps);
      if (sweep_steps != transfer_length + 3)
        fail("the register reset sweep skipped offsets");
      write_ok(ADDR_IRQ_ENABLE, 32'h7, "after register resets");
      read_expect(ADDR_STATUS, done_status(1'b1), "STATUS after register resets while idle");
      expect_irq_level(1'b0, "after register resets while idle");
      check_gains("gains after register resets");

      // A register reset between START and the first period
      load_case("n8");
      program_case();
      build_play(0, -1, 0);
      start_measurement("n8 register reset while armed");
      align_phase(1);
      pulse_axi_reset(AXI_RESET_MIN);
      wait_first_axi_edge();
      read_register(ADDR_STATUS, data, response);
      if (response !== OKAY || data !== (ST_READY | ST_ARMED))
        fail($sformatf("STATUS right after a register reset while armed: %02b 0x%08h", response, data));
      write_ok(ADDR_IRQ_ENABLE, 32'h7, "n8 register reset while armed");
      start_play();
      wait_play();
      finish_done("n8 register reset while armed");
      check_windows("n8 register reset while armed");
      run_result("n8 register reset while armed");

      // A register reset drops irq through IRQ_ENABLE and keeps IRQ_STATUS
      load_case("n8");
      program_case();
      build_play(0, -1, 0);
      start_measurement("n8 irq over a register reset");
      start_play();
      wait_play();
      wait_irq(8 * case_bins + 4000, "n8 irq over a register reset");
      align_phase(0);
      pulse_axi_reset(AXI_RESET_MIN);
      expect_irq_level(1'b0, "irq after a register reset");
      read_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS kept over a register reset");
      write_ok(ADDR_IRQ_ENABLE, 32'h1, "enable DONE again");
      expect_irq_level(1'b1, "irq enabled again after a register reset");
      write_ok(ADDR_IRQ_STATUS, 32'h1, "clear DONE");
      expect_irq_level(1'b0, "irq after clearing DONE");
      read_expect(ADDR_STATUS, done_status(1'b0), "STATUS after a register reset with DONE");
    endtask

    // TEST: BOTH RESETS, RANDOM TIMING
    task automatic random_both_resets(input string what);
      int          core_length;
      int          axi_length;
      int          axi_delay;
      logic [31:0] data;
      logic [1:0]  response;
      core_length = CORE_RESET_MIN + int'(random_below(6));
      axi_length = AXI_RESET_MIN + int'(random_below(3));
      axi_delay = int'(random_below(4));
      align_phase(int'(random_below(2)));
      fork
        pulse_core_reset(core_length);
        begin
          repeat (axi_delay) @(posedge clk);
          pulse_axi_reset(axi_length);
          wait_first_axi_edge();
          read_register(ADDR_BINS, data, response);
          if (response !== OKAY || data !== 32'd512)
            fail($sformatf("%s: BINS right after the register reset: %02b 0x%08h", what, response, data));
        end
      join
      wait_first_axi_edge();
      read_register(ADDR_STATUS, data, response);
      if (response !== OKAY || (data !== 32'h0 && data !== ST_READY))
        fail($sformatf("%s: STATUS right after both resets: %02b 0x%08h", what, response, data));
      wait_core_ready(what);
    endtask

    task automatic test_both_resets();
      logic [31:0] data;
      logic [1:0]  response;
      string       name;
      string       what;
      int          stop_cycle;
      int          gap_max;

      // Random start: both resets from time zero, released in random order
      repeat (CORE_RESET_MIN + random_below(8)) @(posedge clk);
      if (random_below(2) == 0) begin
        #1 axi_rst_n = 1'b1;
        repeat (random_below(4)) @(posedge clk);
        #1 rst_n = 1'b1;
      end
      else begin
        #1 rst_n = 1'b1;
        repeat (random_below(4)) @(posedge clk);
        #1 axi_rst_n = 1'b1;
      end
      judge_axi = 1'b1;
      wait_first_axi_edge();
      read_register(ADDR_STATUS, data, response);
      if (response !== OKAY || (data !== 32'h0 && data !== ST_READY))
        fail($sformatf("STATUS in the first cycle after power-up resets: %02b 0x%08h", response, data));
      wait_core_ready("power-up");
      read_expect(ADDR_ID, ID_VALUE, "power-up");

      for (int round = 0; round < 3; round++) begin
        name = round == 0 ? "n8" : round == 1 ? "gaps_n32" : "pure_gain";
        what = {name, " with both resets"};
        load_case(name);
        program_case();
        gap_max = int'(random_below(3));
        build_play(gap_max, -1, 0);
        start_measurement(what);
        start_play();
        stop_cycle = 10 + int'(random_below(play_length - 20));
        wait_play_cycle(stop_cycle);
        random_both_resets(what);
        read_expect(ADDR_IRQ_ENABLE, 32'h0, {what, " IRQ_ENABLE"});
        while (play_busy)
          expect_no_run(1, what);
        expect_no_run(8, what);
        gap_max = int'(random_below(3));
        run_case(name, gap_max, 1'b1);
      end
    endtask

  endclass

  // MAIN
  bench sequences;

  initial begin
    sequences = new;
    error_count = 0;
    keep_going = $test$plusargs("keep_going");
    trace_axi = $test$plusargs("trace_axi");
    if (!$value$plusargs("case_root=%s", case_root))
      case_root = "tests/cases/";
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    watchdog_cycles = 3_000_000;
    $display("test %s seed %0d period %0d ps", test_name, seed, period_ps);

    case (test_name)
      "workload":    sequences.test_workload();
      "registers":   sequences.test_registers();
      "gaps":        sequences.test_gaps();
      "sizes":       sequences.test_sizes();
      "results":     sequences.test_results();
      "errors":      sequences.test_errors();
      "core_reset":  sequences.test_core_reset();
      "axi_reset":   sequences.test_axi_reset();
      "both_resets": sequences.test_both_resets();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (8) @(posedge clk);
    $display("test %s finished after %0d clk cycles", test_name, clk_cycles);
    if (test_name == "workload")
      $display("FIGURE cycles %0d", clk_cycles);
    if (error_count != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
      $error("%0d errors", error_count);
    end
    else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
