// Stream capture, period framing, angle generation and lane status.
module mda_lane_framing #(
  parameter int DRAIN_CYCLES = 21
) (
  input  logic        clk,
  input  logic        gated_clk,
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

  input  logic        readout_done,     // last update of the final readout leaves the port

  output logic [15:0] bin_real,
  output logic [15:0] bin_imag,
  output logic [15:0] bin_angle,
  output logic        op_valid,
  output logic        op_write,
  output logic        op_restart,
  output logic        op_finish,
  output logic        op_first,
  output logic        op_last,
  output logic [8:0]  op_bin,
  output logic [3:0]  shift,

  output logic        pipe_enable,
  output logic        lane_idle,

  output logic        sts_armed,
  output logic        sts_running,
  output logic        sts_busy,
  output logic        sts_done,
  output logic        sts_frame_err,
  output logic        sts_period
);

  // PORT REGISTER
  logic        in_valid;
  logic [31:0] in_data;
  logic        in_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_last <= 1'b0;
    end else begin
      in_valid <= s_bin_tvalid;
      in_last <= s_bin_tlast;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= '0;
    end else if (s_bin_tvalid) begin
      in_data <= s_bin_tdata;
    end
  end

  // COMMANDS AND SETTINGS
  logic        start;
  logic        abort;
  logic [9:0]  bin_total;
  logic [9:0]  bin_final;                // N - 1, the index of the last bin of a period
  logic [7:0]  periods;
  logic [7:0]  records;
  logic [15:0] phase;
  logic [15:0] slope;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      abort <= 1'b0;
    end else begin
      start <= ctl_start;
      abort <= ctl_abort;
    end
  end

  // The settings are stable from the start pulse on, so they are taken once per measurement.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_total <= '0;
      periods <= '0;
      records <= '0;
      shift <= '0;
      phase <= '0;
      slope <= '0;
    end else if (start) begin
      bin_total <= cfg_bins;
      periods <= cfg_periods;
      records <= cfg_records;
      shift <= cfg_shift;
      phase <= cfg_phase;
      slope <= cfg_slope;
    end
  end

  // FRAMING CHECKS
  logic       armed;
  logic       running;
  logic       readout;
  logic [8:0] bin_count;
  logic [7:0] period_count;
  logic [7:0] record_count;
  logic       last_bin;
  logic       last_period;
  logic       last_record;
  logic       first_bin;
  logic       tlast_error;
  logic       gap_error;
  logic       frame_fault;
  logic       take;
  logic       read_out;

  // The last-bin test feeds the root gate's enable, which is timed against the gate's early clock,
  // so it compares with N - 1 from a register instead of incrementing the count. N - 1 is ready
  // two cycles after the start pulse, and the test is used only once the period runs, later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_final <= 10'h3ff;
    end else begin
      bin_final <= bin_total - 10'd1;
    end
  end

  assign last_bin = {1'b0, bin_count} == bin_final;
  assign last_period = period_count == periods;
  assign last_record = record_count == records;
  assign first_bin = bin_count == 9'd0;

  assign tlast_error = in_valid && (in_last != last_bin);
  assign gap_error = !in_valid && !first_bin;
  assign frame_fault = running && !abort && (tlast_error || gap_error);
  assign take = running && !abort && in_valid && !tlast_error;
  assign read_out = readout && !abort;

  // MEASUREMENT STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      running <= 1'b0;
      readout <= 1'b0;
      sts_frame_err <= 1'b0;
      sts_done <= 1'b0;
      bin_count <= '0;
      period_count <= '0;
      record_count <= '0;
    end else if (abort) begin
      armed <= 1'b0;
      running <= 1'b0;
      readout <= 1'b0;
    end else if (start) begin
      armed <= 1'b1;
      running <= 1'b0;
      readout <= 1'b0;
      sts_frame_err <= 1'b0;
      sts_done <= 1'b0;
      bin_count <= '0;
      period_count <= '0;
      record_count <= '0;
    end else begin
      if (armed && in_valid && in_last) begin
        armed <= 1'b0;
        running <= 1'b1;
      end

      if (frame_fault) begin
        running <= 1'b0;
        sts_frame_err <= 1'b1;
      end

      if (take || read_out) begin
        if (last_bin) begin
          bin_count <= '0;
        end else begin
          bin_count <= bin_count + 9'd1;
        end
      end

      if (take && last_bin) begin
        if (last_period) begin
          period_count <= '0;
          if (last_record) begin
            running <= 1'b0;
            readout <= 1'b1;
          end else begin
            record_count <= record_count + 8'd1;
          end
        end else begin
          period_count <= period_count + 8'd1;
        end
      end

      if (read_out && last_bin) begin
        readout <= 1'b0;
      end

      if (readout_done) begin
        sts_done <= 1'b1;
      end
    end
  end

  // OPERATION INTO THE PIPELINE
  assign op_valid = take || read_out;
  assign op_write = take;
  assign op_restart = period_count == 8'd0;
  assign op_finish = read_out || (op_restart && record_count != 8'd0);
  assign op_first = read_out ? (records == 8'd0) : (record_count == 8'd1);
  assign op_last = read_out && last_bin;
  assign op_bin = bin_count;

  // ANGLE GENERATOR
  logic [15:0] angle;

  assign bin_angle = first_bin ? phase : angle + slope;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      angle <= '0;
    end else if (take) begin
      angle <= bin_angle;
    end
  end

  assign bin_real = in_data[15:0];
  assign bin_imag = in_data[31:16];

  // ROOT GATE ENABLE
  // The gate stays open for the full pipeline depth after the last operation, so every valid flag
  // behind the gate is low before the clock stops.
  logic [4:0] drain_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (op_valid) begin
      drain_count <= 5'(DRAIN_CYCLES);
    end else if (drain_count != 5'd0) begin
      drain_count <= drain_count - 5'd1;
    end
  end

  assign pipe_enable = op_valid || drain_count != 5'd0;
  assign lane_idle = !armed && !running && !readout && drain_count == 5'd0;

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_busy <= 1'b0;
      sts_period <= 1'b0;
    end else begin
      sts_busy <= pipe_enable || readout;
      sts_period <= take && first_bin;
    end
  end

  assign sts_armed = armed;
  assign sts_running = running;

endmodule
