module mda_lane_tb;
  import mda_pkg::*;

  localparam int MAX_CYCLES = 8192;               // stream cycles of one measurement
  localparam int MAX_VALUES = 4096;               // record-end values of one measurement
  localparam int CASE_CYCLES = 4400;
  localparam realtime SKEW_NS = 1.0;
  localparam int BROADCAST_REGISTERS = REF_BROADCAST_CYCLES - 1;  // the fourth is the lane's own ref_in register
  localparam int RESET_CYCLES = 8;
  localparam int ARM_LIMIT = 8;                   // cycles from ctl_start to sts_armed
  localparam int READY_LIMIT = 8;                 // cycles from reset release to sts_ready

  // CLOCK
  logic    clk;
  real     period_ns;
  int      period_ps;
  realtime clock_high_ns;
  realtime clock_low_ns;
  longint  cycle;

  initial begin
    clk = 1'b0;
    cycle = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clock_high_ns = real'(period_ps / 2) / 1000.0;
    clock_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(clock_low_ns);
      clk = 1'b1;
      #(clock_high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // DUT PORTS
  logic        rst_n;
  logic        s_bin_tvalid;
  logic [31:0] s_bin_tdata;
  logic        s_bin_tlast;
  logic [9:0]  cfg_bins;
  logic [7:0]  cfg_periods;
  logic [7:0]  cfg_records;
  logic [3:0]  cfg_shift;
  logic [15:0] cfg_phase;
  logic [15:0] cfg_slope;
  logic        ctl_start;
  logic        ctl_abort;
  logic        ctl_parity;
  logic        ref_in_valid;
  logic [31:0] ref_in_data;
  logic        ref_out_valid;
  logic [31:0] ref_out_data;
  logic        upd_valid;
  logic        upd_first;
  logic [8:0]  upd_bin;
  logic [47:0] upd_data;
  logic        asp_rd_en;
  logic [8:0]  asp_rd_addr;
  logic [31:0] asp_rd_data;
  logic        sts_ready;
  logic        sts_armed;
  logic        sts_running;
  logic        sts_busy;
  logic        sts_done;
  logic        sts_frame_err;
  logic        sts_period;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  mda_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .ctl_parity    (ctl_parity),
    .ref_in_valid  (ref_in_valid),
    .ref_in_data   (ref_in_data),
    .ref_out_valid (ref_out_valid),
    .ref_out_data  (ref_out_data),
    .upd_valid     (upd_valid),
    .upd_first     (upd_first),
    .upd_bin       (upd_bin),
    .upd_data      (upd_data),
    .asp_rd_en     (asp_rd_en),
    .asp_rd_addr   (asp_rd_addr),
    .asp_rd_data   (asp_rd_data),
    .sts_ready     (sts_ready),
    .sts_armed     (sts_armed),
    .sts_running   (sts_running),
    .sts_busy      (sts_busy),
    .sts_done      (sts_done),
    .sts_frame_err (sts_frame_err),
    .sts_period    (sts_period),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // VERDICT
  string test_name;
  int    seed;
  int    watchdog_cycles;

  task automatic fail(input string reason);
    $display("[%0.3f ns] BENCH FAIL %s: %s", $realtime, test_name, reason);
    $error("%s", reason);
    $finish;
  endtask

  always @(posedge clk)
    if (cycle == longint'(watchdog_cycles))
      fail($sformatf("watchdog: %0d cycles", watchdog_cycles));

  function automatic int unsigned random_below(input int unsigned limit);
    int unsigned value;
    value = $unsigned($random(seed));
    return value % limit;
  endfunction

  task automatic to_drive_point();
    @(posedge clk);
    #(SKEW_NS);
  endtask

  task automatic idle_cycles(input int count);
    repeat (count)
      to_drive_point();
  endtask

  // REFERENCE ARITHMETIC
  function automatic longint saturate(input longint value);
    if (value > 32767)
      return 32767;
    if (value < -32767)
      return -32767;
    return value;
  endfunction

  function automatic longint arctangent(input int iteration);
    longint table_values [18] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41,
                                  20, 10, 5, 3, 1};
    return table_values[iteration];
  endfunction

  function automatic longint part(input logic [15:0] value);
    return longint'(signed'(value));
  endfunction

  function automatic logic [31:0] rotate(input logic [31:0] bin, input logic [15:0] angle);
    longint x;
    longint y;
    longint x0;
    longint y0;
    longint big_x;
    longint big_y;
    longint big_z;
    longint next_x;
    longint next_y;
    int     offset;
    int     quadrant;
    int     residual;
    x = part(bin[15:0]);
    y = part(bin[31:16]);
    offset = (int'(angle) + 8192) % 65536;
    quadrant = offset >> 14;
    residual = (offset % 16384) - 8192;
    case (quadrant)
      0: begin x0 = x; y0 = y; end
      1: begin x0 = -y; y0 = x; end
      2: begin x0 = -x; y0 = -y; end
      default: begin x0 = y; y0 = -x; end
    endcase
    big_x = x0 * 16;
    big_y = y0 * 16;
    big_z = longint'(residual) * 16;
    for (int i = 0; i < ROT_ITERATIONS; i++) begin
      if (big_z >= 0) begin
        next_x = big_x - (big_y >>> i);
        next_y = big_y + (big_x >>> i);
        big_z = big_z - arctangent(i);
      end
      else begin
        next_x = big_x + (big_y >>> i);
        next_y = big_y - (big_x >>> i);
        big_z = big_z + arctangent(i);
      end
      big_x = next_x;
      big_y = next_y;
    end
    return {16'(saturate((big_y * 39797 + 524288) >>> 20)), 16'(saturate((big_x * 39797 + 524288) >>> 20))};
  endfunction

  function automatic logic [15:0] record_end_part(input longint sum, input int shift);
    longint scaled;
    scaled = shift == 0 ? sum : (sum + (longint'(1) <<< (shift - 1))) >>> shift;
    return 16'(saturate(scaled));
  endfunction

  function automatic longint scale_product(input longint value);
    return (value + 128) >>> 8;
  endfunction

  function automatic logic [47:0] cross_update(input logic [31:0] own, input logic [31:0] reference);
    longint a;
    longint b;
    longint c;
    longint d;
    a = part(own[15:0]);
    b = part(own[31:16]);
    c = part(reference[15:0]);
    d = part(reference[31:16]);
    return {24'(scale_product(b * c - a * d)), 24'(scale_product(a * c + b * d))};
  endfunction

  function automatic logic [31:0] auto_product(input logic [31:0] own);
    longint a;
    longint b;
    a = part(own[15:0]);
    b = part(own[31:16]);
    return 32'(scale_product(a * a + b * b));
  endfunction

  // MEASUREMENT PLAN
  int          period_bins;
  int          periods;
  int          records;
  int          shift;
  logic [15:0] phase;
  logic [15:0] slope;
  logic [15:0] reference_phase;
  logic [15:0] reference_slope;
  bit          self_reference;

  logic        stream_valid [MAX_CYCLES];
  logic        stream_last [MAX_CYCLES];
  logic [31:0] stream_data [MAX_CYCLES];
  logic [31:0] reference_data [MAX_CYCLES];
  int          stream_length;
  int          preroll_last;                     // offset of the tlast before the first period
  int          bin_zero_offsets [$];             // stream offsets of bin 0 of every measured period
  int          record_start_offsets [MAX_VALUES]; // stream offset of bin k of period 0 of record r, r >= 1

  logic [31:0] expect_value [MAX_VALUES];        // record-end value of record r, bin k at r * N + k
  logic [31:0] expect_reference [MAX_VALUES];
  logic [47:0] expect_update [MAX_VALUES];
  logic [31:0] expect_asp [512];

  function automatic logic [31:0] random_bin();
    case (random_below(16))
      0: return 32'h8000_8000;
      1: return 32'h7FFF_7FFF;
      2: return {16'h8001, 16'h7FFF};
      default: return 32'($random(seed));
    endcase
  endfunction

  // Pre-roll of idle and valid bins ending on a tlast, then P * R periods with random gaps
  function automatic void build_stream(input int preroll_idle, input int preroll_bins, input int gap_max);
    int offset;
    offset = 0;
    bin_zero_offsets.delete();
    for (int i = 0; i < preroll_idle; i++) begin
      stream_valid[offset] = 1'b0;
      stream_last[offset] = 1'b0;
      stream_data[offset] = 32'($random(seed));
      reference_data[offset] = 32'($random(seed));
      offset++;
    end
    for (int i = 0; i < preroll_bins; i++) begin
      stream_valid[offset] = 1'b1;
      stream_last[offset] = i == preroll_bins - 1;
      preroll_last = offset;
      stream_data[offset] = 32'($random(seed));
      reference_data[offset] = 32'($random(seed));
      offset++;
    end
    for (int p = 0; p < periods * records; p++) begin
      for (int g = int'(random_below(gap_max + 1)); g > 0; g--) begin
        stream_valid[offset] = 1'b0;
        stream_last[offset] = 1'b0;
        stream_data[offset] = 32'($random(seed));
        reference_data[offset] = 32'($random(seed));
        offset++;
      end
      for (int k = 0; k < period_bins; k++) begin
        if (k == 0)
          bin_zero_offsets.push_back(offset);
        stream_valid[offset] = 1'b1;
        stream_last[offset] = k == period_bins - 1;
        stream_data[offset] = random_bin();
        reference_data[offset] = random_bin();
        offset++;
      end
    end
    stream_length = offset;
  endfunction

  // Record-end values, updates and autospectrum of the planned stream
  function automatic void compute_expected();
    longint own_real [512];
    longint own_imag [512];
    longint reference_real [512];
    longint reference_imag [512];
    int     taken;
    int     period;
    int     record;
    int     k;
    logic [31:0] rotated;
    logic [31:0] reference_rotated;
    logic [31:0] own;
    logic [31:0] reference;
    logic [31:0] asp_sum [512];
    taken = 0;
    for (int offset = 0; offset < stream_length; offset++) begin
      if (!stream_valid[offset] || offset < bin_zero_offsets[0] || taken >= period_bins * periods * records)
        continue;
      k = taken % period_bins;
      period = (taken / period_bins) % periods;
      record = taken / (period_bins * periods);
      rotated = rotate(stream_data[offset], 16'(phase + 16'(k) * slope));
      reference_rotated = rotate(reference_data[offset], 16'(reference_phase + 16'(k) * reference_slope));
      if (period == 0) begin
        if (record > 0) begin
          record_start_offsets[(record - 1) * period_bins + k] = offset;
          expect_value[(record - 1) * period_bins + k] = {record_end_part(own_imag[k], shift), record_end_part(own_real[k], shift)};
          expect_reference[(record - 1) * period_bins + k] = {record_end_part(reference_imag[k], shift),
                                                        record_end_part(reference_real[k], shift)};
        end
        own_real[k] = part(rotated[15:0]);
        own_imag[k] = part(rotated[31:16]);
        reference_real[k] = part(reference_rotated[15:0]);
        reference_imag[k] = part(reference_rotated[31:16]);
      end
      else begin
        own_real[k] += part(rotated[15:0]);
        own_imag[k] += part(rotated[31:16]);
        reference_real[k] += part(reference_rotated[15:0]);
        reference_imag[k] += part(reference_rotated[31:16]);
      end
      taken++;
    end
    for (k = 0; k < period_bins; k++) begin
      expect_value[(records - 1) * period_bins + k] = {record_end_part(own_imag[k], shift), record_end_part(own_real[k], shift)};
      expect_reference[(records - 1) * period_bins + k] = {record_end_part(reference_imag[k], shift),
                                                     record_end_part(reference_real[k], shift)};
    end
    for (int index = 0; index < records * period_bins; index++) begin
      own = expect_value[index];
      reference = self_reference ? own : expect_reference[index];
      expect_update[index] = cross_update(own, reference);
      k = index % period_bins;
      asp_sum[k] = index < period_bins ? auto_product(own) : asp_sum[k] + auto_product(own);
    end
    for (k = 0; k < period_bins; k++)
      expect_asp[k] = asp_sum[k];
  endfunction

  // PARITY AND REFERENCE BROADCAST
  // ref_in carries the reference lane's value three registers after its ref_out, and the lane's own
  // ref_in register is the fourth. In self-reference runs the lane is its own reference lane.
  logic        broadcast_valid [BROADCAST_REGISTERS];
  logic [31:0] broadcast_data [BROADCAST_REGISTERS];
  logic        parity_phase;

  initial begin
    for (int i = 0; i < BROADCAST_REGISTERS; i++) begin
      broadcast_valid[i] = 1'b0;
      broadcast_data[i] = 32'h0;
    end
  end

  always @(posedge clk) begin
    #(SKEW_NS);
    ctl_parity = ~ctl_parity;
    ref_in_valid = broadcast_valid[BROADCAST_REGISTERS-1];
    ref_in_data = broadcast_data[BROADCAST_REGISTERS-1];
  end

  // MONITOR
  // Every output is sampled 1 ns before the clock edge that ends its cycle.
  bit     judge;
  bit     expect_reset;
  int     values_seen;
  int     updates_seen;
  int     values_allowed;                        // record-end values that may come, from the plan
  int     updates_allowed;
  longint value_cycles [MAX_VALUES];
  longint last_value_cycle;
  int     update_delay_min;
  int     update_delay_max;
  int     periods_seen;
  longint done_cycle;
  bit     done_expected;
  bit     judge_done;                            // from the armed lane on
  longint stream_start_cycle;
  int     record_end_latency;
  int     period_latency;

  function automatic void clear_monitor();
    values_seen = 0;
    updates_seen = 0;
    periods_seen = 0;
    done_cycle = -1;
    judge_done = 1'b0;
    last_value_cycle = -1;
  endfunction

  initial begin
    judge = 1'b0;
    expect_reset = 1'b0;
    update_delay_min = 1 << 30;
    update_delay_max = -1;
    record_end_latency = -1;
    period_latency = -1;
    clear_monitor();
  end

  always @(posedge clk) begin
    logic [31:0] reference_value;
    int          index;
    int          delay;
    #(period_ps / 1000.0 - SKEW_NS);

    for (int i = BROADCAST_REGISTERS - 1; i > 0; i--) begin
      broadcast_valid[i] = broadcast_valid[i-1];
      broadcast_data[i] = broadcast_data[i-1];
    end
    broadcast_valid[0] = 1'b0;
    broadcast_data[0] = 32'($random(seed));

    if (judge && expect_reset) begin
      if ({upd_valid, ref_out_valid, sts_ready, sts_armed, sts_running, sts_busy, sts_done, sts_frame_err,
           sts_period} !== 9'b0)
        fail($sformatf("in reset: upd_valid %b ref_out_valid %b ready %b armed %b running %b busy %b done %b frame_err %b period %b",
                       upd_valid, ref_out_valid, sts_ready, sts_armed, sts_running, sts_busy, sts_done,
                       sts_frame_err, sts_period));
    end
    else if (judge) begin

      // record-end values
      if (ref_out_valid === 1'b1) begin
        index = values_seen;
        if (index >= values_allowed)
          fail($sformatf("record-end value %0d (0x%08h) beyond the %0d the measurement gives", index,
                         ref_out_data, values_allowed));
        if (ref_out_data !== expect_value[index])
          fail($sformatf("record-end value of record %0d bin %0d: 0x%08h, expected 0x%08h", index / period_bins,
                         index % period_bins, ref_out_data, expect_value[index]));
        if (index < (records - 1) * period_bins) begin
          delay = int'(cycle - stream_start_cycle) - record_start_offsets[index];
          if (record_end_latency < 0)
            record_end_latency = delay;
          else if (delay != record_end_latency)
            fail($sformatf("record-end value of record %0d bin %0d left %0d cycles after its bin, not %0d",
                           index / period_bins, index % period_bins, delay, record_end_latency));
        end
        else if (index % period_bins != 0 && last_value_cycle != cycle - 1) begin
          fail($sformatf("final readout of bin %0d is not in the cycle after bin %0d", index % period_bins,
                         index % period_bins - 1));
        end
        reference_value = self_reference ? ref_out_data : expect_reference[index];
        broadcast_valid[0] = 1'b1;
        broadcast_data[0] = reference_value;
        value_cycles[index] = cycle;
        last_value_cycle = cycle;
        values_seen++;
      end
      else if (ref_out_valid !== 1'b0) begin
        fail("ref_out_valid unknown");
      end

      // updates
      if (upd_valid === 1'b1) begin
        index = updates_seen;
        if (upd_bin[0] !== ctl_parity)
          fail($sformatf("update of bin %0d left with ctl_parity %b", upd_bin, ctl_parity));
        if (index >= values_seen || index >= updates_allowed)
          fail($sformatf("update %0d (bin %0d) with no record-end value that it may come from", index, upd_bin));
        if (upd_bin !== 9'(index % period_bins) || upd_first !== (index < period_bins) || upd_data !== expect_update[index])
          fail($sformatf("update %0d: bin %0d first %b data 0x%012h, expected bin %0d first %b data 0x%012h", index,
                         upd_bin, upd_first, upd_data, index % period_bins, index < period_bins, expect_update[index]));
        delay = int'(cycle - value_cycles[index]);
        if (delay < update_delay_min)
          update_delay_min = delay;
        if (delay > update_delay_max)
          update_delay_max = delay;
        if (update_delay_max - update_delay_min > 1)
          fail($sformatf("update of record %0d bin %0d left %0d cycles after its record-end value, other updates %0d to %0d",
                         index / period_bins, index % period_bins, delay, update_delay_min, update_delay_max));
        if (done_expected && index == records * period_bins - 1) begin
          if (sts_done !== 1'b1)
            fail("sts_done is low in the cycle of the last update of the final readout");
          done_cycle = cycle;
        end
        updates_seen++;
      end
      else if (upd_valid !== 1'b0) begin
        fail("upd_valid unknown");
      end

      if (judge_done && done_cycle < 0 && sts_done !== 1'b0)
        fail("sts_done is high before the last update of the final readout");
      if (judge_done && done_cycle >= 0 && sts_done !== 1'b1)
        fail("sts_done fell after the measurement");

      if ((upd_valid === 1'b1 || ref_out_valid === 1'b1) && sts_busy !== 1'b1)
        fail("sts_busy is low while an update or a record-end value is at the port");

      // period strobes
      if (sts_period === 1'b1) begin
        if (periods_seen >= bin_zero_offsets.size())
          fail($sformatf("period strobe %0d of a measurement of %0d periods", periods_seen + 1, bin_zero_offsets.size()));
        delay = int'(cycle - stream_start_cycle) - bin_zero_offsets[periods_seen];
        if (period_latency < 0)
          period_latency = delay;
        else if (delay != period_latency)
          fail($sformatf("period strobe %0d came %0d cycles after its bin 0, not %0d", periods_seen, delay,
                         period_latency));
        periods_seen++;
      end
      else if (sts_period !== 1'b0) begin
        fail("sts_period unknown");
      end
    end
  end

  // STIMULUS
  task automatic quiet_inputs();
    s_bin_tvalid = 1'b0;
    s_bin_tlast = 1'b0;
    s_bin_tdata = 32'h0;
    ctl_start = 1'b0;
    ctl_abort = 1'b0;
    asp_rd_en = 1'b0;
    asp_rd_addr = 9'h0;
  endtask

  task automatic apply_settings();
    cfg_bins = 10'(period_bins);
    cfg_periods = 8'(periods - 1);
    cfg_records = 8'(records - 1);
    cfg_shift = 4'(shift);
    cfg_phase = phase;
    cfg_slope = slope;
  endtask

  task automatic reset_lane(input int cycles);
    rst_n = 1'b0;
    expect_reset = 1'b1;
    judge_done = 1'b0;
    quiet_inputs();
    idle_cycles(cycles);
    rst_n = 1'b1;
    expect_reset = 1'b0;
    for (int i = 0; sts_ready !== 1'b1; i++) begin
      if (i > READY_LIMIT)
        fail("sts_ready stays low after reset");
      if (sts_armed !== 1'b0 || sts_running !== 1'b0 || upd_valid !== 1'b0 || ref_out_valid !== 1'b0)
        fail("lane active before sts_ready");
      to_drive_point();
    end
  endtask

  task automatic start_lane();
    clear_monitor();
    values_allowed = records * period_bins;
    updates_allowed = records * period_bins;
    done_expected = 1'b1;
    apply_settings();
    ctl_start = 1'b1;
    to_drive_point();
    ctl_start = 1'b0;
    for (int i = 0; sts_armed !== 1'b1; i++) begin
      if (i > ARM_LIMIT)
        fail("sts_armed stays low after ctl_start");
      to_drive_point();
    end
    if (sts_done !== 1'b0 || sts_frame_err !== 1'b0)
      fail("sts_done or sts_frame_err survives ctl_start");
    judge_done = 1'b1;
  endtask

  // Plays the stream from the cycle after the lane is armed. From offset stop on (never if negative) the
  // play ends, at once or at the first cycle with an update at the port; ctl_abort is pulsed at abort_at.
  int played;

  task automatic play_stream(input int stop, input bit stop_on_update, input int abort_at);
    stream_start_cycle = cycle;
    played = stream_length;
    for (int offset = 0; offset < stream_length; offset++) begin
      if (stop >= 0 && offset >= stop && (!stop_on_update || upd_valid === 1'b1)) begin
        played = offset;
        break;
      end
      s_bin_tvalid = stream_valid[offset];
      s_bin_tlast = stream_last[offset];
      s_bin_tdata = stream_data[offset];
      ctl_abort = offset == abort_at;
      if (abort_at < 0 && offset == preroll_last && sts_armed !== 1'b1)
        fail("sts_armed is low at the tlast before the first period");
      if (abort_at < 0 && offset == bin_zero_offsets[0] + 1 && sts_running !== 1'b1)
        fail("sts_running is low in the first period");
      if (abort_at >= 0 && offset == abort_at + 2 && (sts_running !== 1'b0 || sts_armed !== 1'b0))
        fail("lane still armed or running after ctl_abort");
      to_drive_point();
    end
    s_bin_tvalid = 1'b0;
    s_bin_tlast = 1'b0;
    s_bin_tdata = 32'($random(seed));
    ctl_abort = 1'b0;
  endtask

  task automatic wait_idle(input int limit);
    int quiet;
    quiet = 0;
    for (int i = 0; quiet < 4; i++) begin
      if (i > limit)
        fail("lane does not return to idle");
      quiet = (sts_busy === 1'b0 && sts_running === 1'b0 && sts_armed === 1'b0) ? quiet + 1 : 0;
      to_drive_point();
    end
  endtask

  task automatic finish_lane();
    wait_idle(4 * period_bins + 200);
    if (updates_seen != records * period_bins || values_seen != records * period_bins)
      fail($sformatf("%0d updates and %0d record-end values, expected %0d each", updates_seen, values_seen,
                     records * period_bins));
    if (periods_seen != periods * records)
      fail($sformatf("%0d period strobes for %0d periods", periods_seen, periods * records));
    if (sts_done !== 1'b1 || sts_frame_err !== 1'b0)
      fail("measurement ended without sts_done or with sts_frame_err");
  endtask

  // ASP READS
  task automatic read_asp(input int bin, input int wait_cycles, output logic [31:0] data);
    asp_rd_en = 1'b1;
    asp_rd_addr = 9'(bin);
    to_drive_point();
    asp_rd_en = 1'b0;
    asp_rd_addr = 9'($random(seed));
    // edge t samples the request; the data holds from edge t + ASP_READ_CYCLES
    idle_cycles(ASP_READ_CYCLES);
    data = asp_rd_data;
    for (int i = 0; i < wait_cycles; i++) begin
      to_drive_point();
      if (asp_rd_data !== data)
        fail($sformatf("asp_rd_data of bin %0d changed with no read", bin));
    end
  endtask

  task automatic check_autospectrum();
    logic [31:0] data;
    int          hold;

    // one read at a time
    for (int k = 0; k < period_bins; k += 1 + int'(random_below(3))) begin
      hold = int'(random_below(4));
      read_asp(k, hold, data);
      if (data !== expect_asp[k])
        fail($sformatf("autospectrum of bin %0d: 0x%08h, expected 0x%08h", k, data, expect_asp[k]));
    end

    // back to back
    for (int k = 0; k <= period_bins + ASP_READ_CYCLES; k++) begin
      int bin;
      bin = period_bins - 1 - (k - ASP_READ_CYCLES - 1);
      asp_rd_en = k < period_bins;
      asp_rd_addr = 9'(period_bins - 1 - k);
      if (k > ASP_READ_CYCLES && asp_rd_data !== expect_asp[bin])
        fail($sformatf("back-to-back autospectrum of bin %0d: 0x%08h, expected 0x%08h", bin, asp_rd_data,
                       expect_asp[bin]));
      to_drive_point();
    end
    asp_rd_en = 1'b0;
  endtask

  // SETTINGS
  task automatic random_settings(input int max_bins, input int max_periods, input int max_records);
    period_bins = 8 + 2 * int'(random_below((max_bins - 8) / 2 + 1));
    periods = 1 + int'(random_below(max_periods));
    records = 1 + int'(random_below(max_records));
    shift = random_below(4) == 0 ? int'(random_below(16)) : int'(random_below(3));
    phase = 16'($random(seed));
    slope = 16'($random(seed));
    reference_phase = 16'($random(seed));
    reference_slope = 16'($random(seed));
  endtask

  task automatic plan_measurement(input int gap_max);
    build_stream(int'(random_below(5)), 1 + int'(random_below(3)), gap_max);
    compute_expected();
  endtask

  task automatic run_measurement(input int gap_max);
    plan_measurement(gap_max);
    start_lane();
    play_stream(-1, 1'b0, -1);
    finish_lane();
  endtask

  // TESTS
  task automatic test_stream(input int count, input int gap_max);
    for (int m = 0; m < count; m++) begin
      random_settings(24, 3, 4);
      self_reference = random_below(2) == 0;
      run_measurement(gap_max);
      check_autospectrum();
    end
  endtask

  // A reset in mid-traffic, in turn with an update at the port and at a random point, then a new start
  // in the first cycle in which the lane is ready
  task automatic test_reset();
    for (int m = 0; m < 8; m++) begin
      random_settings(16, 2, 3);
      records = 2 + int'(random_below(2));
      self_reference = 1'b1;
      plan_measurement(m % 2 == 0 ? 0 : 3);
      start_lane();
      done_expected = 1'b0;
      if (m % 2 == 0)
        play_stream(record_start_offsets[0], 1'b1, -1);
      else
        play_stream(bin_zero_offsets[0] + int'(random_below(stream_length - bin_zero_offsets[0])), 1'b0, -1);
      for (int i = 0; m % 2 == 0 && upd_valid !== 1'b1; i++) begin
        if (i > 4 * period_bins + 100)
          fail("no update at the port when the reset was to start");
        to_drive_point();
      end
      values_allowed = values_seen;
      updates_allowed = updates_seen;
      reset_lane(RESET_CYCLES + int'(random_below(4)));
      idle_cycles(3 * period_bins + 40);
      if (sts_done !== 1'b0 || sts_busy !== 1'b0)
        fail("the measurement goes on after the reset");
      run_measurement(int'(random_below(3)));
      check_autospectrum();
    end
  endtask

  // An abort in mid-measurement: no further bins, no readout, the pipeline drains
  task automatic test_abort();
    for (int m = 0; m < 8; m++) begin
      int abort_at;
      int least;
      int most;
      random_settings(16, 2, 3);
      self_reference = random_below(2) == 0;
      plan_measurement(2);
      abort_at = 1 + int'(random_below(stream_length - 4));
      least = 0;
      most = 0;
      for (int index = 0; index < (records - 1) * period_bins; index++) begin
        if (record_start_offsets[index] < abort_at)
          least++;
        if (record_start_offsets[index] <= abort_at)
          most++;
      end
      start_lane();
      done_expected = 1'b0;
      values_allowed = most;
      play_stream(-1, 1'b0, abort_at);
      wait_idle(4 * period_bins + 200);
      if (sts_done !== 1'b0)
        fail("sts_done after ctl_abort");
      if (values_seen < least)
        fail($sformatf("%0d record-end values after ctl_abort, %0d were in the pipeline", values_seen, least));
      if (updates_seen != values_seen)
        fail($sformatf("%0d updates for %0d record-end values after ctl_abort", updates_seen, values_seen));
      run_measurement(1);
    end
  endtask

  // Framing errors: a gap inside a period, tlast early, tlast missing
  task automatic test_framing();
    for (int m = 0; m < 6; m++) begin
      int first;
      int kind;
      random_settings(16, 2, 2);
      self_reference = 1'b1;
      plan_measurement(2);
      first = int'(random_below(bin_zero_offsets.size()));
      first = bin_zero_offsets[first];
      kind = m % 3;
      case (kind)
        0: stream_valid[first + 1 + int'(random_below(period_bins - 1))] = 1'b0;
        1: stream_last[first + int'(random_below(period_bins - 1))] = 1'b1;
        default: stream_last[first + period_bins - 1] = 1'b0;
      endcase
      start_lane();
      done_expected = 1'b0;
      play_stream(-1, 1'b0, -1);
      wait_idle(4 * period_bins + 200);
      if (sts_frame_err !== 1'b1)
        fail($sformatf("no sts_frame_err for framing error %0d", kind));
      if (sts_done !== 1'b0 || updates_seen == records * period_bins)
        fail("final readout after a framing error");
      if (updates_seen != values_seen)
        fail($sformatf("%0d updates for %0d record-end values", updates_seen, values_seen));
      run_measurement(0);
    end
  endtask

  // Requests while the lane runs are not served, so asp_rd_data keeps the last word read
  task automatic test_busy_reads();
    logic [31:0] data;
    random_settings(16, 2, 2);
    self_reference = 1'b0;
    run_measurement(1);
    read_asp(3, 0, data);
    if (data !== expect_asp[3])
      fail("autospectrum of bin 3 before the busy reads");
    plan_measurement(1);
    start_lane();
    fork
      play_stream(-1, 1'b0, -1);
      begin
        idle_cycles(bin_zero_offsets[0] + 4);
        for (int i = 0; i < period_bins; i++) begin
          asp_rd_en = 1'b1;
          asp_rd_addr = 9'(i);
          to_drive_point();
          if (asp_rd_data !== data)
            fail("asp_rd_data changed on a read while the lane runs");
        end
        asp_rd_en = 1'b0;
      end
    join
    finish_lane();
    check_autospectrum();
  endtask

  // CASE VECTORS
  logic [31:0] case_meta [0:15];
  logic [31:0] case_settings [0:127];
  logic [33:0] case_streams [0:4*CASE_CYCLES-1];
  logic [63:0] case_bank [0:2047];
  logic [31:0] case_asp [0:2047];

  function automatic logic [31:0] case_setting(input logic [15:0] address, input logic [31:0] fallback);
    for (int i = 0; i < 64; i++) begin
      if (case_settings[2 * i] == 32'hFFFF)
        break;
      if (case_settings[2 * i][15:0] == address)
        return case_settings[2 * i + 1];
    end
    return fallback;
  endfunction

  // One lane of a generated case, with the reference lane's values from the bench's own model. The sums
  // of the updates over the records must give the case's bank words, and the reads its autospectrum.
  task automatic test_case(input string name, input int lane);
    string folder;
    int    reference_lane;
    int    cycles;
    int    tlasts;
    int    taken;
    longint bank_real [512];
    longint bank_imag [512];
    logic [31:0] data;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 16; i++)
      case_meta[i] = 32'h0;
    $readmemh({folder, "meta.hex"}, case_meta);
    $readmemh({folder, "settings.hex"}, case_settings);
    $readmemh({folder, "streams.hex"}, case_streams);
    $readmemh({folder, "expect_bank.hex"}, case_bank);
    $readmemh({folder, "expect_asp.hex"}, case_asp);
    cycles = int'(case_meta[0]);
    if (cycles == 0 || cycles > CASE_CYCLES || case_meta[6] != 0)
      fail($sformatf("case %s does not fit the lane bench", name));
    period_bins = int'(case_meta[1]);
    periods = int'(case_meta[2]);
    records = int'(case_meta[3]);
    reference_lane = int'(case_meta[4]);
    shift = int'(case_setting(16'h002C, 32'h0) & 32'hF);
    phase = 16'(case_setting(16'(16'h0040 + 8 * lane), 32'h0));
    slope = 16'(case_setting(16'(16'h0044 + 8 * lane), 32'h0));
    reference_phase = 16'(case_setting(16'(16'h0040 + 8 * reference_lane), 32'h0));
    reference_slope = 16'(case_setting(16'(16'h0044 + 8 * reference_lane), 32'h0));
    self_reference = lane == reference_lane;
    bin_zero_offsets.delete();
    tlasts = 0;
    taken = 0;
    for (int c = 0; c < cycles; c++) begin
      stream_valid[c] = case_streams[4 * c + lane][33];
      stream_last[c] = case_streams[4 * c + lane][32];
      stream_data[c] = case_streams[4 * c + lane][31:0];
      reference_data[c] = case_streams[4 * c + reference_lane][31:0];
      if (stream_valid[c] && tlasts > 0 && taken < period_bins * periods * records) begin
        if (taken % period_bins == 0)
          bin_zero_offsets.push_back(c);
        taken++;
      end
      if (stream_valid[c] && stream_last[c] && tlasts == 0)
        preroll_last = c;
      if (stream_valid[c] && stream_last[c])
        tlasts++;
    end
    stream_length = cycles;
    compute_expected();
    start_lane();
    play_stream(-1, 1'b0, -1);
    finish_lane();
    for (int index = 0; index < records * period_bins; index++) begin
      int k;
      k = index % period_bins;
      bank_real[k] = (index < period_bins ? 0 : bank_real[k]) + longint'(signed'(expect_update[index][23:0]));
      bank_imag[k] = (index < period_bins ? 0 : bank_imag[k]) + longint'(signed'(expect_update[index][47:24]));
    end
    for (int k = 0; k < period_bins; k++) begin
      if ({32'(bank_imag[k]), 32'(bank_real[k])} !== case_bank[lane * period_bins + k])
        fail($sformatf("case %s lane %0d bin %0d: update sum 0x%08h_%08h, case bank word 0x%016h", name, lane, k,
                       32'(bank_imag[k]), 32'(bank_real[k]), case_bank[lane * period_bins + k]));
      read_asp(k, 0, data);
      if (data !== case_asp[lane * period_bins + k])
        fail($sformatf("case %s lane %0d autospectrum of bin %0d: 0x%08h, case word 0x%08h", name, lane, k, data,
                       case_asp[lane * period_bins + k]));
    end
  endtask

  // MAIN
  initial begin
    rst_n = 1'b0;
    ctl_parity = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 4'h0;
    quiet_inputs();
    period_bins = 8;
    periods = 1;
    records = 1;
    shift = 0;
    phase = 16'h0;
    slope = 16'h0;
    apply_settings();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "stream";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    watchdog_cycles = 400000;
    ctl_parity = random_below(2) == 1;

    // Registers start random, so judging begins once the reset has reached them
    fork
      begin
        idle_cycles(3);
        judge = 1'b1;
      end
    join_none
    reset_lane(RESET_CYCLES);

    case (test_name)
      "stream": test_stream(10, 0);
      "gaps": test_stream(10, 4);
      "reset": test_reset();
      "abort": test_abort();
      "framing": test_framing();
      "busy_reads": test_busy_reads();
      "cases": begin
        test_case("n8", 1);
        test_case("gaps_n8", 1);
        test_case("gaps_n32", 0);
        test_case("shift8", 2);
        test_case("record_sat", 3);
        test_case("pure_gain", 2);
      end
      default: fail("unknown test");
    endcase

    idle_cycles(4);
    $display("%s: %0d updates in the last measurement, update delay %0d to %0d cycles after ref_out", test_name,
             updates_seen, update_delay_min, update_delay_max);
    $display("BENCH PASS");
    $finish;
  end

endmodule
