// Record sequencer: lane control, error checks, status and interrupt.
module mda_sequencer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              core_ready,

  // commands from the handshake
  input  logic              start_take,
  input  logic              result_take,
  input  logic              abort_take,
  input  logic              irq_clear,
  input  logic [2:0]        irq_clear_mask,
  input  logic [7:0]        cfg_periods,       // P-1
  input  logic [2:0]        irq_enable,        // register domain

  // lanes
  output logic              ctl_start,
  output logic              ctl_abort,
  output logic              ctl_parity,
  input  logic [3:0]        sts_armed,
  input  logic [3:0]        sts_running,
  input  logic [3:0]        sts_busy,
  input  logic [3:0]        sts_done,
  input  logic [3:0]        sts_frame_err,
  input  logic [3:0]        sts_period,

  // bank array
  output logic              check_enable,
  input  logic              bank_align_err,
  input  logic              bank_error,
  input  logic              bank_busy,

  // result unit
  output logic              result_start,
  input  logic              result_busy,
  input  logic              result_done,

  // state for the handshake and the register port
  output logic              measurement_idle,
  output logic              result_running,
  output logic              result_allowed,
  output logic [31:0]       status,
  output logic [2:0]        irq_status,
  output logic              irq
);

  // Lane status takes a few cycles to follow ctl_start and ctl_abort, so the finish check waits for
  // this many idle cycles in a row, and framing errors are taken only once the start has settled.
  localparam logic [3:0] IDLE_CYCLES = 4'd10;
  localparam logic [3:0] SETTLE_CYCLES = 4'd10;

  typedef enum logic [1:0] {
    MEASURE_IDLE,
    MEASURE_ARMED,
    MEASURE_RUNNING
  } measure_state_t;

  measure_state_t state;

  logic [3:0] armed_q;
  logic [3:0] running_q;
  logic [3:0] busy_q;
  logic [3:0] done_q;
  logic [3:0] frame_err_q;
  logic [3:0] period_q;
  logic       bank_busy_q;
  logic       result_busy_q;
  logic       result_done_q;

  logic       active;
  logic       stopping;
  logic       failed;
  logic       aborted;
  logic [3:0] idle_count;
  logic [3:0] settle_count;
  logic [7:0] period_count;
  logic [8:0] record_count;
  logic       result_active;
  logic       result_taken;

  logic       status_done;
  logic       status_result_done;
  logic       status_error;
  logic       status_aborted;
  logic [3:0] status_frame_err;
  logic       status_align_err;
  logic       status_bank_err;

  logic       lanes_idle;
  logic [3:0] frame_new;
  logic       align_new;
  logic       bank_new;
  logic       error_new;
  logic       finish;
  logic       finish_done;
  logic       result_finish;

  // INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q <= 4'd0;
      running_q <= 4'd0;
      busy_q <= 4'd0;
      done_q <= 4'd0;
      frame_err_q <= 4'd0;
      period_q <= 4'd0;
      bank_busy_q <= 1'b0;
      result_busy_q <= 1'b0;
      result_done_q <= 1'b0;
    end else begin
      armed_q <= sts_armed;
      running_q <= sts_running;
      busy_q <= sts_busy;
      done_q <= sts_done;
      frame_err_q <= sts_frame_err;
      period_q <= sts_period;
      bank_busy_q <= bank_busy;
      result_busy_q <= result_busy;
      result_done_q <= result_done;
    end
  end

  // ERROR CHECKS
  assign active = (state != MEASURE_IDLE);
  assign frame_new = frame_err_q & {4{active && (settle_count == 4'd0)}};
  assign align_new = active && (((period_q != 4'b0000) && (period_q != 4'b1111)) || bank_align_err);
  assign bank_new = active && bank_error;
  assign error_new = (frame_new != 4'd0) || align_new || bank_new;

  // FINISH
  assign lanes_idle = (armed_q == 4'd0) && (running_q == 4'd0) && (busy_q == 4'd0) && !bank_busy_q;
  assign finish = active && (idle_count == IDLE_CYCLES);
  assign finish_done = finish && !failed && !error_new && !aborted && (done_q == 4'b1111);
  assign result_finish = result_active && result_done && !result_done_q;

  // MEASUREMENT STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= MEASURE_IDLE;
      ctl_start <= 1'b0;
      ctl_abort <= 1'b0;
      stopping <= 1'b0;
      failed <= 1'b0;
      aborted <= 1'b0;
      idle_count <= 4'd0;
      settle_count <= 4'd0;
      period_count <= 8'd0;
      record_count <= 9'd0;
    end else begin
      ctl_start <= 1'b0;
      ctl_abort <= 1'b0;

      if (start_take) begin
        state <= MEASURE_ARMED;
        ctl_start <= 1'b1;
        stopping <= 1'b0;
        failed <= 1'b0;
        aborted <= 1'b0;
        settle_count <= SETTLE_CYCLES;
        period_count <= 8'd0;
        record_count <= 9'd0;
      end else if (active) begin
        if (settle_count != 4'd0) begin
          settle_count <= settle_count - 4'd1;
        end
        if ((state == MEASURE_ARMED) && (running_q != 4'd0)) begin
          state <= MEASURE_RUNNING;
        end

        // records
        if (period_q[0]) begin
          if (period_count == cfg_periods) begin
            period_count <= 8'd0;
            record_count <= record_count + 9'd1;
          end else begin
            period_count <= period_count + 8'd1;
          end
        end

        // abort on error or command
        if (error_new) begin
          failed <= 1'b1;
        end
        if (abort_take) begin
          aborted <= 1'b1;
        end
        if ((error_new && !stopping) || abort_take) begin
          stopping <= 1'b1;
          ctl_abort <= 1'b1;
        end

        if (finish) begin
          state <= MEASURE_IDLE;
        end
      end

      // idle cycles since the last control pulse
      if (start_take || ctl_start || ctl_abort || !lanes_idle || !active) begin
        idle_count <= 4'd0;
      end else if (idle_count != IDLE_CYCLES) begin
        idle_count <= idle_count + 4'd1;
      end
    end
  end

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_done <= 1'b0;
      status_result_done <= 1'b0;
      status_error <= 1'b0;
      status_aborted <= 1'b0;
      status_frame_err <= 4'd0;
      status_align_err <= 1'b0;
      status_bank_err <= 1'b0;
    end else if (start_take) begin
      status_done <= 1'b0;
      status_result_done <= 1'b0;
      status_error <= 1'b0;
      status_aborted <= 1'b0;
      status_frame_err <= 4'd0;
      status_align_err <= 1'b0;
      status_bank_err <= 1'b0;
    end else begin
      status_frame_err <= status_frame_err | frame_new;
      if (align_new) begin
        status_align_err <= 1'b1;
      end
      if (bank_new) begin
        status_bank_err <= 1'b1;
      end
      if (finish) begin
        status_done <= finish_done;
        status_error <= failed || error_new || (!aborted && (done_q != 4'b1111));
        status_aborted <= aborted && !failed && !error_new;
      end
      if (result_finish) begin
        status_result_done <= 1'b1;
      end
    end
  end

  // RESULT PASS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_start <= 1'b0;
      result_active <= 1'b0;
      result_taken <= 1'b0;
    end else begin
      result_start <= result_take;
      if (start_take) begin
        result_taken <= 1'b0;
      end else if (result_take) begin
        result_taken <= 1'b1;
      end
      if (result_take) begin
        result_active <= 1'b1;
      end else if (result_finish) begin
        result_active <= 1'b0;
      end
    end
  end

  assign result_running = result_active || result_busy_q;
  assign result_allowed = status_done && !result_taken && !active;
  assign measurement_idle = !active;

  // INTERRUPT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 3'd0;
      irq <= 1'b0;
    end else begin
      if (irq_clear) begin
        irq_status <= irq_status & ~irq_clear_mask;
      end
      if (finish && finish_done) begin
        irq_status[0] <= 1'b1;
      end
      if (finish && !finish_done && !(aborted && !failed && !error_new)) begin
        irq_status[1] <= 1'b1;
      end
      if (result_finish) begin
        irq_status[2] <= 1'b1;
      end
      irq <= (irq_status & irq_enable) != 3'd0;
    end
  end

  // PARITY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_parity <= 1'b0;
    end else begin
      ctl_parity <= !ctl_parity;
    end
  end

  assign check_enable = active;

  assign status = {7'd0, record_count, 2'd0, status_bank_err, status_align_err, status_frame_err,
                   status_aborted, status_error, status_result_done, result_running, status_done,
                   state == MEASURE_RUNNING, state == MEASURE_ARMED, core_ready};

endmodule
